// Latency from a descriptor taken at the port to its hole list written back
`timescale 1ns/1ps

module catmint_fru_latency_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic in_desc_valid = 1'b0;
  logic in_desc_ready;
  logic [2:0] in_desc_port = '0;
  logic in_desc_ipv6 = 1'b0;
  logic [127:0] in_desc_src = '0;
  logic [127:0] in_desc_dst = '0;
  logic [31:0] in_desc_ident = '0;
  logic [7:0] in_desc_proto = 8'd17;
  logic [12:0] in_desc_offset = '0;
  logic in_desc_more = 1'b0;
  logic [15:0] in_desc_length = '0;
  logic [31:0] in_desc_time = '0;
  logic in_pay_valid = 1'b0;
  logic in_pay_ready;
  logic [255:0] in_pay_data = '0;
  logic in_pay_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic out_first;
  logic out_last;
  logic [4:0] out_empty;
  logic out_drop;
  logic [2:0] out_meta_reason;
  logic [2:0] out_meta_port;
  logic out_meta_ipv6;
  logic [127:0] out_meta_src;
  logic [127:0] out_meta_dst;
  logic [31:0] out_meta_ident;
  logic [7:0] out_meta_proto;
  logic [15:0] out_meta_length;
  logic [31:0] out_meta_time;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  catmint_fru dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #4.0 ring_clk = ~ring_clk;

  // hole list writes, seen at the macro's pins
  // In a layout netlist the hierarchy is flattened into escaped instance names.
`ifdef GATE_NETLIST
  wire hole_write = dut.\u_context.u_hole_list.u_macro .ce_in && dut.\u_context.u_hole_list.u_macro .we_in;
`else
  wire hole_write = dut.u_context.u_hole_list.u_macro.ce_in && dut.u_context.u_hole_list.u_macro.we_in;
`endif

  int unsigned limit = 10;
  int unsigned core_cycle = 0;
  int unsigned accepted_at[$];
  int unsigned worst = 0;
  int unsigned measured = 0;
  int unsigned errors = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (in_desc_valid && in_desc_ready) begin
      accepted_at.push_back(core_cycle);
    end
    if (hole_write) begin
      if (accepted_at.size() == 0) begin
        errors <= errors + 1;
        $error("hole list written with no fragment outstanding at cycle %0d", core_cycle);
      end else begin
        int unsigned latency;
        latency = core_cycle - accepted_at.pop_front();
        measured <= measured + 1;
        if (latency > worst) worst <= latency;
        if (latency > limit) begin
          errors <= errors + 1;
          $error("fragment took %0d cycles from accepted to hole list written, limit %0d", latency, limit);
        end
      end
    end
  end

  task automatic offer(input logic [31:0] ident, input logic [12:0] offset, input logic more, input logic [15:0] length);
    @(negedge core_clk);
    in_desc_valid = 1'b1;
    in_desc_ident = ident;
    in_desc_offset = offset;
    in_desc_more = more;
    in_desc_length = length;
    in_desc_src = 128'h0a000001;
    in_desc_dst = 128'h0a000002;
    do @(posedge core_clk); while (in_desc_ready !== 1'b1);
    @(negedge core_clk);
    in_desc_valid = 1'b0;
  endtask

  // payload in descriptor order, at one beat a cycle
  int unsigned beats_total = 0;
  int unsigned beat_index = 0;
  initial begin
    @(posedge core_rst_n);
    forever begin
      @(negedge core_clk);
      in_pay_valid = (beats_total > 0);
      in_pay_last = beat_index[0];
      in_pay_data = {8{32'h5a5a0000 + beat_index}};
      if (in_pay_valid) begin
        do @(posedge core_clk); while (in_pay_ready !== 1'b1);
        beats_total = beats_total - 1;
        beat_index = beat_index + 1;
      end
    end
  end

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    // a lone fragment, then two datagrams back to back on one context each
    beats_total = beats_total + 2;
    offer(32'h31, 13'd0, 1'b0, 16'd64);
    repeat (40) @(posedge core_clk);
    for (int fragment = 0; fragment < 4; fragment++) begin
      beats_total = beats_total + 4;
      offer(32'h41, 13'(fragment * 8), 1'(fragment != 3), 16'd64);
      offer(32'h42, 13'(fragment * 8), 1'(fragment != 3), 16'd64);
    end
    repeat (200) @(posedge core_clk);

    if (measured != 9) begin
      errors = errors + 1;
      $error("expected 9 hole list writes, saw %0d", measured);
    end
    $display("latency: %0d fragments, worst %0d cycles from accepted at the port to hole list written, limit %0d",
             measured, worst, limit);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
