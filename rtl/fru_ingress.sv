// Descriptors from the parser go into a two-entry queue and then the D0 register,
// where they are checked for malformed and oversize fragments. Payload beats pass through a
// two-entry skid buffer towards the buffer manager at one beat a cycle. Both ready outputs come
// from flops and stay low until the macros are cleared, and in_pay_ready is high only while
// a descriptor already taken still owes beats.
module fru_ingress import fru_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic in_desc_valid,
  output logic in_desc_ready,
  input  logic [2:0] in_desc_port,
  input  logic in_desc_ipv6,
  input  logic [127:0] in_desc_src,
  input  logic [127:0] in_desc_dst,
  input  logic [31:0] in_desc_ident,
  input  logic [7:0] in_desc_proto,
  input  logic [12:0] in_desc_offset,
  input  logic in_desc_more,
  input  logic [15:0] in_desc_length,
  input  logic [31:0] in_desc_time,
  input  logic in_pay_valid,
  output logic in_pay_ready,
  input  logic [255:0] in_pay_data,
  input  logic in_pay_last,

  output logic desc_valid,
  output desc_t desc,
  output logic [1:0] desc_check,
  input  logic desc_take,

  output logic pay_valid,
  output logic [255:0] pay_data,
  output logic pay_last,
  input  logic pay_ready,

  output logic event_accepted,
  output logic event_malformed
);

  // Descriptor queue
  localparam int QUEUE_DEPTH = 2;

  desc_t port_desc;
  logic [QUEUE_DEPTH-1:0] entry_gclk;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic desc_ready_q;
  logic queue_push;
  logic queue_pop;
  logic d0_load;
  logic ahead_room;

  assign port_desc.port = in_desc_port;
  assign port_desc.ipv6 = in_desc_ipv6;
  assign port_desc.src = in_desc_src;
  assign port_desc.dst = in_desc_dst;
  assign port_desc.ident = in_desc_ident;
  assign port_desc.proto = in_desc_proto;
  assign port_desc.offset = in_desc_offset;
  assign port_desc.more = in_desc_more;
  assign port_desc.length = in_desc_length;
  assign port_desc.arrival = in_desc_time;

  assign queue_push = in_desc_valid && desc_ready_q;
  assign d0_load = (!desc_valid || desc_take) && (queue_count != 2'd0);
  assign queue_pop = d0_load;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    fru_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && (write_pointer == 1'(i))),
      .test_en(test_en),
      .gclk(entry_gclk[i])
    );

    desc_t entry;

    always_ff @(posedge entry_gclk[i]) begin
      entry <= port_desc;
    end
  end

  // The ready flop looks at next cycle's occupancy, so the parser never overruns the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
      desc_ready_q <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= !write_pointer;
      end
      if (queue_pop) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count_next;
      desc_ready_q <= run && (queue_count_next < 2'(QUEUE_DEPTH)) && ahead_room;
    end
  end

  assign in_desc_ready = desc_ready_q;

  // Fragment checks
  desc_t head;
  logic [16:0] end_byte;
  logic [14:0] length_limit;
  logic head_malformed;
  logic head_oversize;
  logic [1:0] head_check;

  assign head = read_pointer ? g_entry[1].entry : g_entry[0].entry;
  assign end_byte = {1'b0, head.offset, 3'b000} + {1'b0, head.length};
  assign length_limit = (cfg.max_len > 15'(MAX_DATAGRAM)) ? 15'(MAX_DATAGRAM) : cfg.max_len;
  assign head_malformed = (head.length == 16'd0) || (head.more && (head.length[2:0] != 3'd0));
  assign head_oversize = end_byte > {2'b00, length_limit};

  always_comb begin
    if (head_malformed) begin
      head_check = CHECK_MALFORMED;
    end else if (head_oversize) begin
      head_check = CHECK_OVERSIZE;
    end else begin
      head_check = CHECK_OK;
    end
  end

  // D0 register
  logic d0_gclk;

  fru_clock_gate u_d0_gate (
    .clk(clk),
    .enable(d0_load),
    .test_en(test_en),
    .gclk(d0_gclk)
  );

  always_ff @(posedge d0_gclk) begin
    desc <= head;
    desc_check <= head_check;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      event_accepted <= 1'b0;
      event_malformed <= 1'b0;
    end else begin
      if (d0_load) begin
        desc_valid <= 1'b1;
      end else if (desc_take) begin
        desc_valid <= 1'b0;
      end
      event_accepted <= queue_push;
      event_malformed <= d0_load && head_malformed;
    end
  end

  // Payload skid buffer
  logic pay_ready_q;
  logic skid_valid;
  logic skid_last;
  logic [255:0] skid_data;
  logic pay_accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid_next;
  logic main_gclk;
  logic skid_gclk;

  assign pay_accept = in_pay_valid && pay_ready_q;

  // Beats owed by descriptors taken at the port
  // The count of a new descriptor is registered first, because in_desc_length arrives late in
  // the cycle. in_pay_ready then rises one cycle later, which only delays a beat that would wait
  // for its job anyway.
  logic [15:0] beats_owed;
  logic [15:0] beats_owed_next;
  logic [11:0] push_beats;
  logic pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
      push_beats <= 12'd0;
    end else begin
      pushed <= queue_push;
      push_beats <= 12'((17'(in_desc_length) + 17'd31) >> 5);
    end
  end

  assign beats_owed_next = beats_owed + (pushed ? 16'(push_beats) : 16'd0) - (pay_accept ? 16'd1 : 16'd0);

  // Descriptors owed payload
  // We promise never to take a descriptor while AHEAD_LIMIT taken ones still owe beats. The
  // credits inside do not bound that on their own, because a job returns its credit once it is
  // planned and not once its beats are in. So each descriptor's beat count is queued here, and the
  // head retires with its last beat. A descriptor taken this cycle counts even if it has no beats,
  // because its length is only registered next cycle.
  localparam int AHEAD_LIMIT = JOB_DEPTH + 4;
  localparam int AHEAD_BITS = $clog2(AHEAD_LIMIT);

  logic [11:0] owed_beats [AHEAD_LIMIT];
  logic [AHEAD_BITS-1:0] owed_write;
  logic [AHEAD_BITS-1:0] owed_read;
  logic [AHEAD_BITS:0] owed_count;
  logic [AHEAD_BITS:0] owed_count_next;
  logic [11:0] head_taken;
  logic owed_push;
  logic owed_pop;

  function automatic logic [AHEAD_BITS-1:0] owed_next(input logic [AHEAD_BITS-1:0] index);
    return index == AHEAD_BITS'(AHEAD_LIMIT - 1) ? '0 : index + 1'b1;
  endfunction

  assign owed_push = pushed && (push_beats != 12'd0);
  assign owed_pop = pay_accept && (head_taken + 12'd1 == owed_beats[owed_read]);
  assign owed_count_next = owed_count + (AHEAD_BITS+1)'(owed_push) - (AHEAD_BITS+1)'(owed_pop);
  assign ahead_room = (owed_count_next + (AHEAD_BITS+1)'(queue_push)) < (AHEAD_BITS+1)'(AHEAD_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_write <= '0;
      owed_read <= '0;
      owed_count <= '0;
      head_taken <= 12'd0;
    end else begin
      if (owed_push) owed_write <= owed_next(owed_write);
      if (owed_pop) owed_read <= owed_next(owed_read);
      owed_count <= owed_count_next;
      if (owed_pop) head_taken <= 12'd0;
      else if (pay_accept) head_taken <= head_taken + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (owed_push) owed_beats[owed_write] <= push_beats;
  end
  assign main_free = !pay_valid || pay_ready;
  assign main_load = main_free && (skid_valid || pay_accept);
  assign skid_load = !main_free && pay_accept;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || pay_accept);

  fru_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_en(test_en),
    .gclk(main_gclk)
  );

  fru_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_en(test_en),
    .gclk(skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    if (skid_valid) begin
      pay_data <= skid_data;
      pay_last <= skid_last;
    end else begin
      pay_data <= in_pay_data;
      pay_last <= in_pay_last;
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= in_pay_data;
    skid_last <= in_pay_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_valid <= 1'b0;
      skid_valid <= 1'b0;
      pay_ready_q <= 1'b0;
      beats_owed <= 16'd0;
    end else begin
      beats_owed <= beats_owed_next;
      if (main_free) begin
        pay_valid <= skid_valid || pay_accept;
      end
      skid_valid <= skid_valid_next;
      pay_ready_q <= run && !skid_valid_next && (beats_owed_next != 16'd0);
    end
  end

  assign in_pay_ready = pay_ready_q;

endmodule
