// The timer wheel keeps one 256-bit row of context bits per slot in a 64x256 macro. Allocations
// collect in an insertion row register that is merged into the macro once a tick, and at each
// tick the next slot's row is read, cleared and issued as expiry operations, lowest context first.
// The macro does one access a cycle, so ticks, release clears and the clear after reset take turns.
module fru_timer import fru_pkg::*; (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_en,
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic init_done,
  input  logic [CONTEXTS-1:0] ctx_open,
  input  logic insert,
  input  logic [CTX_BITS-1:0] insert_ctx,
  output logic [SLOT_BITS-1:0] insert_slot,
  output logic expire_valid,
  output logic [CTX_BITS-1:0] expire_ctx,
  output logic [SLOT_BITS-1:0] expire_slot,
  input  logic expire_take,
  input  logic clear,
  input  logic [CTX_BITS-1:0] clear_ctx,
  input  logic [SLOT_BITS-1:0] clear_slot,
  output logic clear_ready
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = CONTEXTS / GROUPS;

  typedef enum logic [2:0] {
    S_INIT,
    S_IDLE,
    S_MERGE_WRITE,
    S_EXPIRE_READ,
    S_EXPIRE_WRITE,
    S_CLEAR_WRITE
  } state_t;

  state_t state;
  logic [SLOT_BITS-1:0] init_row;
  logic [SLOT_BITS-1:0] current_slot;
  logic [SLOT_BITS-1:0] insert_slot_q;
  logic [CONTEXTS-1:0] insert_row;
  logic [CONTEXTS-1:0] expiring_row;
  logic [SLOT_BITS-1:0] expiring_slot;
  logic [CTX_BITS-1:0] clear_ctx_q;
  logic [SLOT_BITS-1:0] clear_slot_q;

  // Prescaler
  logic [23:0] prescale;
  logic [23:0] tick_length;
  logic tick_due;

  assign tick_length = (cfg.tick < 24'd64) ? 24'd64 : cfg.tick;

  // A tick that comes due while the previous one still waits for its row is merged with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      tick_due <= 1'b0;
    end else if (init_done) begin
      if (prescale >= tick_length - 24'd1) begin
        prescale <= '0;
        tick_due <= 1'b1;
      end else begin
        prescale <= prescale + 24'd1;
        if (state == S_MERGE_WRITE) begin
          tick_due <= 1'b0;
        end
      end
    end
  end

  // Timeout
  logic [SLOT_BITS-1:0] timeout;

  assign timeout = (cfg.timeout < 6'd2) ? 6'd2 : cfg.timeout;

  // Expiry pick, group stage
  logic [CONTEXTS-1:0] group_taken;
  logic [GROUPS-1:0] group_any;
  logic [3:0] group_pick;
  logic group_found;
  logic [GROUP_SIZE-1:0] group_bits;
  logic [3:0] group_index;
  logic group_load;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |expiring_row[g*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  always_comb begin
    group_found = 1'b0;
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_found = 1'b1;
        group_pick = 4'(g);
      end
    end
  end

  assign group_load = (group_bits == '0) && group_found;

  // Fixed selects in a loop rather than a select at group_pick. The mutation check simulates the
  // design as Yosys reads it, and Verilator gets the negative-base select written for the latter wrong.
  always_comb begin
    group_taken = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_load && group_pick == 4'(g)) begin
        group_taken[g*GROUP_SIZE +: GROUP_SIZE] = '1;
      end
    end
  end

  // Expiry pick, context stage
  logic [GROUP_SIZE-1:0] group_open;
  logic [GROUP_SIZE-1:0] candidates;
  logic [3:0] member_pick;
  logic member_found;
  logic output_free;
  logic output_load;
  logic [GROUP_SIZE-1:0] member_taken;

  assign group_open = ctx_open[group_index*GROUP_SIZE +: GROUP_SIZE];
  assign candidates = group_bits & group_open;

  always_comb begin
    member_found = 1'b0;
    member_pick = '0;
    for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
      if (candidates[m]) begin
        member_found = 1'b1;
        member_pick = 4'(m);
      end
    end
  end

  // A waiting expiry whose context has closed meanwhile is withdrawn rather than issued.
  assign output_free = !expire_valid || expire_take || !ctx_open[expire_ctx];
  assign output_load = output_free && member_found;

  always_comb begin
    member_taken = '0;
    if (output_load) begin
      member_taken[member_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_bits <= '0;
      group_index <= '0;
      expire_valid <= 1'b0;
      expire_ctx <= '0;
    end else begin
      if (group_load) begin
        group_bits <= expiring_row[group_pick*GROUP_SIZE +: GROUP_SIZE];
        group_index <= group_pick;
      end else begin
        group_bits <= candidates & ~member_taken;
      end
      if (output_free) begin
        expire_valid <= member_found;
        if (member_found) begin
          expire_ctx <= {group_index, member_pick};
        end
      end
    end
  end

  assign expire_slot = expiring_slot;

  // Wheel macro
  logic ram_ce;
  logic ram_we;
  logic [SLOT_BITS-1:0] ram_addr;
  logic [CONTEXTS-1:0] ram_wdata;
  logic [CONTEXTS-1:0] ram_rdata;
  logic [CONTEXTS-1:0] insert_bit;
  logic [CONTEXTS-1:0] clear_bit;
  logic [CONTEXTS-1:0] held_clear_bit;
  logic row_issued;
  logic tick_start;
  logic clear_start;

  assign insert_bit = insert ? (CONTEXTS'(1) << insert_ctx) : '0;
  assign clear_bit = CONTEXTS'(1) << clear_ctx;
  assign held_clear_bit = CONTEXTS'(1) << clear_ctx_q;
  assign row_issued = (expiring_row == '0) && (group_bits == '0) && !expire_valid;
  assign tick_start = (state == S_IDLE) && tick_due && row_issued;
  assign clear_start = (state == S_IDLE) && !tick_start && clear;
  assign clear_ready = (state == S_CLEAR_WRITE);

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = insert_slot_q;
    ram_wdata = '0;
    case (state)
      S_INIT: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = init_row;
      end
      S_IDLE: begin
        if (tick_start) begin
          ram_ce = 1'b1;
        end else if (clear_start) begin
          ram_ce = 1'b1;
          ram_addr = clear_slot;
        end
      end
      // The insertion arriving in this cycle still belongs to the row being merged.
      S_MERGE_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_wdata = ram_rdata | insert_row | insert_bit;
      end
      S_EXPIRE_READ: begin
        ram_ce = 1'b1;
        ram_addr = current_slot;
      end
      S_EXPIRE_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = current_slot;
      end
      S_CLEAR_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = clear_slot_q;
        ram_wdata = ram_rdata & ~held_clear_bit;
      end
      default: begin
      end
    endcase
  end

  fru_sram_64x256 u_wheel (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_INIT;
      init_row <= '0;
      init_done <= 1'b0;
      current_slot <= '0;
      insert_slot_q <= '0;
      clear_ctx_q <= '0;
      clear_slot_q <= '0;
    end else begin
      case (state)
        S_INIT: begin
          insert_slot_q <= current_slot + timeout;
          init_row <= init_row + 6'd1;
          if (init_row == '1) begin
            init_done <= 1'b1;
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (tick_start) begin
            state <= S_MERGE_WRITE;
          end else if (clear_start) begin
            clear_ctx_q <= clear_ctx;
            clear_slot_q <= clear_slot;
            state <= S_CLEAR_WRITE;
          end
        end
        S_MERGE_WRITE: begin
          current_slot <= current_slot + 6'd1;
          insert_slot_q <= current_slot + 6'd1 + timeout;
          state <= S_EXPIRE_READ;
        end
        S_EXPIRE_READ: begin
          state <= S_EXPIRE_WRITE;
        end
        S_EXPIRE_WRITE: begin
          state <= S_IDLE;
        end
        S_CLEAR_WRITE: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign insert_slot = insert_slot_q;

  // Insertion and expiring rows
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_row <= '0;
      expiring_row <= '0;
      expiring_slot <= '0;
    end else begin
      if (state == S_MERGE_WRITE) begin
        insert_row <= '0;
      end else if (clear_start) begin
        insert_row <= (insert_row | insert_bit) & ~clear_bit;
      end else begin
        insert_row <= insert_row | insert_bit;
      end

      if (state == S_EXPIRE_WRITE) begin
        expiring_row <= ram_rdata & ctx_open;
        expiring_slot <= current_slot;
      end else if (clear_start) begin
        expiring_row <= expiring_row & ~group_taken & ~clear_bit;
      end else begin
        expiring_row <= expiring_row & ~group_taken;
      end
    end
  end

endmodule
