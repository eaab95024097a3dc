// Register ring node in ring_clk. Every flit passes through one register, and a request with
// hop 0 is taken and crosses to core_clk by a four-phase handshake with held data. Its response
// goes out in the next empty slot. A request that arrives while a crossing is still open, or
// while the core side is in reset, is answered with a retry in its own slot.
module fru_ring import fru_pkg::*; (
  input  logic ring_clk,
  input  logic ring_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic cross_req,
  output logic cross_write,
  output logic [9:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic core_in_reset
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_REQUEST,
    S_RELEASE
  } state_t;

  // Core-side flags
  logic ack_seen;
  logic core_reset_seen;

  fru_sync #(.WIDTH(1)) u_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(cross_ack),
    .q(ack_seen)
  );

  fru_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  // Incoming flit
  logic [1:0] in_kind;
  logic [3:0] in_hop;
  logic [9:0] in_addr;
  logic [31:0] in_data;
  logic in_taken;
  logic busy;
  logic start;
  logic refuse;

  assign in_kind = ring_in_data[47:46];
  assign in_hop = ring_in_data[45:42];
  assign in_addr = ring_in_data[41:32];
  assign in_data = ring_in_data[31:0];
  assign in_taken = ring_in_valid && (in_kind == FLIT_READ || in_kind == FLIT_WRITE) && (in_hop == 4'd0);

  state_t state;
  logic response_valid;
  logic [47:0] response;

  // Core state unknown after a ring reset
  // The synchroniser comes out of ring reset saying the core runs. Until it has carried the
  // real state across, two ring cycles, we answer requests as if the core were in reset.
  logic [1:0] settle;
  logic core_unknown;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign core_unknown = (settle != 2'd0);

  assign busy = (state != S_IDLE);
  assign start = in_taken && !busy && !core_reset_seen && !core_unknown;
  assign refuse = in_taken && (busy || core_reset_seen || core_unknown);

  // Crossing, ring side
  logic complete;
  logic abort;
  logic response_sent;

  assign complete = (state == S_REQUEST) && ack_seen;
  assign abort = (state == S_REQUEST) && !ack_seen && core_reset_seen;
  assign response_sent = response_valid && !(ring_in_valid && !in_taken) && !refuse;

  // The held request fields take no reset, so a ring reset never changes them under a core-side sample.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      cross_write <= (in_kind == FLIT_WRITE);
      cross_addr <= in_addr;
      cross_wdata <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= S_IDLE;
      cross_req <= 1'b0;
      response_valid <= 1'b0;
      response <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            cross_req <= 1'b1;
            state <= S_REQUEST;
          end
        end
        S_REQUEST: begin
          if (complete) begin
            response <= {FLIT_RESPONSE, 4'd0, cross_addr, cross_write ? cross_wdata : cross_rdata};
            cross_req <= 1'b0;
            state <= S_RELEASE;
          end else if (abort) begin
            response <= {FLIT_RETRY, 4'd0, cross_addr, cross_wdata};
            cross_req <= 1'b0;
            state <= S_RELEASE;
          end
        end
        S_RELEASE: begin
          if (!ack_seen) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase

      if (complete || abort) begin
        response_valid <= 1'b1;
      end else if (response_sent) begin
        response_valid <= 1'b0;
      end
    end
  end

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid && !in_taken) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {in_kind, in_hop - 4'd1, in_addr, in_data};
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {FLIT_RETRY, 4'd0, in_addr, in_data};
    end else if (response_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
