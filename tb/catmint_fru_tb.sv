// Self-checking top-level testbench of Catmint-FRU.
module catmint_fru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fru_pkg::*;
  import catmint_fru_bench_pkg::*;

  // Reset and port rules
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int CLEAR_CYCLES = 64;
  localparam int READY_DEADLINE = 80;
  localparam int AHEAD_LIMIT = 12;

  // Workload rate limits
  localparam int FRAGMENT_CYCLES_LIMIT = 2000;
  localparam int BEAT_CYCLES_LIMIT = 1000;

  localparam int RING_WAITING = 0;
  localparam int RING_RETRY = 1;
  localparam int RING_RESPONSE = 2;
  localparam int RING_LOST = 3;
  localparam int RING_TIMEOUT = 4;

  localparam int MODE_NONE = 0;
  localparam int MODE_FILE = 1;
  localparam int MODE_BOOK = 2;
  localparam int MODE_LOOSE = 3;

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_list = "";
  string ready_mode = "";
  int ready_percent = 50;
  int seed = 1;
  real core_period_ns = 1.111;
  real ring_period_ns = 8.0;
  real ring_phase_ns = 2.718281;
  longint cycle_limit = 0;
  bit trace = 1'b0;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic in_desc_valid = 1'b0;
  logic in_desc_ready;
  logic [2:0] in_desc_port = '0;
  logic in_desc_ipv6 = 1'b0;
  logic [127:0] in_desc_src = '0;
  logic [127:0] in_desc_dst = '0;
  logic [31:0] in_desc_ident = '0;
  logic [7:0] in_desc_proto = '0;
  logic [12:0] in_desc_offset = '0;
  logic in_desc_more = 1'b0;
  logic [15:0] in_desc_length = '0;
  logic [31:0] in_desc_time = '0;

  logic in_pay_valid = 1'b0;
  logic in_pay_ready;
  logic [255:0] in_pay_data = '0;
  logic in_pay_last = 1'b0;

  logic out_valid;
  logic out_ready = 1'b0;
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
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  catmint_fru dut (.*);

  // Clocks
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  // Reporting
  int error_count = 0;
  bit finished = 1'b0;
  string scenario = "power-up";

  function automatic void begin_scenario(string name);
    if (name != scenario) begin
      scenario = name;
      note(name);
    end
  endfunction

  function automatic void note(string text);
    if (!finished) begin
      $display("[%0d] %s", core_cycle, text);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    $display("[%0d] %0d errors, %0d core cycles, %0d ring cycles", core_cycle, error_count,
             core_cycle, ring_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void error(string text);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR [%s] core cycle %0d: %s", scenario, core_cycle, text);
    if (error_count >= 30) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  //--------------------------------------------------------------------------
  // Core reset
  //--------------------------------------------------------------------------

  // Counted at core_clk edges. The block enters reset SYNC_EDGES edges after the pin
  // falls, so its flops are reset from the third edge and the bench sees that from the fourth.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_armed = 1'b0;
  bit core_blocked = 1'b0;
  bit core_blocked_known = 1'b0;
  realtime core_blocked_since = 0;
  realtime core_blocked_until = 0;
  bit desc_ready_seen = 1'b0;
  bit desc_taken_since_reset = 1'b0;
  bit early_ready_reported = 1'b0;
  int core_resets = 0;

  task automatic track_core_reset();
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == SYNC_EDGES + 2) begin
        core_armed = 1'b1;
        core_blocked_since = $realtime;
        core_blocked_known = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (core_armed) begin
        core_high_edges++;
      end
    end
    core_blocked = core_armed &&
                   (core_low_edges >= SYNC_EDGES + 2 ||
                    (core_rst_n && core_high_edges >= 1 && core_high_edges <= CLEAR_CYCLES));
    if (core_blocked) begin
      core_blocked_until = $realtime;
    end
  endtask

  task automatic check_reset_ports();
    if (core_blocked) begin
      if (in_desc_ready) begin
        error("reset: in_desc_ready high during core reset or the memory clear");
      end
      if (in_pay_ready) begin
        error("reset: in_pay_ready high during core reset or the memory clear");
      end
      if (out_valid) begin
        error("reset: out_valid high during core reset or the memory clear");
      end
    end
    if (core_armed && core_rst_n) begin
      if (core_high_edges == 1) begin
        desc_ready_seen = 1'b0;
        desc_taken_since_reset = 1'b0;
      end
      if (in_pay_ready && !desc_taken_since_reset && !early_ready_reported) begin
        error("reset: in_pay_ready high before the first descriptor after core reset was taken");
        early_ready_reported = 1'b1;
      end
      if (in_desc_ready) begin
        desc_ready_seen = 1'b1;
      end
      if (core_high_edges == READY_DEADLINE + 1 && !desc_ready_seen) begin
        error($sformatf("reset: in_desc_ready still low %0d cycles after core reset",
                        READY_DEADLINE));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Ingress drivers
  //--------------------------------------------------------------------------

  descriptor_t desc_queue[$];
  descriptor_t desc_current;
  bit desc_offering = 1'b0;
  int desc_gap = -1;
  payload_beat_t pay_queue[$];
  payload_beat_t pay_current;
  bit pay_offering = 1'b0;
  int pay_gap = -1;

  // Beats still owed per taken descriptor
  int owed_beats[$];
  longint owed_since[$];
  bit early_beat_reported = 1'b0;
  longint desc_taken = 0;
  longint beats_taken = 0;
  longint desc_take_cycles[$];
  longint beat_take_cycles[$];
  int desc_take_beats[$];
  bit measure = 1'b0;
  int egress_mode = MODE_NONE;

  Datagram book[logic [31:0]];
  int bucket_load[64] = '{default: 0};

  // Expiry windows for contexts opened now, from the configuration in force
  int timeout_low = 8;
  int timeout_high = 8;
  int tick_low = 1048576;
  int tick_high = 1048576;
  bit expiry_upper_check = 1'b0;
  int expiry_slack = 64;

  task automatic descriptor_taken(descriptor_t desc);
    int beats = beats_of(desc.length);
    if (trace) begin
      note($sformatf("descriptor %0d taken: ident %h offset %0d more %0d length %0d",
                     desc_taken, desc.ident, desc.offset, desc.more, desc.length));
    end
    if (owed_beats.size() >= AHEAD_LIMIT) begin
      error($sformatf("ingress: descriptor taken with %0d descriptors still owed payload",
                      owed_beats.size()));
    end
    if (beats > 0) begin
      owed_beats.push_back(beats);
      owed_since.push_back(core_cycle);
    end
    desc_taken++;
    if (measure) begin
      desc_take_cycles.push_back(core_cycle);
      desc_take_beats.push_back(beats);
    end
    if (egress_mode == MODE_BOOK && book.exists(desc.ident)) begin
      Datagram datagram = book[desc.ident];
      // A fragment that races the expiry of its context can open a new context after the
      // release, which then leaves a record of its own.
      if (datagram.records > 0 && datagram.outcome == EXPECT_EITHER && !datagram.reopened) begin
        datagram.reopened = 1'b1;
        datagram.open_cycle = -1;
        datagram.bytes_taken = 0;
        datagram.label = {datagram.label, ", fragment after its expiry"};
      end
      if (!datagram.dead) begin
        datagram.taken++;
        datagram.bytes_taken += desc.length;
        datagram.last_take_cycle = core_cycle;
        if (datagram.open_cycle < 0 || desc.offset == 0) begin
          datagram.meta_proto = desc.proto;
        end
        if (datagram.open_cycle < 0) begin
          datagram.open_proto = desc.proto;
          datagram.open_cycle = core_cycle;
          datagram.open_time = desc.arrival;
          datagram.expiry_earliest = core_cycle + longint'(timeout_low - 1) * tick_low;
          datagram.expiry_latest = expiry_upper_check ?
                                   core_cycle + longint'(timeout_high) * tick_high + expiry_slack :
                                   -1;
        end
      end
    end
  endtask

  task automatic beat_taken();
    if (trace) begin
      note($sformatf("payload beat %0d taken", beats_taken));
    end
    if (owed_beats.size() == 0) begin
      error("ingress: payload beat taken before its descriptor");
      return;
    end
    if (owed_since[0] == core_cycle && !early_beat_reported) begin
      error("ingress: payload beat taken in the same cycle as its descriptor");
      early_beat_reported = 1'b1;
    end
    owed_beats[0]--;
    if (owed_beats[0] == 0) begin
      void'(owed_beats.pop_front());
      void'(owed_since.pop_front());
    end
    beats_taken++;
    if (measure) begin
      beat_take_cycles.push_back(core_cycle);
    end
  endtask

  task automatic drive_descriptor();
    if (in_desc_valid && in_desc_ready && core_rst_n) begin
      desc_taken_since_reset = 1'b1;
      descriptor_taken(desc_current);
      desc_offering = 1'b0;
    end
    if (!desc_offering && desc_queue.size() > 0) begin
      if (desc_gap < 0) begin
        desc_gap = desc_queue[0].gap;
      end
      if (desc_gap == 0) begin
        desc_current = desc_queue.pop_front();
        desc_gap = -1;
        desc_offering = 1'b1;
      end else begin
        desc_gap--;
      end
    end
    in_desc_valid <= desc_offering;
    if (desc_offering) begin
      in_desc_port <= desc_current.port;
      in_desc_ipv6 <= desc_current.ipv6;
      in_desc_src <= desc_current.src;
      in_desc_dst <= desc_current.dst;
      in_desc_ident <= desc_current.ident;
      in_desc_proto <= desc_current.proto;
      in_desc_offset <= desc_current.offset;
      in_desc_more <= desc_current.more;
      in_desc_length <= desc_current.length;
      in_desc_time <= desc_current.arrival;
    end else begin
      // Junk on the fields while valid is low, which the block must ignore
      in_desc_port <= 3'($urandom);
      in_desc_ident <= $urandom;
      in_desc_offset <= 13'($urandom);
      in_desc_more <= 1'($urandom);
      in_desc_length <= 16'($urandom);
      in_desc_src[31:0] <= $urandom;
    end
  endtask

  task automatic drive_payload();
    if (in_pay_valid && in_pay_ready && core_rst_n) begin
      beat_taken();
      pay_offering = 1'b0;
    end
    if (!pay_offering && pay_queue.size() > 0) begin
      if (pay_gap < 0) begin
        pay_gap = pay_queue[0].gap;
      end
      if (pay_gap == 0) begin
        pay_current = pay_queue.pop_front();
        pay_gap = -1;
        pay_offering = 1'b1;
      end else begin
        pay_gap--;
      end
    end
    in_pay_valid <= pay_offering;
    if (pay_offering) begin
      in_pay_data <= pay_current.data;
      in_pay_last <= pay_current.last;
    end else begin
      in_pay_data[31:0] <= $urandom;
      in_pay_data[255:224] <= $urandom;
      in_pay_last <= 1'($urandom);
    end
  endtask

  // Parser reset with the block
  function automatic void flush_ingress();
    desc_queue.delete();
    pay_queue.delete();
    desc_offering = 1'b0;
    pay_offering = 1'b0;
    desc_gap = -1;
    pay_gap = -1;
    owed_beats.delete();
    owed_since.delete();
    in_desc_valid = 1'b0;
    in_pay_valid = 1'b0;
  endfunction

  function automatic string port_state();
    return $sformatf("in_desc_valid %0d in_desc_ready %0d in_pay_valid %0d in_pay_ready %0d out_valid %0d out_ready %0d, last egress beat at cycle %0d",
                     in_desc_valid, in_desc_ready, in_pay_valid, in_pay_ready, out_valid,
                     out_ready, last_egress_cycle);
  endfunction

  function automatic bit ingress_idle();
    return desc_queue.size() == 0 && pay_queue.size() == 0 && !desc_offering && !pay_offering;
  endfunction

  // Payload ready
  // in_pay_ready may only fall in the cycle after a beat was taken. Edges within four of a low
  // core_rst_n pin are left out, because the reset lowers it on its own.
  bit pay_ready_before = 1'b0;
  bit pay_taken_before = 1'b0;
  int core_pin_high_edges = 0;
  bit pay_fall_reported = 1'b0;

  function automatic void check_payload_ready();
    if (!core_rst_n) begin
      core_pin_high_edges = 0;
    end else if (core_pin_high_edges < SYNC_EDGES + 2) begin
      core_pin_high_edges++;
    end
    if (pay_ready_before && !in_pay_ready && !pay_taken_before && !core_blocked &&
        core_pin_high_edges >= SYNC_EDGES + 2 && !pay_fall_reported) begin
      error("ingress: in_pay_ready fell with no beat taken in the cycle before");
      pay_fall_reported = 1'b1;
    end
    pay_ready_before = in_pay_ready;
    pay_taken_before = in_pay_valid && in_pay_ready;
  endfunction

  //--------------------------------------------------------------------------
  // Egress monitor
  //--------------------------------------------------------------------------

  egress_beat_t expect_queue[$];
  int expect_line = 0;
  bit egress_hold = 1'b0;
  int ready_run = 0;
  bit ready_level = 1'b1;
  bit drop_forbidden = 1'b0;

  egress_beat_t held_beat;
  bit held_valid = 1'b0;
  bit record_open = 1'b0;
  egress_beat_t record_head;
  int record_beat = 0;
  Datagram record_datagram;
  bit unexpected_reported = 1'b0;

  // Counts since the last core reset
  longint egress_beats = 0;
  longint last_egress_cycle = -1;
  longint last_progress_cycle = 0;
  longint datagram_records = 0;
  longint reason_records[8] = '{default: 0};

  function automatic egress_beat_t egress_now();
    egress_beat_t beat;
    beat.first = out_first;
    beat.last = out_last;
    beat.empty = out_empty;
    beat.drop = out_drop;
    beat.reason = out_meta_reason;
    beat.port = out_meta_port;
    beat.ipv6 = out_meta_ipv6;
    beat.src = out_meta_src;
    beat.dst = out_meta_dst;
    beat.ident = out_meta_ident;
    beat.proto = out_meta_proto;
    beat.length = out_meta_length;
    beat.arrival = out_meta_time;
    beat.data = out_data;
    return beat;
  endfunction

  function automatic string beat_text(egress_beat_t beat);
    return $sformatf("first %0d last %0d empty %0d drop %0d reason %0d port %0d ipv6 %0d src %h dst %h ident %h proto %h length %0d time %h data %h",
                     beat.first, beat.last, beat.empty, beat.drop, beat.reason, beat.port,
                     beat.ipv6, beat.src, beat.dst, beat.ident, beat.proto, beat.length,
                     beat.arrival, beat.data);
  endfunction

  function automatic logic [351:0] meta_of(egress_beat_t beat);
    return {beat.drop, beat.reason, beat.port, beat.ipv6, beat.src, beat.dst, beat.ident,
            beat.proto, beat.length, beat.arrival};
  endfunction

  function automatic bit next_ready();
    if (egress_hold) begin
      return 1'b0;
    end
    case (ready_mode)
      "random": begin
        return $urandom_range(0, 99) < ready_percent;
      end
      "bursty": begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? $urandom_range(1, 40) : $urandom_range(1, 60);
        end
        ready_run--;
        return ready_level;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void compare_expected(egress_beat_t beat);
    if (expect_queue.size() == 0) begin
      error($sformatf("egress: beat past the end of expect.txt: %s", beat_text(beat)));
      return;
    end
    expect_line++;
    compare_beat(beat, expect_queue.pop_front(), $sformatf("beat %0d of expect.txt", expect_line));
  endfunction

  // Records of a pass that a core reset cut are matched by key, in any order, but each whole.
  egress_beat_t loose_records[string][$];
  bit loose_seen[string];
  egress_beat_t loose_current[$];

  function automatic string record_key(egress_beat_t beat);
    return $sformatf("%0d %0d %h %h %h %0d", beat.port, beat.ipv6, beat.src, beat.dst, beat.ident,
                     beat.drop);
  endfunction

  function automatic void loose_load(egress_beat_t beats[$]);
    string key;
    loose_records.delete();
    loose_seen.delete();
    foreach (beats[i]) begin
      if (beats[i].first) begin
        key = record_key(beats[i]);
        if (loose_records.exists(key)) begin
          key = {key, " again"};
        end
      end
      loose_records[key].push_back(beats[i]);
    end
  endfunction

  function automatic void compare_loose(egress_beat_t beat);
    if (beat.first) begin
      string key = record_key(beat);
      loose_current.delete();
      if (!loose_records.exists(key)) begin
        error($sformatf("reset: record that expect.txt does not hold: %s", beat_text(beat)));
        return;
      end
      if (loose_seen.exists(key)) begin
        error($sformatf("reset: record sent twice: %s", beat_text(beat)));
      end
      loose_seen[key] = 1'b1;
      loose_current = loose_records[key];
    end
    if (loose_current.size() == 0) begin
      return;
    end
    compare_beat(beat, loose_current.pop_front(), "its record in expect.txt");
  endfunction

  function automatic void compare_beat(egress_beat_t beat, egress_beat_t expected, string where);
    int bytes;
    string differences = "";
    bytes = expected.last ? 32 - expected.empty : 32;
    if (meta_of(beat) != meta_of(expected) || beat.first != expected.first ||
        beat.last != expected.last || beat.empty != expected.empty) begin
      differences = "framing or metadata";
    end
    for (int i = 0; i < 32; i++) begin
      if (i < bytes && beat.data[8*i +: 8] != expected.data[8*i +: 8]) begin
        differences = $sformatf("%s%sdata byte %0d", differences,
                                differences == "" ? "" : ", ", i);
        break;
      end
    end
    if (differences != "") begin
      error($sformatf("egress: beat differs from %s (%s)\n  got      %s\n  expected %s",
                      where, differences, beat_text(beat), beat_text(expected)));
    end
  endfunction

  function automatic void book_beat(egress_beat_t beat);
    Datagram datagram;
    if (beat.first) begin
      record_datagram = null;
      if (!book.exists(beat.ident)) begin
        error($sformatf("egress: record of a datagram that was never sent: %s", beat_text(beat)));
        return;
      end
      datagram = book[beat.ident];
      record_datagram = datagram;
      if (datagram.dead) begin
        error($sformatf("reset: record of datagram %h sent after the core reset that cut it",
                        beat.ident));
        return;
      end
      if (datagram.outcome == EXPECT_NOTHING) begin
        error($sformatf("egress: record for datagram %h (%s), which must not open a context",
                        beat.ident, datagram.label));
      end
      if (datagram.records > 1 || (datagram.records == 1 &&
          !(datagram.reopened && beat.drop && beat.reason == REASON_EXPIRED))) begin
        error($sformatf("finding 4: second record for datagram %h (%s)", beat.ident,
                        datagram.label));
      end
      datagram.records++;
      datagram.record_cycle = core_cycle;
      if (bucket_load[datagram.bucket] > 0) begin
        bucket_load[datagram.bucket]--;
      end
      if (datagram.taken == 0) begin
        error($sformatf("egress: record for datagram %h, none of whose fragments was taken",
                        beat.ident));
      end
      // A fragment that raced the expiry may not have written unit 0.
      if (beat.port != datagram.port || beat.ipv6 != datagram.ipv6 || beat.src != datagram.src ||
          beat.dst != datagram.dst ||
          !(beat.proto == datagram.meta_proto ||
            (datagram.outcome == EXPECT_EITHER && beat.proto == datagram.open_proto))) begin
        error($sformatf("egress: key of record %h differs from the datagram sent: %s", beat.ident,
                        beat_text(beat)));
      end
      if (beat.arrival != datagram.open_time) begin
        error($sformatf("egress: out_meta_time %h of %h is not the opening fragment's %h",
                        beat.arrival, beat.ident, datagram.open_time));
      end
      if (beat.drop) begin
        if (beat.reason != REASON_EXPIRED) begin
          error($sformatf("egress: %h dropped with reason %0d", beat.ident, beat.reason));
        end else if (datagram.outcome == EXPECT_DATAGRAM) begin
          error($sformatf("expiry: complete datagram %h (%s) expired", beat.ident, datagram.label));
        end
        if (core_cycle < datagram.expiry_earliest) begin
          error($sformatf("expiry: %h (%s) expired %0d cycles after opening, before its timeout",
                          beat.ident, datagram.label, core_cycle - datagram.open_cycle));
        end
        if (datagram.expiry_latest >= 0 && core_cycle > datagram.expiry_latest) begin
          error($sformatf("expiry: %h (%s) expired %0d cycles after opening, past its timeout",
                          beat.ident, datagram.label, core_cycle - datagram.open_cycle));
        end
        // A fragment that raced the expiry may have found the context closed.
        if (beat.length > datagram.bytes_taken ||
            (datagram.outcome != EXPECT_EITHER && datagram.last_take_cycle + 100 < core_cycle &&
             beat.length != datagram.bytes_taken)) begin
          error($sformatf("expiry: %h reports %0d bytes received, %0d were sent", beat.ident,
                          beat.length, datagram.bytes_taken));
        end
      end else begin
        if (datagram.outcome == EXPECT_EXPIRY) begin
          error($sformatf("egress: incomplete datagram %h (%s) was delivered", beat.ident,
                          datagram.label));
        end
        if (datagram.taken != datagram.pieces && !datagram.reopened) begin
          error($sformatf("egress: %h delivered with %0d of %0d fragments taken", beat.ident,
                          datagram.taken, datagram.pieces));
        end
        if (beat.length != datagram.total) begin
          error($sformatf("egress: %h delivered with length %0d, sent %0d", beat.ident, beat.length,
                          datagram.total));
        end
      end
    end
    datagram = record_datagram;
    if (datagram == null || beat.drop) begin
      return;
    end
    begin
      int offset = 32 * record_beat;
      int bytes = datagram.total - offset;
      logic [255:0] expected;
      if (bytes > 32) begin
        bytes = 32;
      end
      expected = pattern_beat(datagram.ident, offset, bytes);
      for (int i = 0; i < 32; i++) begin
        if (i < bytes && beat.data[8*i +: 8] != expected[8*i +: 8]) begin
          error($sformatf("egress: %h byte %0d is %h, sent %h", datagram.ident, offset + i,
                          beat.data[8*i +: 8], expected[8*i +: 8]));
          break;
        end
      end
      if (beat.last != (offset + 32 >= datagram.total)) begin
        error($sformatf("egress: %h out_last wrong on beat %0d of %0d bytes", datagram.ident,
                        record_beat, datagram.total));
      end
      if (beat.last && beat.empty != 32 * beats_of(datagram.total) - datagram.total) begin
        error($sformatf("egress: %h out_empty %0d for %0d bytes", datagram.ident, beat.empty,
                        datagram.total));
      end
    end
  endfunction

  function automatic void egress_beat(egress_beat_t beat);
    if (trace) begin
      note($sformatf("egress beat %0d: %s", egress_beats, beat_text(beat)));
    end
    egress_beats++;
    last_egress_cycle = core_cycle;
    if (!record_open && !beat.first) begin
      error($sformatf("egress: beat without out_first outside a record: %s", beat_text(beat)));
    end
    if (record_open && beat.first) begin
      error("egress: out_first inside a record");
    end
    if (beat.first) begin
      record_head = beat;
      record_beat = 0;
    end else if (meta_of(beat) != meta_of(record_head)) begin
      error("egress: out_meta_* or out_drop changed inside a record");
    end
    record_open = !beat.last;
    if (!beat.last && beat.empty != 0) begin
      error("egress: out_empty not zero on a beat other than the last");
    end
    if (beat.drop) begin
      if (!beat.first || !beat.last || beat.data != '0 || beat.empty != 0) begin
        error($sformatf("egress: malformed drop record: %s", beat_text(beat)));
      end
      if (beat.reason == REASON_NONE || beat.reason > REASON_OVERSIZE) begin
        error($sformatf("egress: drop record with reason %0d", beat.reason));
      end
      if (drop_forbidden) begin
        error($sformatf("workload: drop record: %s", beat_text(beat)));
      end
    end else if (beat.reason != REASON_NONE) begin
      error("egress: datagram beat with a drop reason");
    end
    if (beat.last) begin
      if (beat.drop) begin
        reason_records[beat.reason]++;
      end else begin
        datagram_records++;
      end
    end
    if (egress_mode == MODE_FILE) begin
      compare_expected(beat);
    end else if (egress_mode == MODE_LOOSE) begin
      compare_loose(beat);
    end else if (egress_mode == MODE_BOOK) begin
      book_beat(beat);
    end else begin
      error($sformatf("egress: beat while no traffic was sent: %s", beat_text(beat)));
    end
    record_beat++;
  endfunction

  task automatic monitor_egress();
    egress_beat_t beat;
    if (!core_armed || !core_rst_n) begin
      held_valid = 1'b0;
      record_open = 1'b0;
      out_ready <= next_ready();
      return;
    end
    beat = egress_now();
    if (held_valid) begin
      if (!out_valid) begin
        error("egress: out_valid fell before out_ready");
      end else if (beat != held_beat) begin
        error("egress: out_* changed while waiting for out_ready");
      end
    end
    if (out_valid && egress_mode == MODE_FILE && expect_queue.size() == 0 && !record_open &&
        !unexpected_reported) begin
      error($sformatf("egress: out_valid with nothing left in expect.txt: %s", beat_text(beat)));
      unexpected_reported = 1'b1;
    end
    if (out_valid && out_ready) begin
      egress_beat(beat);
    end
    held_valid = out_valid && !out_ready;
    held_beat = beat;
    out_ready <= next_ready();
  endtask

  //--------------------------------------------------------------------------
  // Core clock process
  //--------------------------------------------------------------------------

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    track_core_reset();
    check_reset_ports();
    check_payload_ready();
    monitor_egress();

    // Beats first, so that a beat and a descriptor taken on one edge count as the parser
    // sees them, with the beat no longer owed.
    drive_payload();
    drive_descriptor();
    if (cycle_limit > 0 && core_cycle >= cycle_limit) begin
      error($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
      finish_run();
    end
    if ((in_desc_valid && in_desc_ready) || (in_pay_valid && in_pay_ready) ||
        (out_valid && out_ready) || ingress_idle()) begin
      last_progress_cycle = core_cycle;
    end
    if (core_cycle - last_progress_cycle > 30000) begin
      error($sformatf("watchdog: no transfer for 30000 cycles with traffic waiting (%s)",
                      port_state()));
      finish_run();
    end
  end

  //--------------------------------------------------------------------------
  // Register ring
  //--------------------------------------------------------------------------

  typedef struct {
    bit valid;
    logic [47:0] data;
    int id;
  } slot_t;

  slot_t ring_queue[$];
  slot_t slot_now = '{1'b0, 48'd0, -1};
  slot_t slot_before = '{1'b0, 48'd0, -1};
  bit ignored_now = 1'b0;
  bit ignored_before = 1'b0;
  bit core_strict_now = 1'b0;
  bit core_strict_before = 1'b0;
  int ring_filler_percent = 0;

  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_armed = 1'b0;
  int ring_resets = 0;

  int ring_next_id = 0;
  int ring_status[int];
  logic [31:0] ring_reply[int];
  logic [47:0] ring_flit[int];
  longint ring_sent_edge[int];
  int ring_busy_id = -1;
  logic [47:0] ring_busy_flit;
  bit ring_busy_cut = 1'b0;
  bit ring_busy_in_reset = 1'b0;
  int ring_busy_resets = 0;
  int ring_retries = 0;
  int ring_responses = 0;

  // Register shadow, with the other possible value after a cut write
  logic [31:0] shadow[6];
  logic [31:0] shadow_other[6];
  bit shadow_sure[6];

  function automatic logic [31:0] register_mask(logic [9:0] address);
    case (address)
      REG_POLICY: return 32'h0000_00ff;
      REG_TIMEOUT: return 32'h0000_003f;
      REG_TICK: return 32'h00ff_ffff;
      REG_MAXLEN: return 32'h0000_7fff;
      REG_SIGMASK_LO, REG_SIGMASK_HI: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow[REG_POLICY] = 32'h0;
    shadow[REG_TIMEOUT] = 32'd8;
    shadow[REG_TICK] = 32'h10_0000;
    shadow[REG_MAXLEN] = 32'h4000;
    shadow[REG_SIGMASK_LO] = 32'hffff_ffff;
    shadow[REG_SIGMASK_HI] = 32'hffff_ffff;
    for (int i = 0; i < 6; i++) begin
      shadow_sure[i] = 1'b1;
      shadow_other[i] = shadow[i];
    end
  endfunction

  function automatic bit core_strict_at(realtime now);
    if (!core_blocked_known) begin
      return 1'b0;
    end
    if (now - core_blocked_since < 3.0 * ring_period_ns + 2.0 * core_period_ns) begin
      return 1'b0;
    end
    return core_blocked || now <= core_blocked_until;
  endfunction

  task automatic track_ring_reset();
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == SYNC_EDGES + 2) begin
        ring_armed = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      if (ring_armed) begin
        ring_high_edges++;
      end
    end
    // The node ignores a flit sampled while its synchronized reset is high.
    ignored_now = !ring_armed || ring_low_edges > SYNC_EDGES ||
                  (ring_rst_n && ring_high_edges >= 1 && ring_high_edges <= SYNC_EDGES);
  endtask

  function automatic void ring_finish(int id, int status, logic [31:0] reply);
    if (id < 0) begin
      return;
    end
    if (ring_status[id] != RING_WAITING) begin
      error($sformatf("finding 8: request %0d answered twice", id));
    end
    ring_status[id] = status;
    ring_reply[id] = reply;
  endfunction

  // Response in a free slot
  function automatic void ring_answer(logic [47:0] out_bits);
    flit_t out = unpack_flit(out_bits);
    flit_t held = unpack_flit(ring_busy_flit);
    if (ring_busy_id == -1 && !ring_busy_cut) begin
      error($sformatf("ring: flit %s in a free slot with no request pending", flit_text(out_bits)));
      return;
    end
    if (out.hop != 0 || out.address != held.address) begin
      error($sformatf("ring: answer %s does not match request %s", flit_text(out_bits),
                      flit_text(ring_busy_flit)));
    end
    if (out.kind == FLIT_RETRY &&
        (ring_busy_cut || ring_busy_in_reset || ring_busy_resets != core_resets)) begin
      if (out.data != held.data) begin
        error($sformatf("ring: retry %s does not carry the request's data", flit_text(out_bits)));
      end
      ring_finish(ring_busy_id, RING_RETRY, out.data);
    end else if (out.kind == FLIT_RESPONSE) begin
      if (held.kind == FLIT_WRITE && out.data != held.data) begin
        error($sformatf("ring: write response %s does not carry the written data",
                        flit_text(out_bits)));
      end
      ring_responses++;
      ring_finish(ring_busy_id, RING_RESPONSE, out.data);
    end else begin
      error($sformatf("ring: flit %s in a free slot, expected a response to %s",
                      flit_text(out_bits), flit_text(ring_busy_flit)));
    end
    ring_busy_id = -1;
    ring_busy_cut = 1'b0;
  endfunction

  task automatic monitor_ring();
    flit_t in;
    if (!ring_armed) begin
      return;
    end
    if (ignored_before) begin
      if (ring_out_valid) begin
        error($sformatf("ring reset: ring_out_valid high (%s) during ring reset",
                        flit_text(ring_out_data)));
      end
      if (ring_busy_id != -1 || ring_busy_cut) begin
        ring_finish(ring_busy_id, RING_LOST, '0);
        ring_busy_id = -1;
        ring_busy_cut = 1'b0;
      end
      if (slot_before.valid && slot_before.id >= 0) begin
        ring_finish(slot_before.id, RING_LOST, '0);
      end
      return;
    end
    in = unpack_flit(slot_before.data);
    if (slot_before.valid && in.hop == 0 && (in.kind == FLIT_READ || in.kind == FLIT_WRITE)) begin
      flit_t retry = in;
      retry.kind = FLIT_RETRY;
      if (ring_out_valid && ring_out_data == pack_flit(retry)) begin
        ring_retries++;
        ring_finish(slot_before.id, RING_RETRY, in.data);
      end else begin
        if (core_strict_before) begin
          error($sformatf("finding 8: request %s taken during core reset, expected retry",
                          flit_text(slot_before.data)));
        end
        if (ring_out_valid) begin
          ring_answer(ring_out_data);
        end
        if (ring_busy_id != -1 || ring_busy_cut) begin
          error($sformatf("finding 8: request %s taken while the node was busy with %s",
                          flit_text(slot_before.data), flit_text(ring_busy_flit)));
        end
        ring_busy_id = slot_before.id;
        ring_busy_flit = slot_before.data;
        ring_busy_cut = 1'b0;
        ring_busy_in_reset = !core_rst_n || core_blocked;
        ring_busy_resets = core_resets;
        if (slot_before.id < 0) begin
          ring_busy_cut = 1'b1;
        end
      end
    end else if (slot_before.valid) begin
      flit_t forwarded = in;
      forwarded.hop = in.hop - 4'd1;
      if (!ring_out_valid || ring_out_data != pack_flit(forwarded)) begin
        error($sformatf("ring: flit %s forwarded as %s%s", flit_text(slot_before.data),
                        ring_out_valid ? "" : "nothing ", ring_out_valid ?
                        flit_text(ring_out_data) : ""));
      end
    end else if (ring_out_valid) begin
      ring_answer(ring_out_data);
    end
  endtask

  function automatic slot_t filler_slot();
    flit_t flit;
    flit.kind = 2'($urandom);
    flit.hop = 4'($urandom);
    if (flit.kind <= FLIT_WRITE && flit.hop == 0) begin
      flit.hop = 4'($urandom_range(1, 15));
    end
    flit.address = 10'($urandom);
    flit.data = $urandom;
    return '{1'b1, pack_flit(flit), -1};
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    track_ring_reset();
    core_strict_now = core_strict_at($realtime);
    monitor_ring();

    // The slot on ring_in now was sampled by the node at this edge.
    slot_before = slot_now;
    ignored_before = ignored_now;
    core_strict_before = core_strict_now;
    if (slot_now.valid && slot_now.id >= 0) begin
      ring_sent_edge[slot_now.id] = ring_cycle;
    end

    if (ring_queue.size() > 0) begin
      slot_now = ring_queue.pop_front();
    end else if (ring_filler_percent > 0 && $urandom_range(0, 99) < ring_filler_percent) begin
      slot_now = filler_slot();
    end else begin
      slot_now = '{1'b0, {16'($urandom), $urandom}, -1};
    end
    ring_in_valid <= slot_now.valid;
    ring_in_data <= slot_now.data;
  end

  // Ring master
  task automatic ring_send(logic [1:0] kind, logic [9:0] address, logic [31:0] data, output int id);
    flit_t flit;
    flit.kind = kind;
    flit.hop = 4'd0;
    flit.address = address;
    flit.data = data;
    id = ring_next_id++;
    ring_status[id] = RING_WAITING;
    ring_flit[id] = pack_flit(flit);
    ring_queue.push_back('{1'b1, pack_flit(flit), id});
  endtask

  task automatic ring_wait(int id, output int status, output logic [31:0] reply);
    for (int edge_count = 0; edge_count < 400; edge_count++) begin
      if (ring_status[id] != RING_WAITING) begin
        status = ring_status[id];
        reply = ring_reply[id];
        return;
      end
      @(posedge ring_clk);
    end
    status = RING_TIMEOUT;
    reply = '0;
  endtask

  task automatic ring_access(logic [1:0] kind, logic [9:0] address, logic [31:0] data,
                             output logic [31:0] reply);
    int id;
    int status;
    for (int attempt = 0; attempt < 3000; attempt++) begin
      ring_send(kind, address, data, id);
      ring_wait(id, status, reply);
      if (status == RING_RESPONSE) begin
        if (kind == FLIT_WRITE) begin
          shadow_write(address, data, ring_sent_edge[id]);
        end
        return;
      end
      if (status == RING_TIMEOUT) begin
        error($sformatf("finding 8: ring request to %03h never answered", address));
        return;
      end
      if (status == RING_LOST && kind == FLIT_WRITE) begin
        shadow_unsure(address, data);
      end
      repeat ($urandom_range(1, 3)) @(posedge ring_clk);
    end
    error($sformatf("ring: request to %03h retried 3000 times", address));
  endtask

  longint last_core_reset_ring_edge = -1;

  function automatic void shadow_write(logic [9:0] address, logic [31:0] data, longint sent_edge);
    if (address > REG_SIGMASK_HI) begin
      return;
    end
    // A core reset after the request was taken returns the register to its reset value.
    if (last_core_reset_ring_edge >= sent_edge) begin
      return;
    end
    shadow[address] = data & register_mask(address);
    shadow_sure[address] = 1'b1;
  endfunction

  function automatic void shadow_unsure(logic [9:0] address, logic [31:0] data);
    if (address > REG_SIGMASK_HI) begin
      return;
    end
    shadow_other[address] = data & register_mask(address);
    shadow_sure[address] = 1'b0;
  endfunction

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] reply;
    ring_access(FLIT_WRITE, address, data, reply);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [31:0] value);
    ring_access(FLIT_READ, address, 32'($urandom), value);
  endtask

  task automatic ring_read_check(logic [9:0] address);
    logic [31:0] value;
    ring_read(address, value);
    if (address <= REG_SIGMASK_HI) begin
      if (value == shadow[address] || (!shadow_sure[address] && value == shadow_other[address])) begin
        shadow[address] = value;
        shadow_sure[address] = 1'b1;
      end else begin
        error($sformatf("ring: register %03h reads %08h, expected %08h%s", address, value,
                        shadow[address], shadow_sure[address] ? "" :
                        $sformatf(" or %08h", shadow_other[address])));
      end
    end else if ((address < REG_COUNTER_BASE || address >= REG_COUNTER_BASE + COUNTERS) &&
                 value != 0) begin
      error($sformatf("ring: unmapped address %03h reads %08h", address, value));
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  function automatic void forget_core_state();
    flush_ingress();
    foreach (book[ident]) begin
      if (book[ident].records == 0) begin
        book[ident].dead = 1'b1;
      end
    end
    foreach (bucket_load[i]) begin
      bucket_load[i] = 0;
    end
    expect_queue.delete();
    desc_taken = 0;
    beats_taken = 0;
    egress_beats = 0;
    datagram_records = 0;
    foreach (reason_records[i]) begin
      reason_records[i] = 0;
    end
    timeout_low = 8;
    timeout_high = 8;
    tick_low = 1048576;
    tick_high = 1048576;
    shadow_reset();
    last_core_reset_ring_edge = ring_cycle + 1;
    core_resets++;
  endfunction

  // Reset pins change between edges
  task automatic core_reset_assert();
    #(core_period_ns * (0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0));
    core_rst_n = 1'b0;
    forget_core_state();
  endtask

  task automatic core_reset_release(int edges);
    while (core_low_edges < edges) begin
      @(posedge core_clk);
    end
    #(core_period_ns * (0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0));
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(int edges = CORE_RESET_CYCLES);
    @(posedge core_clk);
    core_reset_assert();
    core_reset_release(edges);
  endtask

  task automatic ring_reset_assert();
    #(ring_period_ns * (0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0));
    ring_rst_n = 1'b0;
    ring_resets++;
  endtask

  task automatic ring_reset_release(int edges);
    while (ring_low_edges < edges) begin
      @(posedge ring_clk);
    end
    #(ring_period_ns * (0.2 + 0.6 * $urandom_range(0, 1000) / 1000.0));
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int edges = RING_RESET_CYCLES);
    @(posedge ring_clk);
    ring_reset_assert();
    ring_reset_release(edges);
  endtask

  task automatic wait_core_ready();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge core_clk);
      if (core_rst_n && core_high_edges > CLEAR_CYCLES && in_desc_ready) begin
        return;
      end
    end
    error("reset: in_desc_ready did not rise after core reset");
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_high_edges < SYNC_EDGES) begin
      @(posedge ring_clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Counters
  //--------------------------------------------------------------------------

  string counter_names[COUNTERS] = '{"accepted", "malformed", "no_context", "collision",
                                     "duplicate", "completed", "expired", "hole_overflow",
                                     "buffer_overflow", "oversize", "closed", "conflict",
                                     "framing", "egress_beats"};
  logic [31:0] counter_expect[COUNTERS];
  bit counter_known[COUNTERS];

  function automatic void counters_unknown();
    foreach (counter_known[i]) begin
      counter_known[i] = 1'b0;
    end
  endfunction

  // Counters the ports decide
  function automatic void counters_from_ports();
    counter_expect[CNT_ACCEPTED] = 32'(desc_taken);
    counter_expect[CNT_EGRESS_BEATS] = 32'(egress_beats);
    counter_expect[CNT_COMPLETED] = 32'(datagram_records);
    counter_expect[CNT_EXPIRED] = 32'(reason_records[REASON_EXPIRED]);
    counter_expect[CNT_HOLE_OVERFLOW] = 32'(reason_records[REASON_HOLE_OVERFLOW]);
    counter_known[CNT_ACCEPTED] = 1'b1;
    counter_known[CNT_EGRESS_BEATS] = 1'b1;
    counter_known[CNT_COMPLETED] = 1'b1;
    counter_known[CNT_EXPIRED] = 1'b1;
    counter_known[CNT_HOLE_OVERFLOW] = 1'b1;
  endfunction

  // Generated traffic avoids every other outcome
  function automatic void counters_clean();
    foreach (counter_known[i]) begin
      counter_expect[i] = '0;
      counter_known[i] = 1'b1;
    end
    counters_from_ports();
  endfunction

  logic [31:0] counter_value[COUNTERS];

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(REG_COUNTER_BASE + 10'(i), counter_value[i]);
    end
  endtask

  function automatic void compare_counters(string label, string source);
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_known[i] && counter_value[i] != counter_expect[i]) begin
        error($sformatf("%s: counter %s reads %0d, %s gives %0d", label, counter_names[i],
                        counter_value[i], source, counter_expect[i]));
      end
    end
  endfunction

  task automatic check_counters(string label, string source);
    read_counters();
    compare_counters(label, source);
    counters_unknown();
    counters_from_ports();
    compare_counters(label, "the ports");
  endtask

  // A write of any value clears a counter. The block must be quiet, so no event meets the write.
  task automatic clear_counters(string label);
    for (int i = 0; i < COUNTERS; i++) begin
      ring_write(REG_COUNTER_BASE + 10'(i), $urandom);
    end
    read_counters();
    foreach (counter_value[i]) begin
      if (counter_value[i] != 0) begin
        error($sformatf("%s: counter %s reads %0d after a clearing write", label, counter_names[i],
                        counter_value[i]));
      end
    end
    desc_taken = 0;
    egress_beats = 0;
    datagram_records = 0;
    foreach (reason_records[i]) begin
      reason_records[i] = 0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Vector files
  //--------------------------------------------------------------------------

  typedef struct {
    logic [9:0] address;
    logic [31:0] data;
  } register_write_t;

  register_write_t case_config[$];
  descriptor_t case_descriptors[$];
  payload_beat_t case_beats[$];
  egress_beat_t case_expect[$];

  function automatic bit line_is_end(string line);
    return line.len() >= 3 && line.substr(0, 2) == "END";
  endfunction

  function automatic bit line_is_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int open_case_file(string folder, string name, output int fd);
    fd = $fopen({folder, "/", name}, "r");
    return fd != 0;
  endfunction

  function automatic bit load_case(string name);
    string folder = {case_root, "/", name};
    string line;
    int fd;
    int number;
    bit found = 1'b0;
    bit ended;

    case_config.delete();
    case_descriptors.delete();
    case_beats.delete();
    case_expect.delete();
    counters_unknown();

    if (open_case_file(folder, "config.txt", fd)) begin
      found = 1'b1;
      ended = 1'b0;
      number = 0;
      while ($fgets(line, fd) > 0) begin
        register_write_t write;
        number++;
        if (line_is_end(line)) begin
          ended = 1'b1;
          break;
        end
        if (line_is_blank(line)) continue;
        if ($sscanf(line, "%h %h", write.address, write.data) != 2) begin
          error($sformatf("%s/config.txt line %0d unreadable", folder, number));
        end
        case_config.push_back(write);
      end
      $fclose(fd);
      if (!ended) error($sformatf("%s/config.txt has no END line", folder));
    end

    if (open_case_file(folder, "desc.txt", fd)) begin
      found = 1'b1;
      ended = 1'b0;
      number = 0;
      while ($fgets(line, fd) > 0) begin
        descriptor_t desc;
        number++;
        if (line_is_end(line)) begin
          ended = 1'b1;
          break;
        end
        if (line_is_blank(line)) continue;
        if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", desc.gap, desc.port, desc.ipv6,
                    desc.src, desc.dst, desc.ident, desc.proto, desc.offset, desc.more,
                    desc.length, desc.arrival) != 11) begin
          error($sformatf("%s/desc.txt line %0d unreadable", folder, number));
        end
        case_descriptors.push_back(desc);
      end
      $fclose(fd);
      if (!ended) error($sformatf("%s/desc.txt has no END line", folder));
    end

    if (open_case_file(folder, "pay.txt", fd)) begin
      found = 1'b1;
      ended = 1'b0;
      number = 0;
      while ($fgets(line, fd) > 0) begin
        payload_beat_t beat;
        number++;
        if (line_is_end(line)) begin
          ended = 1'b1;
          break;
        end
        if (line_is_blank(line)) continue;
        if ($sscanf(line, "%h %h %h", beat.gap, beat.last, beat.data) != 3) begin
          error($sformatf("%s/pay.txt line %0d unreadable", folder, number));
        end
        case_beats.push_back(beat);
      end
      $fclose(fd);
      if (!ended) error($sformatf("%s/pay.txt has no END line", folder));
    end

    if (open_case_file(folder, "expect.txt", fd)) begin
      found = 1'b1;
      ended = 1'b0;
      number = 0;
      while ($fgets(line, fd) > 0) begin
        egress_beat_t beat;
        logic first_beat;
        logic last_beat;
        logic [7:0] empty;
        logic drop;
        logic [2:0] reason;
        logic [2:0] port;
        logic ipv6;
        logic [127:0] src;
        logic [127:0] dst;
        logic [31:0] ident;
        logic [7:0] proto;
        logic [15:0] length;
        logic [31:0] arrival;
        logic [255:0] data;
        number++;
        if (line_is_end(line)) begin
          ended = 1'b1;
          break;
        end
        if (line_is_blank(line)) continue;
        if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", first_beat, last_beat,
                    empty, drop, reason, port, ipv6, src, dst, ident, proto, length, arrival,
                    data) != 14) begin
          error($sformatf("%s/expect.txt line %0d unreadable", folder, number));
        end
        beat = '{first_beat, last_beat, empty[4:0], drop, reason, port, ipv6, src, dst, ident,
                 proto, length, arrival, data};
        case_expect.push_back(beat);
      end
      $fclose(fd);
      if (!ended) error($sformatf("%s/expect.txt has no END line", folder));
    end

    if (open_case_file(folder, "counters.txt", fd)) begin
      int index = 0;
      found = 1'b1;
      ended = 1'b0;
      while ($fgets(line, fd) > 0) begin
        logic [31:0] value;
        if (line_is_end(line)) begin
          ended = 1'b1;
          break;
        end
        if (line_is_blank(line)) continue;
        if (index >= COUNTERS) begin
          error($sformatf("%s/counters.txt has more than %0d counters", folder, COUNTERS));
          break;
        end
        if (line[0] == "-") begin
          counter_known[index] = 1'b0;
        end else if ($sscanf(line, "%h", value) == 1) begin
          counter_expect[index] = value;
          counter_known[index] = 1'b1;
        end else begin
          error($sformatf("%s/counters.txt line %0d unreadable", folder, index + 1));
        end
        index++;
      end
      $fclose(fd);
      if (!ended) error($sformatf("%s/counters.txt has no END line", folder));
      if (index != COUNTERS) error($sformatf("%s/counters.txt has %0d counters", folder, index));
    end

    return found;
  endfunction

  // The wait after the last beat lets a surplus beat show.
  task automatic wait_file_case(string name, longint budget);
    longint start = core_cycle;
    while (expect_queue.size() > 0 || !ingress_idle() || record_open) begin
      @(posedge core_clk);
      if (core_cycle - start > budget) begin
        error($sformatf("%s: hang, %0d beats of expect.txt and %0d descriptors, %0d payload beats still waiting (%s)",
                        name, expect_queue.size(), desc_queue.size() + desc_offering,
                        pay_queue.size() + pay_offering, port_state()));
        return;
      end
    end
    repeat (300) @(posedge core_clk);
  endtask

  task automatic run_file_case(string name, bit at_once = 1'b0);
    longint budget;
    begin_scenario(name);
    if (!load_case(name)) begin
      error($sformatf("case %s/%s is missing", case_root, name));
      return;
    end
    note($sformatf("case %s: %0d register writes, %0d descriptors, %0d payload beats, %0d egress beats",
                   name, case_config.size(), case_descriptors.size(), case_beats.size(),
                   case_expect.size()));
    foreach (case_config[i]) begin
      ring_write(case_config[i].address, case_config[i].data);
    end
    if (!at_once) begin
      @(posedge core_clk);
    end
    unexpected_reported = 1'b0;
    expect_line = 0;
    expect_queue = case_expect;
    egress_mode = MODE_FILE;
    desc_queue = case_descriptors;
    pay_queue = case_beats;
    budget = 20000 + 8 * (case_descriptors.size() + case_beats.size() + case_expect.size());
    if (ready_mode != "high") begin
      budget = budget * 4;
    end
    wait_file_case(name, budget);
    check_counters(name, "counters.txt");
  endtask


  // Plays a case with a core reset (and a ring reset too, if asked) in the middle, and then
  // whole from the first cycle after the reset. Records of the cut pass are checked by key.
  task automatic run_cut_case(string name, bit both);
    int cut_at;
    begin_scenario({name, ": pass cut by reset"});
    if (!load_case(name)) begin
      error($sformatf("case %s/%s is missing", case_root, name));
      return;
    end
    foreach (case_config[i]) begin
      ring_write(case_config[i].address, case_config[i].data);
    end
    loose_load(case_expect);
    egress_mode = MODE_LOOSE;
    desc_queue = case_descriptors;
    pay_queue = case_beats;
    cut_at = $urandom_range(case_descriptors.size() / 4, 3 * case_descriptors.size() / 4);
    while (desc_taken < cut_at && !finished) begin
      @(posedge core_clk);
    end
    repeat ($urandom_range(0, 20)) @(posedge core_clk);
    note($sformatf("%s: reset after %0d of %0d descriptors, %0d egress beats", name, desc_taken,
                   case_descriptors.size(), egress_beats));
    fork
      begin
        core_reset_assert();
        core_reset_release(CORE_RESET_CYCLES);
        run_file_case(name, 1'b1);
      end
      begin
        if (both) begin
          ring_reset_assert();
          ring_reset_release(RING_RESET_CYCLES);
          while (ring_high_edges < 1) begin
            @(posedge ring_clk);
          end
        end else begin
          while (core_rst_n) begin
            @(posedge ring_clk);
          end
          while (!core_rst_n) begin
            @(posedge ring_clk);
          end
        end
        #(ring_period_ns / 2.0);
        ring_read_check(REG_POLICY);
      end
    join
  endtask

  //--------------------------------------------------------------------------
  // Generated traffic
  //--------------------------------------------------------------------------

  bit stream_stop = 1'b0;
  int next_ident = 1;
  int next_arrival = 32'h1000;
  int bucket_limit = 2;

  function automatic int pick_bucket();
    int choices[$];
    for (int i = 0; i < 64; i++) begin
      if (bucket_load[i] < bucket_limit) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  // Builds a datagram of total bytes in the given number of pieces, with its key steered
  // into a bucket through the low source bits (bucket bits 5:0 are src bits 5:0).
  function automatic Datagram make_datagram(int total, int pieces, int outcome, int bucket,
                                            string label);
    Datagram datagram = new();
    int units = (total + 7) / 8;
    int cuts[$];
    logic [5:0] steer;

    if (bucket < 0) begin
      bucket = $urandom_range(0, 63);
    end

    datagram.ipv6 = 1'($urandom);
    datagram.port = 3'($urandom);
    datagram.proto = 8'($urandom);
    datagram.ident = datagram.ipv6 ? {16'($urandom), 16'(next_ident)} : 32'(next_ident);
    next_ident++;
    if (datagram.ipv6) begin
      datagram.src = {$urandom, $urandom, $urandom, $urandom};
      datagram.dst = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      datagram.src = {96'b0, $urandom};
      datagram.dst = {96'b0, $urandom};
    end
    steer = bucket_of(key_vector(datagram.port, datagram.ipv6, datagram.src, datagram.dst,
                                 datagram.ident, datagram.proto)) ^ 6'(bucket);
    datagram.src[5:0] ^= steer;
    datagram.bucket = bucket;
    datagram.total = total;
    datagram.outcome = outcome;
    datagram.label = label;

    if (pieces > units) begin
      pieces = units;
    end
    cuts.push_back(0);
    while (cuts.size() < pieces) begin
      int cut = $urandom_range(1, units - 1);
      bit seen = 1'b0;
      foreach (cuts[i]) begin
        if (cuts[i] == cut) seen = 1'b1;
      end
      if (!seen) cuts.push_back(cut);
    end
    cuts.sort();
    for (int i = 0; i < cuts.size(); i++) begin
      descriptor_t desc;
      int end_byte = (i + 1 < cuts.size()) ? 8 * cuts[i + 1] : total;
      desc.gap = 0;
      desc.port = datagram.port;
      desc.ipv6 = datagram.ipv6;
      desc.src = datagram.src;
      desc.dst = datagram.dst;
      desc.ident = datagram.ident;
      desc.proto = (datagram.ipv6 && cuts[i] != 0) ? 8'($urandom) : datagram.proto;
      desc.offset = 13'(cuts[i]);
      desc.more = (i + 1 < cuts.size());
      desc.length = 16'(end_byte - 8 * cuts[i]);
      desc.arrival = '0;
      datagram.fragments.push_back(desc);
    end
    datagram.fragments.shuffle();
    datagram.pieces = datagram.fragments.size();
    book[datagram.ident] = datagram;
    bucket_load[bucket]++;
    return datagram;
  endfunction

  // Gives a datagram the IPv4 key given, in every fragment and in the book.
  function automatic void rekey(Datagram datagram, logic [299:0] key);
    book.delete(datagram.ident);
    datagram.port = key[299:297];
    datagram.ipv6 = 1'b0;
    datagram.src = key[295:168];
    datagram.dst = key[167:40];
    datagram.ident = key[39:8];
    datagram.proto = key[7:0];
    foreach (datagram.fragments[i]) begin
      datagram.fragments[i].port = datagram.port;
      datagram.fragments[i].ipv6 = 1'b0;
      datagram.fragments[i].src = datagram.src;
      datagram.fragments[i].dst = datagram.dst;
      datagram.fragments[i].ident = datagram.ident;
      datagram.fragments[i].proto = datagram.proto;
    end
    book[datagram.ident] = datagram;
  endfunction

  task automatic offer_fragment(Datagram datagram, int gap, int payload_gap = 0);
    descriptor_t desc = datagram.fragments.pop_front();
    int beats = beats_of(desc.length);
    desc.gap = gap;
    desc.arrival = next_arrival++;
    datagram.offered++;
    desc_queue.push_back(desc);
    for (int i = 0; i < beats; i++) begin
      payload_beat_t beat;
      int bytes = desc.length - 32 * i;
      beat.gap = (i == 0) ? payload_gap : 0;
      beat.last = (i == beats - 1);
      beat.data = pattern_beat(desc.ident, 8 * desc.offset + 32 * i, bytes > 32 ? 32 : bytes);
      pay_queue.push_back(beat);
    end
  endtask

  task automatic wait_queue_room(int depth);
    while (desc_queue.size() >= depth) begin
      @(posedge core_clk);
    end
  endtask

  // An incomplete datagram never gets one of its fragments.
  task automatic stream(int count, int open_limit, int min_total, int max_total, int max_pieces,
                        int incomplete_percent, int gap_max, string label, int outcome_complete =
                        EXPECT_DATAGRAM);
    Datagram open[$];
    int made = 0;
    while (made < count || open.size() > 0) begin
      while (made < count && open.size() < open_limit) begin
        int bucket = pick_bucket();
        Datagram datagram;
        bit incomplete;
        if (bucket < 0) break;
        incomplete = $urandom_range(0, 99) < incomplete_percent;
        datagram = make_datagram($urandom_range(incomplete && min_total < 16 ? 16 : min_total,
                                                incomplete && max_total < 16 ? 16 : max_total),
                                 $urandom_range(incomplete ? 2 : 1, max_pieces),
                                 incomplete ? EXPECT_EXPIRY : outcome_complete, bucket, label);
        if (incomplete) begin
          void'(datagram.fragments.pop_back());
        end
        made++;
        open.push_back(datagram);
      end
      if (open.size() == 0) begin
        @(posedge core_clk);
        if (finished || stream_stop) return;
        continue;
      end
      begin
        int pick = $urandom_range(0, open.size() - 1);
        offer_fragment(open[pick], $urandom_range(0, gap_max));
        if (open[pick].fragments.size() == 0) begin
          open.delete(pick);
        end
      end
      wait_queue_room(3);
      if (finished || stream_stop) return;
    end
  endtask

  function automatic int book_missing(bit report);
    int missing = 0;
    foreach (book[ident]) begin
      Datagram datagram = book[ident];
      if (!datagram.dead && datagram.taken > 0 && datagram.records == 0 &&
          datagram.outcome != EXPECT_NOTHING) begin
        missing++;
        if (report && missing <= 5) begin
          error($sformatf("egress: no record for datagram %h (%s), %0d of %0d fragments taken, opened at cycle %0d, bucket %0d",
                          ident, datagram.label, datagram.taken, datagram.pieces,
                          datagram.open_cycle, datagram.bucket));
          foreach (book[other]) begin
            if (book[other].bucket == datagram.bucket && other != ident &&
                book[other].taken > 0) begin
              note($sformatf("  same bucket: %h (%s) opened at %0d, %0d records, last at %0d",
                             other, book[other].label, book[other].open_cycle,
                             book[other].records, book[other].record_cycle));
            end
          end
        end
      end
    end
    return missing;
  endfunction

  task automatic settle(string label, longint budget);
    longint start = core_cycle;
    while (!ingress_idle() || book_missing(0) > 0 || record_open || out_valid) begin
      @(posedge core_clk);
      if (core_cycle - start > budget) begin
        error($sformatf("%s: hang, %0d datagrams without a record after %0d cycles (%s)", label,
                        book_missing(0), budget, port_state()));
        void'(book_missing(1));
        return;
      end
      if (finished) return;
    end
    repeat (50) @(posedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic start_book(string label);
    begin_scenario(label);
    egress_mode = MODE_BOOK;
  endtask

  task automatic set_timer(int timeout, int tick);
    ring_write(REG_TIMEOUT, timeout);
    ring_write(REG_TICK, tick);
  endtask

  function automatic int working_timeout(int value);
    return value < 2 ? 2 : value;
  endfunction

  function automatic int working_tick(int value);
    return value < 64 ? 64 : value;
  endfunction

  // A TICK write ends the tick in progress, and the new TIMEOUT is latched at the tick after.
  task automatic set_wheel(int timeout, int tick);
    set_timer(timeout, tick);
    repeat (2 * working_tick(tick) + 8) @(posedge core_clk);
    timeout_low = working_timeout(timeout);
    timeout_high = working_timeout(timeout);
    tick_low = working_tick(tick);
    tick_high = working_tick(tick);
  endtask

  task automatic run_workload();
    drop_forbidden = 1'b1;
    measure = 1'b1;
    run_file_case(case_list == "" ? "workload" : case_list);
    measure = 1'b0;
    report_figures();
  endtask

  task automatic report_figures();
    int fragments = desc_take_cycles.size();
    longint first_beat = 0;
    longint last_beat = 0;
    longint fragment_cycles;
    longint beat_cycles;
    longint per_kilofragment;
    longint per_kilobeat;
    if (fragments < 1002) begin
      error($sformatf("workload: %0d fragments taken, too few for the measurement window",
                      fragments));
      return;
    end
    for (int i = 0; i < 500; i++) begin
      first_beat += desc_take_beats[i];
    end
    last_beat = first_beat;
    for (int i = 500; i < fragments - 500; i++) begin
      last_beat += desc_take_beats[i];
    end
    last_beat--;
    if (last_beat >= beat_take_cycles.size() || last_beat <= first_beat) begin
      error("workload: payload beats missing from the measurement window");
      return;
    end
    fragment_cycles = desc_take_cycles[fragments - 501] - desc_take_cycles[500];
    beat_cycles = beat_take_cycles[last_beat] - beat_take_cycles[first_beat];
    per_kilofragment = (fragment_cycles * 1000 + (fragments - 1001) - 1) / (fragments - 1001);
    per_kilobeat = (beat_cycles * 1000 + (last_beat - first_beat) - 1) / (last_beat - first_beat);
    $display("FIGURE cycles_per_kilofragment %0d", per_kilofragment);
    $display("FIGURE cycles_per_kilobeat %0d", per_kilobeat);
    if (per_kilofragment > FRAGMENT_CYCLES_LIMIT) begin
      error($sformatf("workload: %0d cycles per kilofragment, the limit is %0d", per_kilofragment,
                      FRAGMENT_CYCLES_LIMIT));
    end
    if (per_kilobeat > BEAT_CYCLES_LIMIT) begin
      error($sformatf("workload: %0d cycles per kilobeat, the limit is %0d", per_kilobeat,
                      BEAT_CYCLES_LIMIT));
    end
    $display("FIGURE workload_window_start_ns %0d",
             $rtoi(desc_take_cycles[500] * core_period_ns));
    $display("FIGURE workload_window_end_ns %0d",
             $rtoi(desc_take_cycles[fragments - 501] * core_period_ns));
  endtask

  // Case list, core reset between cases
  task automatic run_case_list(string names);
    string name = "";
    bit first = 1'b1;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (name != "") begin
          if (!first) begin
            core_reset();
            wait_core_ready();
          end
          first = 1'b0;
          run_file_case(name);
        end
        name = "";
      end else begin
        name = {name, string'(names[i])};
      end
    end
  endtask


  task automatic send_whole(Datagram datagram, int gap);
    while (datagram.fragments.size() > 0) begin
      offer_fragment(datagram, gap);
    end
  endtask

  task automatic run_ring();
    int ids[$];
    logic [9:0] unmapped[6] = '{10'h006, 10'h00f, 10'h01e, 10'h0ff, 10'h200, 10'h3ff};

    begin_scenario("ring: reset values");
    for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
      ring_read_check(10'(address));
    end

    begin_scenario("ring: register fields");
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
        ring_write(10'(address), $urandom);
        ring_read_check(10'(address));
      end
    end
    ring_write(REG_POLICY, 32'h0);
    ring_write(REG_TIMEOUT, 32'd8);
    ring_write(REG_TICK, 32'h10_0000);
    ring_write(REG_MAXLEN, 32'h4000);
    ring_write(REG_SIGMASK_LO, 32'hffff_ffff);
    ring_write(REG_SIGMASK_HI, 32'hffff_ffff);

    begin_scenario("ring: unmapped addresses");
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], $urandom);
      ring_read_check(unmapped[i]);
    end
    for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
      ring_read_check(10'(address));
    end

    begin_scenario("finding 8: back-to-back ring requests");
    ring_filler_percent = 30;
    for (int round = 0; round < 40; round++) begin
      int count = $urandom_range(2, 4);
      logic [9:0] choices[$] = '{REG_POLICY, REG_TIMEOUT, REG_TICK, REG_MAXLEN, REG_SIGMASK_LO,
                                 REG_SIGMASK_HI};
      choices.shuffle();
      ids.delete();
      for (int i = 0; i < count; i++) begin
        logic [9:0] address;
        int id;
        address = choices[i];
        if ($urandom_range(0, 1) && address != REG_TIMEOUT && address != REG_TICK) begin
          ring_send(FLIT_WRITE, address, $urandom, id);
        end else begin
          ring_send(FLIT_READ, address, $urandom, id);
        end
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        int status;
        logic [31:0] reply;
        flit_t sent = unpack_flit(ring_flit[ids[i]]);
        ring_wait(ids[i], status, reply);
        if (status == RING_TIMEOUT) begin
          error($sformatf("finding 8: back-to-back request %s never answered",
                          flit_text(ring_flit[ids[i]])));
        end else if (status == RING_RESPONSE) begin
          if (sent.kind == FLIT_WRITE) begin
            shadow_write(sent.address, sent.data, ring_sent_edge[ids[i]]);
          end else if (reply != shadow[sent.address]) begin
            error($sformatf("ring: register %03h reads %08h, expected %08h", sent.address, reply,
                            shadow[sent.address]));
          end
        end else if (sent.kind == FLIT_WRITE) begin
          ring_write(sent.address, sent.data);
        end else begin
          ring_read_check(sent.address);
        end
      end
      if (ring_status[ids[0]] == RING_RESPONSE && ring_status[ids[1]] != RING_RETRY) begin
        error("finding 8: the second of two requests on consecutive slots was not retried");
      end
    end
    note($sformatf("ring: %0d responses, %0d retries", ring_responses, ring_retries));

    begin_scenario("ring: forwarding under load");
    ring_filler_percent = 70;
    for (int i = 0; i < 30; i++) begin
      ring_read_check(10'($urandom_range(0, 5)));
    end
    ring_filler_percent = 20;

    begin_scenario("finding 8: ring requests during core reset");
    fork
      core_reset();
      begin
        for (int i = 0; i < 8; i++) begin
          ring_read_check(REG_POLICY);
        end
      end
    join
    wait_ring_ready();
    ring_read_check(REG_POLICY);

    begin_scenario("ring: first ring cycle after core reset");
    core_reset();
    @(posedge ring_clk);
    #(ring_period_ns / 2.0);
    ring_read_check(REG_SIGMASK_LO);
    wait_core_ready();
    ring_read_check(REG_SIGMASK_HI);
    ring_filler_percent = 0;

    begin_scenario("ring: counters after core reset");
    read_counters();
    foreach (counter_value[i]) begin
      if (counter_value[i] != 0) begin
        error($sformatf("reset: counter %s reads %0d after core reset", counter_names[i],
                        counter_value[i]));
      end
    end

    ready_mode = "high";
    run_file_case("ring");
    core_reset();
    wait_core_ready();

    begin_scenario("ring: counters");
    start_book("ring: counters");
    ready_mode = "random";
    stream(40, 8, 8, 200, 4, 0, 2, "ring counters");
    settle("ring: counters", 20000);
    counters_clean();
    check_counters("ring: counters", "generated traffic");
    ring_write(REG_COUNTER_BASE + CNT_ACCEPTED, $urandom);
    ring_write(REG_COUNTER_BASE + CNT_EGRESS_BEATS, 32'h0);
    read_counters();
    if (counter_value[CNT_ACCEPTED] != 0 || counter_value[CNT_EGRESS_BEATS] != 0) begin
      error($sformatf("ring: counters read %0d and %0d after a clearing write",
                      counter_value[CNT_ACCEPTED], counter_value[CNT_EGRESS_BEATS]));
    end
    if (counter_value[CNT_COMPLETED] != datagram_records) begin
      error("ring: clearing one counter changed another");
    end
    desc_taken = 0;
    egress_beats = 0;

  endtask

  // Fragments on an idle block, with the payload offered together with the descriptor. The port
  // takes the first two beats while the fragment is still in the context pipeline, then lowers
  // in_pay_ready until the buffer manager takes them. The other beats follow one a cycle.
  task automatic run_payload_ahead();
    begin_scenario("ingress: two payload beats ahead of the pipeline");
    start_book(scenario);
    ready_mode = "high";
    for (int round = 0; round < 12; round++) begin
      int beats = 1 + round % 6;
      Datagram datagram = make_datagram(32 * beats, 1, EXPECT_DATAGRAM, pick_bucket(),
                                        "payload ahead");
      int waited = 0;
      int desc_cycle = -1;
      int beat_cycles[$];
      bit ready_at[int];

      settle(scenario, 4000);
      repeat (round % 2) @(posedge core_clk);
      offer_fragment(datagram, 0);
      while (beat_cycles.size() < beats && waited < 400 && !finished) begin
        @(posedge core_clk);
        waited++;
        ready_at[waited] = in_pay_ready;
        if (in_desc_valid && in_desc_ready) begin
          desc_cycle = waited;
        end
        if (in_pay_valid && in_pay_ready) begin
          beat_cycles.push_back(waited);
        end
      end

      if (desc_cycle < 0 || beat_cycles.size() < beats) begin
        error($sformatf("payload ahead: %0d of %0d beats taken in %0d cycles", beat_cycles.size(),
                        beats, waited));
        continue;
      end
      if (beat_cycles[0] != desc_cycle + 2) begin
        error($sformatf("payload ahead: first beat taken %0d cycles after its descriptor, not 2",
                        beat_cycles[0] - desc_cycle));
      end
      if (beats >= 2 && beat_cycles[1] != desc_cycle + 3) begin
        error($sformatf("payload ahead: second beat taken %0d cycles after its descriptor, not 3",
                        beat_cycles[1] - desc_cycle));
      end
      if (beats > 2) begin
        if (ready_at[desc_cycle + 4]) begin
          error("payload ahead: in_pay_ready still high after two beats held");
        end
        for (int b = 3; b < beats; b++) begin
          if (beat_cycles[b] != beat_cycles[b - 1] + 1) begin
            error($sformatf("payload ahead: beat %0d of %0d taken %0d cycles after the one before",
                            b, beats, beat_cycles[b] - beat_cycles[b - 1]));
          end
        end
      end
    end
    settle(scenario, 4000);
  endtask

  task automatic run_backpressure();
    int stalled = 0;
    int longest_stall = 0;

    ready_mode = "bursty";
    run_file_case("backpressure");
    core_reset();
    wait_core_ready();
    ready_mode = "random";
    ready_percent = 30;
    run_file_case("backpressure");
    core_reset();
    wait_core_ready();
    ready_mode = "high";
    egress_hold = 1'b1;
    fork
      run_file_case("backpressure");
      begin
        repeat (3000) @(posedge core_clk);
        egress_hold = 1'b0;
      end
    join
    core_reset();
    wait_core_ready();

    begin_scenario("finding 14: long egress backpressure");
    start_book(scenario);
    ready_mode = "high";
    egress_hold = 1'b1;
    fork
      stream(60, 12, 8, 64, 2, 0, 0, "held egress");
      begin
        for (int cycle = 0; cycle < 4000; cycle++) begin
          @(posedge core_clk);
          if (in_desc_valid && !in_desc_ready) begin
            stalled++;
            if (stalled > longest_stall) longest_stall = stalled;
          end else begin
            stalled = 0;
          end
        end
        egress_hold = 1'b0;
      end
    join
    if (longest_stall < 1000) begin
      error($sformatf("finding 14: in_desc_ready stalled only %0d cycles with egress held",
                      longest_stall));
    end
    settle(scenario, 20000);

    // The held fragment reserves 2 pages and the two large ones 65 and 61. The held one gives its
    // anchor page back once its page is resolved, which may come before the refused key's
    // lookup, so 0 or 1 page is left either way. A new key needs two, so it must be refused.
    begin_scenario("finding 6: buffer filled while reserved payload is held back");
    start_book(scenario);
    ready_mode = "high";
    begin
      Datagram held = make_datagram(64, 1, EXPECT_DATAGRAM, pick_bucket(), "held payload");
      Datagram largest = make_datagram(16384, 1, EXPECT_DATAGRAM, pick_bucket(), "65 pages");
      Datagram second = make_datagram(60 * 256, 1, EXPECT_DATAGRAM, pick_bucket(), "61 pages");
      Datagram refused = make_datagram(64, 1, EXPECT_NOTHING, pick_bucket(), "no pages left");
      offer_fragment(held, 0, 400);
      offer_fragment(largest, 0);
      offer_fragment(second, 0);
      offer_fragment(refused, 0);
      settle(scenario, 10000);
      send_whole(make_datagram(200, 2, EXPECT_DATAGRAM, pick_bucket(), "after the refusal"), 0);
      settle(scenario, 2000);
    end
    counters_clean();
    counter_expect[CNT_BUFFER_OVERFLOW] = 32'd1;
    check_counters(scenario, "generated traffic");
    desc_taken = 0;
    egress_beats = 0;
    datagram_records = 0;
    ring_write(REG_COUNTER_BASE + CNT_ACCEPTED, 32'h0);
    ring_write(REG_COUNTER_BASE + CNT_EGRESS_BEATS, 32'h0);
    ring_write(REG_COUNTER_BASE + CNT_COMPLETED, 32'h0);
    ring_write(REG_COUNTER_BASE + CNT_BUFFER_OVERFLOW, 32'h0);

    begin_scenario("backpressure: random out_ready");
    ready_mode = "random";
    ready_percent = 25;
    stream(150, 16, 8, 300, 5, 0, 1, "random ready");
    settle(scenario, 60000);

    begin_scenario("backpressure: bursty out_ready");
    ready_mode = "bursty";
    stream(150, 16, 8, 600, 6, 0, 0, "bursty ready");
    settle(scenario, 60000);

    run_payload_ahead();

    counters_clean();
    check_counters("backpressure", "generated traffic");
  endtask

  task automatic run_expiry();
    Datagram racers[$];
    Datagram late[$];
    longint start;

    ready_mode = "high";
    run_file_case("expiry");
    core_reset();
    wait_core_ready();
    // The upper bound allows for a descriptor waiting in the ingress queue before it opens
    // its context, and for the record's way through the drain. A tick of 400 keeps a record
    // one tick late outside it.
    set_wheel(3, 400);
    begin_scenario("expiry: timing window");
    start_book(scenario);
    expiry_upper_check = 1'b1;
    expiry_slack = 120;
    stream(40, 6, 8, 120, 3, 50, 1, "window");
    settle(scenario, 5000);
    set_wheel(3, 100);

    begin_scenario("finding 4: expiry behind held egress");
    start_book(scenario);
    expiry_upper_check = 1'b0;
    egress_hold = 1'b1;
    fork
      begin
        // Six records fit in the metadata queue, so the complete datagrams close before the
        // ingress stalls, and their slots come round while their records wait.
        stream(6, 6, 16, 64, 2, 100, 0, "incomplete, held");
        repeat (20) @(posedge core_clk);
        for (int i = 0; i < 6; i++) begin
          send_whole(make_datagram($urandom_range(8, 96), $urandom_range(1, 3), EXPECT_DATAGRAM,
                                   pick_bucket(), "complete, held"), 0);
        end
      end
      begin
        repeat (1200) @(posedge core_clk);
        egress_hold = 1'b0;
      end
    join
    settle(scenario, 5000);

    begin_scenario("finding 7: timeout and tick written in mid-traffic");
    start_book(scenario);
    timeout_low = 2;
    timeout_high = 6;
    tick_high = 150;
    expiry_upper_check = 1'b1;
    expiry_slack = 200;
    fork
      stream(60, 8, 16, 64, 2, 100, 12, "timeout changes");
      begin
        repeat (200) @(posedge core_clk);
        ring_write(REG_TIMEOUT, 6);
        ring_write(REG_TICK, 150);
        repeat (300) @(posedge core_clk);
        ring_write(REG_TIMEOUT, 2);
        ring_write(REG_TICK, 100);
        repeat (200) @(posedge core_clk);
        ring_write(REG_TIMEOUT, 3);
      end
    join
    settle(scenario, 8000);
    timeout_low = 3;
    timeout_high = 3;
    tick_high = 100;

    begin_scenario("finding 7: shortest tick and a full row");
    start_book(scenario);
    expiry_upper_check = 1'b0;
    set_wheel(2, 4096);
    tick_low = 64;
    stream(100, 100, 16, 16, 2, 100, 0, "full row");
    ring_write(REG_TICK, 1);
    ring_read_check(REG_TICK);
    for (int i = 0; i < 12; i++) begin
      Datagram datagram = make_datagram(16, 2, EXPECT_EXPIRY, 63 - i, "trickle");
      void'(datagram.fragments.pop_back());
      offer_fragment(datagram, 0);
      repeat ($urandom_range(20, 200)) @(posedge core_clk);
    end
    settle(scenario, 20000);

    begin_scenario("finding 17: completion racing expiry, context reopened");
    start_book(scenario);
    set_wheel(2, 256);
    for (int i = 0; i < 30; i++) begin
      Datagram datagram = make_datagram(16, 2, EXPECT_EXPIRY, i / 2, "row filler");
      void'(datagram.fragments.pop_back());
      offer_fragment(datagram, 0);
    end
    for (int i = 0; i < 16; i++) begin
      Datagram datagram = make_datagram(48, 2, EXPECT_EITHER, 48 + i, "racer");
      offer_fragment(datagram, 0);
      racers.push_back(datagram);
    end
    start = core_cycle;
    for (int step = 0; step < 16; step++) begin
      while (core_cycle < start + 200 + 24 * step) begin
        @(posedge core_clk);
        foreach (racers[i]) begin
          if (racers[i].records > 0 && racers[i].label == "racer") begin
            Datagram again = make_datagram(16, 2, EXPECT_EXPIRY, racers[i].bucket, "reopened");
            racers[i].label = "racer, reopened";
            void'(again.fragments.pop_back());
            offer_fragment(again, $urandom_range(0, 20));
          end
        end
      end
      offer_fragment(racers[step], 0);
    end
    settle(scenario, 8000);
    repeat (1000) @(posedge core_clk);

    // Every context and so every wheel bit expires once. A context needs a page and the last
    // free page cannot take an anchor, so the 256 contexts go in three rounds.
    begin_scenario("every context expires");
    start_book(scenario);
    expiry_upper_check = 1'b0;
    set_wheel(2, 256);
    for (int round = 0; round < 3; round++) begin
      for (int bucket = 22 * round; bucket < 22 * round + 22 && bucket < 64; bucket++) begin
        for (int way = 0; way < 4; way++) begin
          Datagram datagram = make_datagram(16, 2, EXPECT_EXPIRY, bucket, "every context");
          void'(datagram.fragments.pop_back());
          offer_fragment(datagram, 8);
        end
      end
      settle(scenario, 20000);
    end
    repeat (1000) @(posedge core_clk);
    counters_clean();
    counter_known[CNT_CLOSED] = 1'b0;
    check_counters("expiry", "generated traffic");
  endtask


  task automatic offer_single(string label);
    Datagram datagram = make_datagram($urandom_range(1, 96), 1, EXPECT_DATAGRAM,
                                      $urandom_range(0, 63), label);
    offer_fragment(datagram, 0);
  endtask

  // Background ring reads
  bit poll_stop = 1'b0;

  task automatic ring_poll();
    while (!poll_stop && !finished) begin
      ring_read_check(10'($urandom_range(0, 5)));
      repeat ($urandom_range(0, 4)) @(posedge ring_clk);
    end
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_mid_traffic(string label, int traffic_cycles, bit hold = 1'b0);
    begin_scenario(label);
    start_book(label);
    stream_stop = 1'b0;
    egress_hold = hold;
    fork
      stream(1000, 12, 8, 400, 5, 0, 1, label);
      begin
        repeat (traffic_cycles) @(posedge core_clk);
        stream_stop = 1'b1;
        @(posedge core_clk);
        core_reset_assert();
        core_reset_release(CORE_RESET_CYCLES);
        egress_hold = 1'b0;
        offer_single("first cycle after core reset");
        @(posedge ring_clk);
        #(ring_period_ns / 2.0);
        ring_read_check(REG_TIMEOUT);
      end
    join
    stream_stop = 1'b0;
    wait_core_ready();
    stream(30, 8, 8, 200, 4, 0, 1, "after core reset");
    settle(label, 20000);
    counters_clean();
    check_counters(label, "generated traffic");
  endtask

  task automatic run_reset_core();
    ready_mode = "high";
    run_cut_case("reset_core", 1'b0);
    ready_mode = "random";
    ready_percent = 70;
    ring_filler_percent = 20;
    poll_stop = 1'b0;
    fork
      ring_poll();
      begin
        core_reset_mid_traffic("reset_core: mid-traffic, early", $urandom_range(100, 300));
        core_reset_mid_traffic("reset_core: mid-traffic, busy", $urandom_range(800, 1500));
        core_reset_mid_traffic("reset_core: mid-traffic, egress held", $urandom_range(800, 1200),
                               1'b1);
        poll_stop = 1'b1;
      end
    join

    // Core reset across a ring transfer
    for (int offset = 0; offset < 60; offset += 3) begin
      int id;
      int status;
      logic [31:0] reply;
      begin_scenario($sformatf("reset_core: core reset %0d core cycles into a ring transfer", offset));
      start_book(scenario);
      if (offset % 2 == 0) begin
        ring_send(FLIT_READ, REG_POLICY, $urandom, id);
      end else begin
        ring_send(FLIT_WRITE, REG_POLICY, $urandom, id);
      end
      while (!ring_sent_edge.exists(id)) begin
        @(posedge core_clk);
      end
      repeat (offset) @(posedge core_clk);
      core_reset_assert();
      core_reset_release(CORE_RESET_CYCLES);
      offer_single("first cycle after core reset");
      ring_wait(id, status, reply);
      if (status == RING_TIMEOUT || status == RING_WAITING) begin
        error("finding 8: request cut by a core reset never answered");
      end
      ring_read_check(REG_POLICY);
      settle(scenario, 2000);
    end
    counters_clean();
    check_counters("reset_core", "generated traffic");
  endtask

  // A write cut by a ring reset may or may not have taken effect.
  task automatic ring_reset_into_transfer(int offset, bit with_core);
    int id;
    int status;
    logic [31:0] reply;
    logic [31:0] value = 32'($urandom_range(2, 63));
    ring_send(FLIT_WRITE, REG_TIMEOUT, value, id);
    while (!ring_sent_edge.exists(id)) begin
      @(posedge ring_clk);
    end
    repeat (offset) @(posedge ring_clk);
    if (with_core) begin
      fork
        begin
          core_reset_assert();
          core_reset_release(CORE_RESET_CYCLES);
          offer_single("first cycle after both resets");
        end
        begin
          ring_reset_assert();
          ring_reset_release(RING_RESET_CYCLES);
        end
      join
    end else begin
      ring_reset_assert();
      ring_reset_release(RING_RESET_CYCLES);
    end
    ring_wait(id, status, reply);
    if (status == RING_WAITING || status == RING_TIMEOUT) begin
      error("ring reset: request neither answered nor forgotten");
    end
    if (status != RING_RESPONSE && !with_core) begin
      shadow_unsure(REG_TIMEOUT, value);
    end
    if (status == RING_RESPONSE && !with_core) begin
      shadow_write(REG_TIMEOUT, value, ring_sent_edge[id]);
    end
    // The read reaches ring_in at the second edge after release, so the node samples it at
    // the third, which is the first that it handles.
    while (ring_high_edges < 1) begin
      @(posedge ring_clk);
    end
    #(ring_period_ns / 2.0);
    ring_read_check(REG_TIMEOUT);
  endtask

  task automatic run_reset_ring();
    ready_mode = "high";
    fork
      run_file_case("reset_ring");
      begin
        begin_scenario("reset_ring: ring reset in mid-traffic");
        ring_filler_percent = 40;
        for (int i = 0; i < 3; i++) begin
          repeat ($urandom_range(5, 40)) @(posedge ring_clk);
          ring_reset();
          while (ring_high_edges < 1) begin
            @(posedge ring_clk);
          end
          #(ring_period_ns / 2.0);
          ring_read_check(REG_SIGMASK_LO);
        end
        begin_scenario("reset_ring: ring reset in each cycle of a ring transfer");
        for (int offset = 0; offset < 12; offset++) begin
          ring_filler_percent = (offset % 3) * 20;
          ring_reset_into_transfer(offset, 1'b0);
        end
        ring_filler_percent = 0;
      end
    join

    begin_scenario("reset_ring: generated traffic under ring resets");
    ready_mode = "random";
    ready_percent = 80;
    core_reset();
    wait_core_ready();
    start_book(scenario);
    fork
      stream(150, 12, 8, 300, 4, 0, 2, scenario);
      begin
        ring_filler_percent = 30;
        for (int offset = 0; offset < 12; offset += 2) begin
          ring_reset_into_transfer(offset, 1'b0);
          repeat ($urandom_range(0, 10)) @(posedge ring_clk);
        end
        ring_filler_percent = 0;
      end
    join
    settle(scenario, 40000);
    counters_clean();
    check_counters("reset_ring", "generated traffic");
  endtask

  task automatic run_reset_both();
    ready_mode = "high";
    run_cut_case("reset_both", 1'b1);
    ready_mode = "random";
    ready_percent = 80;

    begin_scenario("reset_both: both resets in mid-traffic");
    start_book(scenario);
    stream_stop = 1'b0;
    ring_filler_percent = 30;
    poll_stop = 1'b0;
    fork
      ring_poll();
      stream(1000, 12, 8, 300, 4, 0, 1, scenario);
      begin
        repeat ($urandom_range(500, 1500)) @(posedge core_clk);
        stream_stop = 1'b1;
        poll_stop = 1'b1;
        fork
          begin
            core_reset_assert();
            core_reset_release(CORE_RESET_CYCLES);
            offer_single("first cycle after both resets");
          end
          begin
            ring_reset_assert();
            ring_reset_release(RING_RESET_CYCLES);
            while (ring_high_edges < 1) begin
              @(posedge ring_clk);
            end
            #(ring_period_ns / 2.0);
            ring_read_check(REG_TICK);
          end
        join
      end
    join
    stream_stop = 1'b0;
    wait_core_ready();
    settle(scenario, 20000);

    begin_scenario("reset_both: both resets in each cycle of a ring transfer");
    for (int offset = 0; offset < 12; offset++) begin
      start_book(scenario);
      ring_filler_percent = (offset % 2) * 30;
      ring_reset_into_transfer(offset, 1'b1);
      wait_core_ready();
      settle(scenario, 4000);
    end

    begin_scenario("reset_both: core reset alone after both");
    core_reset_mid_traffic(scenario, $urandom_range(300, 900));

    begin_scenario("reset_both: ring reset alone");
    ring_reset_into_transfer(3, 1'b0);
    ring_filler_percent = 0;
    counters_clean();
    check_counters("reset_both", "generated traffic");
  endtask

  // Review findings without vectors
  task automatic run_review_generated();
    Datagram group[$];
    Datagram extra;
    int expected_no_context;
    int expected_collision;

    ready_mode = "high";
    begin_scenario("finding 1: back-to-back fragments of new datagrams");
    start_book(scenario);
    for (int i = 0; i < 40; i++) begin
      Datagram datagram = make_datagram($urandom_range(24, 256), $urandom_range(2, 4),
                                        EXPECT_DATAGRAM, $urandom_range(0, 63), "back to back");
      send_whole(datagram, 0);
      wait_queue_room(4);
    end
    settle(scenario, 10000);
    counters_clean();
    check_counters(scenario, "generated traffic");

    begin_scenario("finding 2: new keys in one bucket back to back");
    start_book(scenario);
    for (int round = 0; round < 10; round++) begin
      int bucket = $urandom_range(0, 63);
      int order[12] = '{0, 1, 0, 2, 3, 1, 0, 2, 3, 1, 2, 3};
      group.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_datagram($urandom_range(17, 120), 3, EXPECT_DATAGRAM, bucket,
                                      "one bucket"));
      end
      foreach (order[i]) begin
        offer_fragment(group[order[i]], 0);
      end
      settle(scenario, 4000);
    end

    begin_scenario("review: fifth key in a full bucket");
    expected_no_context = 0;
    group.delete();
    for (int i = 0; i < 4; i++) begin
      Datagram datagram = make_datagram(64, 2, EXPECT_DATAGRAM, 21, "four ways");
      offer_fragment(datagram, 0);
      group.push_back(datagram);
    end
    extra = make_datagram(48, 3, EXPECT_NOTHING, 21, "fifth key");
    expected_no_context = 3;
    send_whole(extra, 0);
    repeat (100) @(posedge core_clk);
    foreach (group[i]) begin
      send_whole(group[i], 0);
    end
    settle(scenario, 4000);
    counters_clean();
    counter_expect[CNT_NO_CONTEXT] = 32'(expected_no_context);
    check_counters("finding 2", "generated traffic");

    begin_scenario("finding 10: collision path with a narrowed signature mask");
    start_book(scenario);
    repeat (50) @(posedge core_clk);
    ring_write(REG_SIGMASK_LO, 32'h0);
    ring_write(REG_SIGMASK_HI, 32'h0);
    group.delete();
    group.push_back(make_datagram(64, 2, EXPECT_DATAGRAM, 9, "mask owner"));
    offer_fragment(group[0], 0);
    extra = make_datagram(64, 2, EXPECT_NOTHING, 9, "masked collision");
    send_whole(extra, 0);
    expected_collision = 2;
    repeat (100) @(posedge core_clk);
    send_whole(group[0], 0);
    settle(scenario, 4000);
    repeat (50) @(posedge core_clk);
    ring_write(REG_SIGMASK_LO, 32'hffff_ffff);
    ring_write(REG_SIGMASK_HI, 32'hffff_ffff);
    ring_read_check(REG_SIGMASK_LO);
    repeat (50) @(posedge core_clk);
    group.delete();
    for (int i = 0; i < 4; i++) begin
      group.push_back(make_datagram(64, 2, EXPECT_DATAGRAM, 9, "mask restored"));
      offer_fragment(group[i], 0);
    end
    foreach (group[i]) begin
      send_whole(group[i], 0);
    end
    settle(scenario, 4000);
    counters_clean();
    counter_expect[CNT_NO_CONTEXT] = 32'(expected_no_context);
    counter_expect[CNT_COLLISION] = 32'(expected_collision);
    check_counters("finding 10", "generated traffic");

    // Every key bit reaches the signature. Two IPv4 keys in one bucket differ in key bit k and
    // in one identification bit of the same bucket lane, and the mask keeps only the signature
    // bit that k lands on, so the two must open two contexts. A key bit lost or stuck on its way
    // into the signature makes them collide.
    begin_scenario("signature bits one at a time");
    start_book(scenario);
    for (int key_bit = 0; key_bit < 300; key_bit++) begin
      Datagram owner;
      Datagram other;
      logic [299:0] key;
      logic [299:0] twin;
      int signature_bit = (key_bit % 64 + 13 * (key_bit / 64)) % 64;
      int partner = -1;
      logic [63:0] mask;
      if (key_bit == 296) continue;
      for (int candidate = 8; candidate < 40; candidate++) begin
        if (candidate != key_bit && candidate % 6 == key_bit % 6 && partner < 0
            && (candidate % 64 + 13 * (candidate / 64)) % 64 != signature_bit) begin
          partner = candidate;
        end
      end
      mask = 64'd1 << signature_bit;
      repeat (20) @(posedge core_clk);
      ring_write(REG_SIGMASK_LO, mask[31:0]);
      ring_write(REG_SIGMASK_HI, mask[63:32]);
      owner = make_datagram(64, 2, EXPECT_DATAGRAM, 9, "key bit owner");
      key = key_vector(owner.port, 1'b0, owner.src, owner.dst, owner.ident, owner.proto);
      rekey(owner, key);
      twin = key;
      twin[key_bit] = ~twin[key_bit];
      twin[partner] = ~twin[partner];
      other = make_datagram(64, 2, EXPECT_DATAGRAM, 9, "key bit twin");
      rekey(other, twin);
      offer_fragment(owner, 0);
      send_whole(other, 0);
      send_whole(owner, 0);
      settle(scenario, 4000);
    end
    repeat (20) @(posedge core_clk);
    ring_write(REG_SIGMASK_LO, 32'hffff_ffff);
    ring_write(REG_SIGMASK_HI, 32'hffff_ffff);
    ring_read_check(REG_SIGMASK_HI);
    counters_clean();
    counter_expect[CNT_NO_CONTEXT] = 32'(expected_no_context);
    counter_expect[CNT_COLLISION] = 32'(expected_collision);
    check_counters("signature bits", "generated traffic");

    begin_scenario("finding 16: IPv6 fragments with different Next Header");
    start_book(scenario);
    for (int i = 0; i < 30; i++) begin
      Datagram datagram;
      do begin
        datagram = make_datagram($urandom_range(24, 300), $urandom_range(2, 6), EXPECT_DATAGRAM,
                                 $urandom_range(0, 63), "Next Header");
        if (!datagram.ipv6) begin
          book.delete(datagram.ident);
        end
      end while (!datagram.ipv6);
      send_whole(datagram, $urandom_range(0, 2));
      wait_queue_room(4);
    end
    settle(scenario, 10000);
    counters_clean();
    counter_expect[CNT_NO_CONTEXT] = 32'(expected_no_context);
    counter_expect[CNT_COLLISION] = 32'(expected_collision);
    check_counters("finding 16", "generated traffic");
    clear_counters("review: counter clearing");
  endtask

  // Each 64-byte fragment starts halfway through an odd 16-byte word.
  task automatic run_bank_conflict_generated();
    Datagram open[$];
    int made = 0;
    begin_scenario("finding 13: drain bank conflicts");
    start_book(scenario);
    ready_mode = "high";
    drop_forbidden = 1'b1;
    while ((made < 100 || open.size() > 0) && !finished) begin
      while (made < 100 && open.size() < 16) begin
        Datagram datagram = make_datagram(56 + 7 * 64, 1, EXPECT_DATAGRAM, pick_bucket(),
                                          "bank conflict");
        datagram.fragments.delete();
        for (int i = 0; i < 8; i++) begin
          descriptor_t desc;
          desc.gap = 0;
          desc.port = datagram.port;
          desc.ipv6 = datagram.ipv6;
          desc.src = datagram.src;
          desc.dst = datagram.dst;
          desc.ident = datagram.ident;
          desc.proto = datagram.proto;
          desc.offset = (i == 0) ? 13'd0 : 13'(7 + 8 * (i - 1));
          desc.more = (i < 7);
          desc.length = (i == 0) ? 16'd56 : 16'd64;
          desc.arrival = '0;
          datagram.fragments.push_back(desc);
        end
        datagram.fragments.shuffle();
        datagram.pieces = 8;
        made++;
        open.push_back(datagram);
      end
      begin
        int pick = $urandom_range(0, open.size() - 1);
        offer_fragment(open[pick], 0);
        if (open[pick].fragments.size() == 0) begin
          open.delete(pick);
        end
      end
      wait_queue_room(3);
    end
    settle(scenario, 40000);
    drop_forbidden = 1'b0;
    counters_clean();
    check_counters(scenario, "generated traffic");
  endtask

  //--------------------------------------------------------------------------
  // Main sequence
  //--------------------------------------------------------------------------

  // Both resets start low and are released at their minimum lengths, from whatever state
  // the flops and memories came up in.
  task automatic power_up();
    shadow_reset();
    fork
      core_reset_release(CORE_RESET_CYCLES);
      ring_reset_release(RING_RESET_CYCLES);
    join
    forget_core_state();
    core_resets = 0;
    wait_core_ready();
    wait_ring_ready();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (cycle_limit == 0) begin
      cycle_limit = 64'd400000;
    end
    note($sformatf("test %s, core_clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name,
                   core_period_ns, ring_period_ns, ring_phase_ns));

    power_up();

    case (test_name)
      "workload": begin
        ready_mode = "high";
        run_workload();
      end
      "ring": begin
        run_ring();
      end
      "backpressure": begin
        run_backpressure();
      end
      "expiry": begin
        run_expiry();
      end
      "reset_core": begin
        run_reset_core();
      end
      "reset_ring": begin
        run_reset_ring();
      end
      "reset_both": begin
        run_reset_both();
      end
      "review": begin
        if (ready_mode == "") ready_mode = "high";
        run_case_list(case_list == "" ? "review" : case_list);
        core_reset();
        wait_core_ready();
        run_review_generated();
      end
      "bank_conflict": begin
        if (ready_mode == "") ready_mode = "high";
        drop_forbidden = 1'b1;
        run_case_list(case_list == "" ? "bank_conflict" : case_list);
        drop_forbidden = 1'b0;
        core_reset();
        wait_core_ready();
        run_bank_conflict_generated();
      end
      "order", "overlap", "errors": begin
        if (ready_mode == "") ready_mode = "high";
        run_case_list(case_list == "" ? test_name : case_list);
        clear_counters(test_name);
      end
      default: begin
        error($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
