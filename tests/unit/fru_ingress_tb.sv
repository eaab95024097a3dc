// Unit testbench for fru_ingress: order, checks, rates, events and reset in mid-traffic.
module fru_ingress_tb;
  import fru_pkg::*;

  logic clk;
  logic rst;
  logic run;
  config_t cfg;
  logic in_desc_valid;
  logic in_desc_ready;
  desc_t in_desc;
  logic in_pay_valid;
  logic in_pay_ready;
  logic [255:0] in_pay_data;
  logic in_pay_last;
  logic desc_valid;
  desc_t desc;
  logic [1:0] desc_check;
  logic desc_take;
  logic pay_valid;
  logic [255:0] pay_data;
  logic pay_last;
  logic pay_ready;
  logic event_accepted;
  logic event_malformed;

  fru_ingress dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .run(run),
    .cfg(cfg),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_port(in_desc.port),
    .in_desc_ipv6(in_desc.ipv6),
    .in_desc_src(in_desc.src),
    .in_desc_dst(in_desc.dst),
    .in_desc_ident(in_desc.ident),
    .in_desc_proto(in_desc.proto),
    .in_desc_offset(in_desc.offset),
    .in_desc_more(in_desc.more),
    .in_desc_length(in_desc.length),
    .in_desc_time(in_desc.arrival),
    .in_pay_valid(in_pay_valid),
    .in_pay_ready(in_pay_ready),
    .in_pay_data(in_pay_data),
    .in_pay_last(in_pay_last),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_check(desc_check),
    .desc_take(desc_take),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_last(pay_last),
    .pay_ready(pay_ready),
    .event_accepted(event_accepted),
    .event_malformed(event_malformed)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  // Knobs
  int desc_offer_percent = 100;
  int pay_offer_percent = 100;
  int pay_ready_percent = 100;
  logic take_every_other = 1'b0;
  int take_percent = 100;
  logic take_enable;
  logic take_phase;
  logic rst_previous = 1'b1;
  logic run_previous = 1'b0;

  // Scoreboards
  desc_t desc_expected [$];
  logic [256:0] pay_expected [$];
  int accepted_events = 0;
  int malformed_events = 0;
  int accepted = 0;
  int malformed_expected = 0;
  int descs_out = 0;
  int beats_in = 0;
  int beats_out = 0;
  int oversize_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // two-beat fragments while measuring the sustained rate
  logic short_fragments = 1'b0;

  function automatic desc_t random_desc();
    desc_t d;
    d.port = 3'($urandom);
    d.ipv6 = 1'($urandom);
    d.src = {$urandom, $urandom, $urandom, $urandom};
    d.dst = {$urandom, $urandom, $urandom, $urandom};
    d.ident = $urandom;
    d.proto = 8'($urandom);
    d.more = 1'($urandom);
    case ($urandom_range(9))
      0: d.length = 16'd0;
      1: d.length = 16'($urandom_range(65535));
      2: d.length = 16'($urandom_range(1500));
      default: d.length = 16'($urandom_range(200, 1) * 8);
    endcase
    if (short_fragments) begin
      d.length = 16'($urandom_range(8, 5) * 8);
    end
    if ($urandom_range(3) == 0) begin
      d.offset = 13'($urandom);
    end else begin
      d.offset = 13'($urandom_range(2047));
    end
    d.arrival = $urandom;
    return d;
  endfunction

  function automatic logic [1:0] expected_check(input desc_t d);
    logic [16:0] end_byte;
    int limit;
    end_byte = {1'b0, d.offset, 3'b000} + {1'b0, d.length};
    limit = (cfg.max_len > 15'd16384) ? 16384 : int'(cfg.max_len);
    if (d.length == 16'd0 || (d.more && d.length[2:0] != 3'd0)) begin
      return CHECK_MALFORMED;
    end else if (int'(end_byte) > limit) begin
      return CHECK_OVERSIZE;
    end
    return CHECK_OK;
  endfunction

  assign desc_take = desc_valid && take_enable;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    take_phase <= !take_phase;
    if (take_every_other) begin
      take_enable <= !take_phase;
    end else begin
      take_enable <= ($urandom_range(99) < take_percent);
    end
    pay_ready <= ($urandom_range(99) < pay_ready_percent);

    // ready is a flop, so it falls one edge after rst or run
    rst_previous <= rst;
    run_previous <= run;
    if ((rst && rst_previous) || (!run && !run_previous)) begin
      if (in_desc_ready || in_pay_ready) begin
        fail("ready high while in reset or not running");
      end
    end

    if (!rst && rst_previous === 1'b0 && $isunknown({in_desc_ready, in_pay_ready, desc_valid, pay_valid, event_accepted, event_malformed})) begin
      fail("control output unknown after reset");
    end

    if (!rst) begin
      // descriptor port
      if (in_desc_valid && in_desc_ready) begin
        desc_expected.push_back(in_desc);
        accepted++;
        if (expected_check(in_desc) == CHECK_MALFORMED) begin
          malformed_expected++;
        end
        in_desc_valid <= 1'b0;
      end
      if (!(in_desc_valid && !in_desc_ready) && $urandom_range(99) < desc_offer_percent) begin
        in_desc_valid <= 1'b1;
        in_desc <= random_desc();
      end

      // payload port
      if (in_pay_valid && in_pay_ready) begin
        pay_expected.push_back({in_pay_last, in_pay_data});
        beats_in++;
        in_pay_valid <= 1'b0;
      end
      if (!(in_pay_valid && !in_pay_ready) && $urandom_range(99) < pay_offer_percent) begin
        in_pay_valid <= 1'b1;
        in_pay_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        in_pay_last <= 1'($urandom);
      end

      // D0 side
      if (desc_valid && desc_take) begin
        checks++;
        descs_out++;
        if (desc_expected.size() == 0) begin
          fail("descriptor out that never went in");
        end else begin
          automatic desc_t want = desc_expected.pop_front();
          if (desc != want) begin
            fail("descriptor out of order or changed");
          end
          if (desc_check != expected_check(want)) begin
            fail($sformatf("check %0d, expected %0d (offset %0d length %0d more %0d max_len %0d)",
              desc_check, expected_check(want), want.offset, want.length, want.more, cfg.max_len));
          end
          if (desc_check == CHECK_OVERSIZE) begin
            oversize_seen++;
          end
        end
      end

      // buffer manager side
      if (pay_valid && pay_ready) begin
        checks++;
        beats_out++;
        if (pay_expected.size() == 0) begin
          fail("payload beat out that never went in");
        end else if ({pay_last, pay_data} != pay_expected.pop_front()) begin
          fail("payload beat out of order or changed");
        end
      end

      if (event_accepted) begin
        accepted_events++;
      end
      if (event_malformed) begin
        malformed_events++;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic settle();
    desc_offer_percent = 0;
    pay_offer_percent = 0;
    take_every_other = 1'b0;
    take_percent = 100;
    pay_ready_percent = 100;
    wait_cycles(20);
  endtask

  task automatic check_empty(input string phase);
    checks++;
    if (desc_expected.size() != 0 || pay_expected.size() != 0 || desc_valid || pay_valid) begin
      fail($sformatf("%s: %0d descriptors and %0d beats left", phase, desc_expected.size(), pay_expected.size()));
    end
    checks++;
    if (accepted_events != accepted || malformed_events != malformed_expected) begin
      fail($sformatf("%s: events accepted %0d of %0d, malformed %0d of %0d", phase,
        accepted_events, accepted, malformed_events, malformed_expected));
    end
  endtask

  // Rate over a window, with the port offered back to back
  task automatic measure(input string phase, input int window, input int want_desc_per_100, input int want_beats_per_100);
    int desc_start;
    int beat_start;
    wait_cycles(50);
    desc_start = accepted;
    beat_start = beats_in;
    wait_cycles(window);
    checks++;
    if ((accepted - desc_start) * 100 < want_desc_per_100 * window - 100
        || (beats_in - beat_start) * 100 < want_beats_per_100 * window - 100) begin
      fail($sformatf("%s: %0d descriptors and %0d beats in %0d cycles", phase, accepted - desc_start, beats_in - beat_start, window));
    end
    $display("fru_ingress_tb: %s: %0d descriptors and %0d beats in %0d cycles", phase, accepted - desc_start, beats_in - beat_start, window);
  endtask

  initial begin
    rst = 1'b1;
    run = 1'b0;
    cfg = '0;
    cfg.tick = 24'd1048576;
    cfg.timeout = 6'd8;
    cfg.max_len = 15'd16384;
    cfg.sig_mask = '1;
    in_desc_valid = 1'b0;
    in_desc = '0;
    in_pay_valid = 1'b0;
    in_pay_data = '0;
    in_pay_last = 1'b0;
    take_enable = 1'b0;
    take_phase = 1'b0;
    pay_ready = 1'b0;

    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(10);
    run = 1'b1;

    // the sustained rates
    // the block never runs more than 12 descriptors ahead of their payload, so the descriptor
    // rate is measured with the workload's two-beat fragments
    take_every_other = 1'b1;
    short_fragments = 1'b1;
    measure("descriptors at one every two cycles", 2000, 50, 100);
    short_fragments = 1'b0;
    settle();
    check_empty("rates");

    // random traffic under each length limit
    for (int limit = 0; limit < 4; limit++) begin
      cfg.max_len = (limit == 0) ? 15'd16384 : (limit == 1) ? 15'd32767 : (limit == 2) ? 15'd1500 : 15'd9000;
      desc_offer_percent = 60;
      pay_offer_percent = 70;
      take_percent = 40;
      pay_ready_percent = 60;
      wait_cycles(5000);
      settle();
      check_empty($sformatf("max_len %0d", cfg.max_len));
    end

    // reset in mid-traffic, then a descriptor in the first cycle after run rises
    desc_offer_percent = 80;
    pay_offer_percent = 80;
    take_percent = 30;
    pay_ready_percent = 30;
    wait_cycles(300);
    rst = 1'b1;
    wait_cycles(3);
    desc_expected.delete();
    pay_expected.delete();
    accepted = 0;
    accepted_events = 0;
    malformed_expected = 0;
    malformed_events = 0;
    wait_cycles(5);
    rst = 1'b0;
    checks++;
    if (desc_valid || pay_valid || in_desc_ready || in_pay_ready) begin
      fail("state left over after reset");
    end
    run = 1'b1;
    desc_offer_percent = 100;
    pay_offer_percent = 100;
    take_percent = 100;
    pay_ready_percent = 100;
    wait_cycles(2);
    checks++;
    if (!in_desc_ready) begin
      fail("descriptor ready not back one cycle after run");
    end
    // payload ready waits for the first descriptor's registered beat count
    wait_cycles(2);
    checks++;
    if (!in_pay_ready) begin
      fail("payload ready not back once a descriptor owes beats");
    end
    wait_cycles(500);
    settle();
    check_empty("after reset");

    $display("fru_ingress_tb: %0d descriptors out (%0d oversize), %0d beats out", descs_out, oversize_seen, beats_out);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "fru_ingress_tb failed");
    end
    $finish;
  end

endmodule
