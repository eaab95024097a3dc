// Configuration registers and event counters in core_clk, with the core side of the ring crossing.
// A request is served once its flag has passed the synchronizer, and the held address and data
// from ring_clk are sampled only then. The acknowledge stays high until the request falls.
module fru_regs import fru_pkg::*; (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic run,
  input  logic cross_req,
  input  logic cross_write,
  input  logic [9:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic cross_ack,
  output logic [31:0] cross_rdata,
  output logic core_in_reset,
  input  logic no_context_open,
  input  events_t events,
  output config_t cfg
);

  // Crossing, core side
  logic request;
  logic access;
  logic write;

  fru_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(cross_req),
    .q(request)
  );

  // Requests wait while the macros are cleared after reset, and the ring answers them with retry.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
      cross_ack <= 1'b0;
    end else begin
      core_in_reset <= !run;
      if (access) begin
        cross_ack <= 1'b1;
      end else if (!request) begin
        cross_ack <= 1'b0;
      end
    end
  end

  assign access = request && !cross_ack && !core_in_reset;
  assign write = access && cross_write;

  // Configuration
  logic [7:0] policy;
  logic [5:0] timeout;
  logic [23:0] tick;
  logic [14:0] max_len;
  logic [63:0] sig_mask_written;
  logic [63:0] sig_mask_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      policy <= 8'd0;
      timeout <= 6'd8;
      tick <= 24'd1048576;
      max_len <= 15'd16384;
      sig_mask_written <= '1;
      sig_mask_active <= '1;
    end else begin
      if (write) begin
        case (cross_addr)
          REG_POLICY: policy <= cross_wdata[7:0];
          REG_TIMEOUT: timeout <= cross_wdata[5:0];
          REG_TICK: tick <= cross_wdata[23:0];
          REG_MAXLEN: max_len <= cross_wdata[14:0];
          REG_SIGMASK_LO: sig_mask_written[31:0] <= cross_wdata;
          REG_SIGMASK_HI: sig_mask_written[63:32] <= cross_wdata;
          default: begin
          end
        endcase
      end
      if (no_context_open) begin
        sig_mask_active <= sig_mask_written;
      end
    end
  end

  assign cfg.policy_last = policy;
  assign cfg.timeout = timeout;
  assign cfg.tick = tick;
  assign cfg.max_len = max_len;
  assign cfg.sig_mask = sig_mask_active;

  // Counters
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;

  // An event in the cycle of a clearing write is kept, so the counter restarts at one.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = write && (cross_addr == REG_COUNTER_BASE + 10'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= {31'd0, events[i]};
      end else begin
        counter[i] <= counter[i] + {31'd0, events[i]};
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cross_addr)
      REG_POLICY: read_value = {24'd0, policy};
      REG_TIMEOUT: read_value = {26'd0, timeout};
      REG_TICK: read_value = {8'd0, tick};
      REG_MAXLEN: read_value = {17'd0, max_len};
      REG_SIGMASK_LO: read_value = sig_mask_written[31:0];
      REG_SIGMASK_HI: read_value = sig_mask_written[63:32];
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (cross_addr == REG_COUNTER_BASE + 10'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  // The read data takes no reset, so a core reset never changes it under a ring-side sample.
  always_ff @(posedge clk) begin
    if (access && !cross_write) begin
      cross_rdata <= read_value;
    end
  end

endmodule
