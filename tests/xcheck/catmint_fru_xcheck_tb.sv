// Four-state check: no control output is unknown once each reset has acted
`timescale 1ns/1ps

module catmint_fru_xcheck_tb;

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

  // checking window
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int unsigned core_cycles = 0;
  int unsigned errors = 0;
  int unsigned datagrams = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_checked) begin
      if ($isunknown({in_desc_ready, in_pay_ready, out_valid})) begin
        errors <= errors + 1;
        $error("unknown ingress or egress handshake at core cycle %0d", core_cycles);
      end
      if (out_valid === 1'b1 && $isunknown({out_first, out_last, out_drop, out_empty, out_meta_reason})) begin
        errors <= errors + 1;
        $error("unknown egress control at core cycle %0d", core_cycles);
      end
      if (out_valid === 1'b1 && out_ready && out_last === 1'b1) begin
        datagrams <= datagrams + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_valid)) begin
      errors <= errors + 1;
      $error("unknown ring_out_valid");
    end
    if (ring_checked && ring_out_valid === 1'b1 && $isunknown(ring_out_data[47:46])) begin
      errors <= errors + 1;
      $error("unknown ring flit kind");
    end
  end

  task automatic send_fragment(input logic [31:0] ident, input logic [12:0] offset, input logic more, input logic [15:0] length);
    int beats;
    beats = (length + 31) / 32;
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
    for (int beat = 0; beat < beats; beat++) begin
      in_pay_valid = 1'b1;
      in_pay_data = {8{ident ^ beat}};
      in_pay_last = (beat == beats - 1);
      do @(posedge core_clk); while (in_pay_ready !== 1'b1);
      @(negedge core_clk);
    end
    in_pay_valid = 1'b0;
    in_pay_last = 1'b0;
  endtask

  task automatic ring_read(input logic [9:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 4'd0, address, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (20) @(negedge ring_clk);
  endtask

  initial begin
    // a deliberate bad input: checking before reset has acted must fail
    if ($test$plusargs("check_from_start")) begin
      core_checked = 1'b1;
      ring_checked = 1'b1;
    end
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_checked = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_checked = 1'b1;

    // two datagrams, one in two fragments
    send_fragment(32'h11, 13'd0, 1'b1, 16'd48);
    send_fragment(32'h11, 13'd6, 1'b0, 16'd40);
    send_fragment(32'h22, 13'd0, 1'b0, 16'd100);
    ring_read(10'h010);
    ring_read(10'h015);
    repeat (300) @(posedge core_clk);

    if (datagrams != 2) begin
      errors = errors + 1;
      $error("expected 2 datagrams at egress, saw %0d", datagrams);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
