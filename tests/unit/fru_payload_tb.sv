// Unit testbench of the payload buffer and the drain, with a behavioural context unit and timer.

module fru_payload_tb;
  import fru_pkg::*;

  localparam int MAX_DATAGRAMS = 4096;
  localparam int MAX_HOLES = 16;
  localparam int STALL_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  // dut
  logic pay_valid = 1'b0;
  logic [255:0] pay_data = '0;
  logic pay_last = 1'b0;
  logic pay_ready;
  logic job_push = 1'b0;
  job_t job;
  logic job_credit;
  logic [PAGE_BITS:0] pages_avail;
  logic [PAGE_BITS-1:0] anchor_page;
  logic resv_valid = 1'b0;
  logic [PAGE_BITS:0] resv_pages = '0;
  logic resv_anchor = 1'b0;
  logic release_done;
  logic [CTX_BITS-1:0] release_ctx;
  logic wheel_clear;
  logic [CTX_BITS-1:0] wheel_clear_ctx;
  logic [SLOT_BITS-1:0] wheel_clear_slot;
  logic wheel_clear_ready = 1'b0;
  logic meta_push = 1'b0;
  meta_t meta;
  logic meta_credit;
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
  logic event_egress_beat;
  logic event_framing;

  logic record_push;
  logic [CTX_BITS-1:0] record_ctx;
  logic [PAGE_BITS-1:0] record_anchor;
  logic [SLOT_BITS-1:0] record_slot;
  logic [2:0] record_reason;
  logic [15:0] record_total;
  logic [1:0] record_rotation;
  logic record_credit;
  logic release_request;
  logic [CTX_BITS-1:0] release_request_ctx;
  logic [PAGE_BITS-1:0] release_request_anchor;
  logic [SLOT_BITS-1:0] release_request_slot;
  logic release_request_ready;
  logic lookup_valid;
  logic [CTX_BITS-1:0] lookup_ctx;
  logic [PAGE_INDEX_BITS-1:0] lookup_index;
  logic [PAGE_BITS-1:0] lookup_page;
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] bank_read;
  logic [BANKS*8-1:0] bank_read_addr;
  logic [BANKS*128-1:0] bank_rdata;

  fru_buffer u_buffer (.test_en(1'b0), .*);
  fru_drain u_drain (.test_en(1'b0), .*);

  function automatic int below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // reference data
  function automatic logic [7:0] fragment_byte(int datagram, int version, int position);
    return 8'((datagram * 37) ^ (version * 101) ^ (position * 13) ^ ((position >> 8) * 7));
  endfunction

  typedef struct {
    int kind;
    int datagram;
    int offset;
    int length;
    bit more;
    int version;
  } op_t;

  localparam int OP_FRAGMENT = 0;
  localparam int OP_EXPIRE = 1;
  localparam int OP_STRAY = 2;

  typedef struct {
    logic [255:0] data;
    int bytes;
    bit first;
    bit last;
    int empty;
    bit drop;
    int reason;
    int datagram;
    int length;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    bit last;
  } pay_t;

  typedef struct {
    int ctx;
    int slot;
  } release_t;

  localparam int DG_NONE = 0;
  localparam int DG_OPEN = 1;
  localparam int DG_CLOSED = 2;
  localparam int DG_DEAD = 3;

  op_t ops [$];
  pay_t pay_queue [$];
  beat_t expected [$];
  release_t releases [$];

  int dg_state [MAX_DATAGRAMS];
  int dg_ctx [MAX_DATAGRAMS];
  int dg_anchor [MAX_DATAGRAMS];
  bit dg_policy [MAX_DATAGRAMS];
  int dg_slot [MAX_DATAGRAMS];
  int dg_hole_first [MAX_DATAGRAMS][MAX_HOLES];
  int dg_hole_last [MAX_DATAGRAMS][MAX_HOLES];
  int dg_holes [MAX_DATAGRAMS];
  bit dg_total_known [MAX_DATAGRAMS];
  int dg_total [MAX_DATAGRAMS];
  int dg_received [MAX_DATAGRAMS];
  logic [7:0] reference [256][16384];
  bit ctx_busy [256];

  int errors = 0;
  int job_credits = JOB_DEPTH;
  int meta_credits = META_DEPTH;
  int op_gap = 0;
  bit staged = 1'b0;
  job_t staged_job;
  bit staged_meta = 1'b0;
  meta_t staged_meta_value;
  pay_t staged_beats [$];
  int cycle = 0;
  int staged_datagram = 0;
  int last_resv_cycle = -10;
  int last_resv_pages = 0;
  int last_progress = 0;
  int wheel_delay = 0;
  int ready_mode = 0;
  int pay_gap_percent = 0;
  int beats_in = 0;
  int beats_out = 0;
  int drops_seen = 0;
  int overflow_drops = 0;
  int allocation_failures = 0;
  int framing_events = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int window_beats = 0;
  bit policy_last_wins = 1'b0;
  int next_datagram = 0;
  bit framing_test = 1'b0;

  function automatic meta_t meta_of(int datagram, int reason, int length);
    meta_t m;
    m.reason = 3'(reason);
    m.port = 3'(datagram % 8);
    m.ipv6 = datagram[0];
    m.src = {32'(datagram), 96'h1111_2222_3333_4444_5555_6666};
    m.dst = {96'h7777_8888_9999_aaaa_bbbb_cccc, 32'(datagram * 3)};
    m.ident = 32'(datagram);
    m.proto = 8'(datagram * 5);
    m.length = 16'(length);
    m.arrival = 32'(datagram * 11 + 5);
    return m;
  endfunction

  function automatic int allocate_ctx();
    for (int c = 0; c < 256; c++) begin
      if (!ctx_busy[c]) begin
        ctx_busy[c] = 1'b1;
        return c;
      end
    end
    return -1;
  endfunction

  function automatic bit in_hole(int datagram, int unit);
    for (int h = 0; h < dg_holes[datagram]; h++) begin
      if (dg_hole_first[datagram][h] <= unit && unit <= dg_hole_last[datagram][h]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // expected beats of a record
  task automatic expect_record(int datagram, int reason);
    beat_t beat;
    if (reason != 0) begin
      beat.data = '0;
      beat.bytes = 32;
      beat.first = 1'b1;
      beat.last = 1'b1;
      beat.empty = 0;
      beat.drop = 1'b1;
      beat.reason = reason;
      beat.datagram = datagram;
      beat.length = dg_received[datagram];
      expected.push_back(beat);
    end else begin
      int total = dg_total[datagram];
      int rows = (total + 31) / 32;
      for (int r = 0; r < rows; r++) begin
        for (int i = 0; i < 32; i++) beat.data[8*i +: 8] = reference[dg_ctx[datagram]][32*r + i];
        beat.first = r == 0;
        beat.last = r == rows - 1;
        beat.empty = beat.last ? 32 * rows - total : 0;
        beat.bytes = 32 - beat.empty;
        beat.drop = 1'b0;
        beat.reason = 0;
        beat.datagram = datagram;
        beat.length = total;
        expected.push_back(beat);
      end
    end
    releases.push_back('{ctx: dg_ctx[datagram], slot: dg_slot[datagram]});
  endtask

  // context unit model
  // Decides one operation at D5: returns 1 when a job (and perhaps metadata) is staged.
  task automatic decide(op_t op, output bit staged_now);
    job_t j;
    int d;
    int a;
    int b;
    int e;
    bit final_fragment;
    bit new_context;
    bit write;
    bit record;
    int reason;
    int need;
    int new_first [MAX_HOLES + 2];
    int new_last [MAX_HOLES + 2];
    int new_count;
    bit duplicate;
    int available;

    staged_now = 1'b0;
    j = '0;
    for (int h = 0; h < HOLES; h++) begin
      j.holes[h].first = 16'hffff;
      j.holes[h].last = 16'h0000;
    end
    d = op.datagram;
    staged_meta = 1'b0;
    staged_beats.delete();

    if (op.kind == OP_EXPIRE) begin
      if (dg_state[d] != DG_OPEN) return;
      j.has_record = 1'b1;
      j.reason = REASON_EXPIRED;
      j.ctx = 8'(dg_ctx[d]);
      j.anchor = 7'(dg_anchor[d]);
      j.slot = 6'(dg_slot[d]);
      j.total = 16'(dg_received[d]);
      dg_state[d] = DG_CLOSED;
      staged_meta = 1'b1;
      staged_meta_value = meta_of(d, int'(REASON_EXPIRED), dg_received[d]);
      expect_record(d, int'(REASON_EXPIRED));
      staged_job = j;
      staged_now = 1'b1;
      return;
    end

    // payload beats
    for (int k = 0; k < (op.length + 31) / 32; k++) begin
      pay_t beat;
      for (int i = 0; i < 32; i++) begin
        int position = 32 * k + i;
        beat.data[8*i +: 8] = position < op.length ? fragment_byte(d, op.version, op.offset * 8 + position) : 8'hee;
      end
      beat.last = k == (op.length + 31) / 32 - 1;
      if (framing_test && op.length == 96 && k >= 1) beat.last = k == 1;
      staged_beats.push_back(beat);
    end

    j.has_payload = 1'b1;
    j.offset = 13'(op.offset);
    j.length = 16'(op.length);
    staged_now = 1'b1;

    if (op.kind == OP_STRAY) begin
      j.ctx = 8'($urandom);
      j.anchor = 7'($urandom);
      staged_job = j;
      return;
    end

    new_context = dg_state[d] == DG_NONE;
    if (new_context) begin
      int c = allocate_ctx();
      if (c < 0) begin
        dg_state[d] = DG_DEAD;
        staged_job = j;
        return;
      end
      dg_ctx[d] = c;
      dg_holes[d] = 1;
      dg_hole_first[d][0] = 0;
      dg_hole_last[d][0] = int'(UNIT_OPEN);
      dg_total_known[d] = 1'b0;
      dg_received[d] = 0;
      dg_policy[d] = policy_last_wins;
      dg_slot[d] = below(64);
    end else if (dg_state[d] != DG_OPEN) begin
      staged_job = j;
      return;
    end

    a = op.offset;
    b = op.offset + (op.length + 7) / 8 - 1;
    e = op.offset * 8 + op.length;
    final_fragment = !op.more;

    // conflicts with the total length
    if (!new_context) begin
      bit conflict = 1'b0;
      if (dg_total_known[d] && e > dg_total[d]) conflict = 1'b1;
      if (dg_total_known[d] && final_fragment && e != dg_total[d]) conflict = 1'b1;
      if (!dg_total_known[d] && final_fragment) begin
        for (int h = 0; h < dg_holes[d]; h++) begin
          if (dg_hole_last[d][h] == int'(UNIT_OPEN) && b + 1 < dg_hole_first[d][h]) conflict = 1'b1;
        end
      end
      if (conflict) begin
        staged_job = j;
        return;
      end
    end

    // trim
    new_count = 0;
    duplicate = 1'b1;
    for (int h = 0; h < dg_holes[d]; h++) begin
      int f = dg_hole_first[d][h];
      int l = dg_hole_last[d][h];
      if (b < f || a > l) begin
        new_first[new_count] = f;
        new_last[new_count] = l;
        new_count++;
      end else begin
        duplicate = 1'b0;
        if (f < a) begin
          new_first[new_count] = f;
          new_last[new_count] = a - 1;
          new_count++;
        end
        if (l > b) begin
          new_first[new_count] = b + 1;
          new_last[new_count] = l;
          new_count++;
        end
      end
    end
    if (final_fragment) begin
      int kept = 0;
      for (int h = 0; h < new_count; h++) begin
        if (new_first[h] <= b) begin
          new_first[kept] = new_first[h];
          new_last[kept] = new_last[h] > b ? b : new_last[h];
          kept++;
        end
      end
      new_count = kept;
    end

    j.ctx = 8'(dg_ctx[d]);
    j.keep_all = dg_policy[d];
    j.slot = 6'(dg_slot[d]);
    for (int h = 0; h < dg_holes[d]; h++) begin
      j.holes[h].first = 16'(dg_hole_first[d][h]);
      j.holes[h].last = 16'(dg_hole_last[d][h]);
    end

    if (new_count > HOLES) begin
      j.anchor = 7'(dg_anchor[d]);
      j.has_record = 1'b1;
      j.reason = REASON_HOLE_OVERFLOW;
      j.total = 16'(dg_received[d]);
      dg_state[d] = DG_CLOSED;
      staged_meta = 1'b1;
      staged_meta_value = meta_of(d, int'(REASON_HOLE_OVERFLOW), dg_received[d]);
      expect_record(d, int'(REASON_HOLE_OVERFLOW));
      staged_job = j;
      return;
    end

    write = !(duplicate && !dg_policy[d]);
    need = write ? ((e - 1) / 256 - (op.offset * 8) / 256 + 1 + (new_context ? 1 : 0)) : (new_context ? 1 : 0);
    // The context unit compares in the cycle that it reserves. This model decides a cycle
    // earlier, so it takes off a reservation that pages_avail does not show yet.
    available = int'(pages_avail);
    if (cycle - last_resv_cycle <= 2) available -= last_resv_pages;
    if (need > available) begin
      if (new_context) begin
        allocation_failures++;
        ctx_busy[dg_ctx[d]] = 1'b0;
        dg_state[d] = DG_DEAD;
        staged_job = j;
        return;
      end
      overflow_drops++;
      j.anchor = 7'(dg_anchor[d]);
      j.has_record = 1'b1;
      j.reason = REASON_BUFFER_OVERFLOW;
      j.total = 16'(dg_received[d]);
      dg_state[d] = DG_CLOSED;
      staged_meta = 1'b1;
      staged_meta_value = meta_of(d, int'(REASON_BUFFER_OVERFLOW), dg_received[d]);
      expect_record(d, int'(REASON_BUFFER_OVERFLOW));
      staged_job = j;
      return;
    end

    if (need > 0) begin
      last_resv_cycle = cycle;
      last_resv_pages = need;
      resv_valid <= 1'b1;
      resv_pages <= 8'(need);
      resv_anchor <= new_context;
    end
    if (new_context) begin
      staged_datagram = d;
      dg_state[d] = DG_OPEN;
      for (int i = 0; i < 16384; i++) reference[dg_ctx[d]][i] = 8'h00;
    end
    j.anchor = 7'(dg_anchor[d]);
    j.write = write;
    j.reserved = 8'(need);

    // reference data and received bytes
    for (int u = a; u <= b; u++) begin
      if (in_hole(d, u)) dg_received[d] += (e - 8 * u) < 8 ? e - 8 * u : 8;
      if (write && (dg_policy[d] || in_hole(d, u))) begin
        for (int t = 0; t < 8; t++) begin
          int position = 8 * u + t - op.offset * 8;
          reference[dg_ctx[d]][8 * u + t] = position < op.length ? fragment_byte(d, op.version, 8 * u + t) : 8'hee;
        end
      end
    end
    if (dg_received[d] > 65535) dg_received[d] = 65535;

    dg_holes[d] = new_count;
    for (int h = 0; h < new_count; h++) begin
      dg_hole_first[d][h] = new_first[h];
      dg_hole_last[d][h] = new_last[h];
    end
    if (final_fragment && !dg_total_known[d]) begin
      dg_total_known[d] = 1'b1;
      dg_total[d] = e;
    end

    record = dg_total_known[d] && new_count == 0;
    if (record) begin
      j.has_record = 1'b1;
      j.reason = REASON_NONE;
      j.total = 16'(dg_total[d]);
      dg_state[d] = DG_CLOSED;
      staged_meta = 1'b1;
      staged_meta_value = meta_of(d, int'(REASON_NONE), dg_total[d]);
      expect_record(d, int'(REASON_NONE));
    end
    staged_job = j;
  endtask

  // cycle model
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (job_credit) job_credits++;
      if (meta_credit) meta_credits++;
      if (event_framing) framing_events++;

      if (pay_valid && pay_ready) begin
        void'(pay_queue.pop_front());
        beats_in++;
        window_beats++;
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        last_progress = cycle;
      end

      // egress check
      if (out_valid && out_ready) begin
        beat_t want;
        last_progress = cycle;
        beats_out++;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: egress beat with none expected", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (out_drop) drops_seen++;
          if (out_first !== want.first || out_last !== want.last || out_drop !== want.drop
              || int'(out_meta_reason) != want.reason || (want.last && int'(out_empty) != want.empty)
              || (!want.last && out_empty != 0) || int'(out_meta_ident) != want.datagram
              || int'(out_meta_length) != want.length || out_meta_src[127:96] != 32'(want.datagram)
              || int'(out_meta_time) != want.datagram * 11 + 5) begin
            $display("ERROR cycle %0d: datagram %0d beat flags first %0d/%0d last %0d/%0d drop %0d/%0d reason %0d/%0d empty %0d/%0d ident %0d length %0d/%0d",
                     cycle, want.datagram, out_first, want.first, out_last, want.last, out_drop, want.drop,
                     out_meta_reason, want.reason, out_empty, want.empty, out_meta_ident, out_meta_length, want.length);
            errors++;
          end
          for (int i = 0; i < want.bytes; i++) begin
            if (out_data[8*i +: 8] !== want.data[8*i +: 8]) begin
              $display("ERROR cycle %0d: datagram %0d byte %0d is %h, expected %h", cycle, want.datagram, i,
                       out_data[8*i +: 8], want.data[8*i +: 8]);
              errors++;
              break;
            end
          end
        end
      end

      if ((bank_read & ~bank_free) != '0) begin
        $display("ERROR cycle %0d: drain read on busy banks %b", cycle, bank_read & ~bank_free);
        errors++;
      end

      // timer
      if (wheel_clear && wheel_clear_ready) begin
        if (releases.size() == 0 || int'(wheel_clear_ctx) != releases[0].ctx || int'(wheel_clear_slot) != releases[0].slot) begin
          $display("ERROR cycle %0d: wheel clear for context %0d slot %0d not expected", cycle, wheel_clear_ctx, wheel_clear_slot);
          errors++;
        end
      end
      if (wheel_delay > 0) wheel_delay--;
      wheel_clear_ready <= wheel_clear && !wheel_clear_ready && wheel_delay == 0;
      if (wheel_clear && !wheel_clear_ready && wheel_delay == 0) wheel_delay = below(4);

      if (release_done) begin
        if (releases.size() == 0 || int'(release_ctx) != releases[0].ctx) begin
          $display("ERROR cycle %0d: release of context %0d not expected", cycle, release_ctx);
          errors++;
        end else begin
          ctx_busy[releases[0].ctx] = 1'b0;
          void'(releases.pop_front());
        end
      end

      // The anchor is the free-list head in the cycle that the reservation is seen.
      if (resv_valid && resv_anchor) begin
        dg_anchor[staged_datagram] = int'(anchor_page);
        staged_job.anchor = anchor_page;
      end

      // D6 push
      job_push <= 1'b0;
      meta_push <= 1'b0;
      resv_valid <= 1'b0;
      resv_anchor <= 1'b0;
      if (staged) begin
        job_push <= 1'b1;
        job <= staged_job;
        if (staged_meta) begin
          meta_push <= 1'b1;
          meta <= staged_meta_value;
        end
        foreach (staged_beats[k]) pay_queue.push_back(staged_beats[k]);
        staged = 1'b0;
      end

      // D5 decision, at most every second cycle
      if (op_gap > 0) op_gap--;
      if (op_gap == 0 && ops.size() != 0 && job_credits > 0 && meta_credits > 0) begin
        bit now;
        op_t op;
        op = ops.pop_front();
        decide(op, now);
        op_gap = 2;
        if (now) begin
          staged = 1'b1;
          job_credits--;
          if (staged_meta) meta_credits--;
        end
      end

      // payload
      if (pay_queue.size() != 0 && (below(100)) >= pay_gap_percent) begin
        pay_valid <= 1'b1;
        pay_data <= pay_queue[0].data;
        pay_last <= pay_queue[0].last;
      end else begin
        pay_valid <= 1'b0;
      end

      case (ready_mode)
        0: out_ready <= 1'b1;
        1: out_ready <= 1'b0;
        default: out_ready <= (below(100)) < 60;
      endcase

      if (cycle - last_progress > STALL_LIMIT) begin
        $display("ERROR cycle %0d: no progress for %0d cycles (ops %0d, payload %0d, expected %0d)", cycle, STALL_LIMIT,
                 ops.size(), pay_queue.size(), expected.size());
        $finish;
      end
    end
  end

  // scenario helpers
  int order [$];

  // Fragments of one datagram: random lengths (multiples of 8 except the last) over total bytes.
  task automatic split(int datagram, int total, int min_length, int max_length, ref op_t list [$]);
    int offset = 0;
    while (offset < total) begin
      op_t op;
      int length = 8 * (min_length / 8 + below((max_length - min_length) / 8 + 1));
      op.kind = OP_FRAGMENT;
      op.datagram = datagram;
      op.offset = offset / 8;
      op.version = list.size();
      if (offset + length >= total) begin
        length = total - offset;
        op.more = 1'b0;
      end else begin
        op.more = 1'b1;
      end
      op.length = length;
      list.push_back(op);
      offset += length;
    end
  endtask

  // Interleave datagrams with up to open_limit in progress, fragments shuffled within each.
  task automatic interleave(ref op_t lists [$][$], input int open_limit, input bit shuffle);
    int open [$];
    int next = 0;
    while (next < lists.size() || open.size() != 0) begin
      int pick;
      while (open.size() < open_limit && next < lists.size()) begin
        if (shuffle) lists[next].shuffle();
        open.push_back(next);
        next++;
      end
      pick = below(open.size());
      ops.push_back(lists[open[pick]].pop_front());
      if (lists[open[pick]].size() == 0) open.delete(pick);
    end
  endtask

  task automatic settle(string name);
    int start = cycle;
    while (ops.size() != 0 || staged || pay_queue.size() != 0 || expected.size() != 0 || releases.size() != 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (int'(pages_avail) != PAGES || u_buffer.reserved != 0) begin
      $display("ERROR %s: pages_avail %0d, reserved %0d, free %0d, valid %0d after the phase", name, pages_avail, u_buffer.reserved,
               u_buffer.u_pages.free_count, $countones(u_buffer.u_pages.valid));
      errors++;
    end
    for (int c = 0; c < 256; c++) begin
      if (ctx_busy[c]) begin
        $display("ERROR %s: context %0d never released", name, c);
        errors++;
        break;
      end
    end
    $display("phase %s done at cycle %0d (%0d cycles), beats in %0d out %0d, drops %0d, errors %0d",
             name, cycle, cycle - start, beats_in, beats_out, drops_seen, errors);
  endtask

  task automatic close_all(int first, int last);
    for (int d = first; d < last; d++) begin
      ops.push_back('{kind: OP_EXPIRE, datagram: d, offset: 0, length: 0, more: 1'b0, version: 0});
    end
  endtask

  initial run();

  task automatic run();
    op_t lists [$][$];
    op_t list [$];
    int base;

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // aligned fragments in order, partial last beats
    base = next_datagram;
    for (int d = 0; d < 6; d++) begin
      int total = 48 + 80 * d + (d % 3) * 5;
      int offset = 0;
      list.delete();
      while (offset < total) begin
        int length = 16 * (1 + below(6));
        bit more = offset + length < total;
        if (!more) length = total - offset;
        list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: offset / 8, length: length, more: more, version: list.size()});
        offset += length;
      end
      lists.push_back(list);
    end
    next_datagram += 6;
    interleave(lists, 1, 1'b0);
    settle("aligned");

    // misaligned fragments in random order
    base = next_datagram;
    lists.delete();
    for (int d = 0; d < 24; d++) begin
      list.delete();
      split(base + d, 40 + below(900), 8, 72, list);
      lists.push_back(list);
    end
    next_datagram += 24;
    interleave(lists, 6, 1'b1);
    settle("misaligned");

    // first-wins and last-wins overlaps, with hole edges inside words
    for (int policy = 0; policy < 2; policy++) begin
      policy_last_wins = policy[0];
      base = next_datagram;
      lists.delete();
      for (int d = 0; d < 12; d++) begin
        int total = 200 + 8 * (below(60));
        list.delete();
        for (int k = 0; k < 10; k++) begin
          int first = below(total / 8 - 2);
          int units = 1 + below(12);
          if (first + units > total / 8 - 1) units = total / 8 - 1 - first;
          list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: first, length: 8 * units, more: 1'b1, version: k});
        end
        list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 0, length: 8 * (total / 8 - 1), more: 1'b1, version: 20});
        list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: total / 8 - 3, length: 8 * 3 + 5, more: 1'b0, version: 21});
        lists.push_back(list);
      end
      next_datagram += 12;
      interleave(lists, 4, 1'b0);
      settle(policy == 0 ? "first-wins" : "last-wins");
    end
    policy_last_wins = 1'b0;

    // discard jobs: strays, fragments of closed contexts, duplicates, hole overflow
    base = next_datagram;
    for (int d = 0; d < 8; d++) begin
      for (int k = 0; k < 10; k++) begin
        ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 1 + 2 * k, length: 8, more: 1'b1, version: k});
        ops.push_back('{kind: OP_STRAY, datagram: base + d, offset: below(2000), length: 1 + below(200), more: 1'b1, version: k});
      end
      ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 0, length: 64, more: 1'b0, version: 30});
    end
    for (int d = 8; d < 16; d++) begin
      ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 4, length: 64, more: 1'b1, version: 1});
      ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 4, length: 64, more: 1'b1, version: 2});
      ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 0, length: 32, more: 1'b1, version: 3});
      ops.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 12, length: 40, more: 1'b0, version: 4});
    end
    next_datagram += 16;
    settle("discard");

    // expiry drop records, then fragments of the expired contexts
    base = next_datagram;
    lists.delete();
    for (int d = 0; d < 10; d++) begin
      list.delete();
      split(base + d, 300 + 40 * d, 24, 64, list);
      void'(list.pop_back());
      lists.push_back(list);
    end
    next_datagram += 10;
    interleave(lists, 10, 1'b1);
    close_all(base, base + 10);
    ops.push_back('{kind: OP_FRAGMENT, datagram: base, offset: 0, length: 64, more: 1'b1, version: 50});
    settle("expiry");

    // the largest datagram, 16384 bytes over 64 pages
    base = next_datagram;
    lists.delete();
    list.delete();
    split(base, int'(MAX_DATAGRAM), 400, 1480, list);
    lists.push_back(list);
    next_datagram += 1;
    interleave(lists, 1, 1'b1);
    settle("largest");

    // egress held low while short datagrams complete, then released
    ready_mode = 1;
    base = next_datagram;
    lists.delete();
    for (int d = 0; d < 300; d++) begin
      list.delete();
      split(base + d, 64 + 8 * (below(120)), 40, 64, list);
      lists.push_back(list);
    end
    next_datagram += 300;
    interleave(lists, 16, 1'b1);
    repeat (6000) @(posedge clk);
    $display("egress held low for 6000 cycles: beats in %0d, out %0d, pages_avail %0d, overflow drops %0d, refused allocations %0d",
             beats_in, beats_out, pages_avail, overflow_drops, allocation_failures);
    ready_mode = 0;
    begin
      int start_cycle;
      int out_before;
      int queued;
      start_cycle = cycle;
      out_before = beats_out;
      queued = expected.size();
      while (beats_out - out_before < queued) @(posedge clk);
      $display("FIGURE backlog_beats %0d out in %0d cycles once out_ready rose", queued, cycle - start_cycle);
      if (cycle - start_cycle > queued + 8) begin
        $display("ERROR backpressure: idle egress cycles between queued records");
        errors++;
      end
    end
    for (int d = base; d < base + 300; d++) if (dg_state[d] == DG_OPEN) ops.push_back('{kind: OP_EXPIRE, datagram: d, offset: 0, length: 0, more: 1'b0, version: 0});
    settle("backpressure");

    // buffer filling with large datagrams and a random egress
    ready_mode = 2;
    pay_gap_percent = 10;
    base = next_datagram;
    lists.delete();
    for (int d = 0; d < 40; d++) begin
      list.delete();
      split(base + d, 4000 + below(8000), 400, 1400, list);
      lists.push_back(list);
    end
    next_datagram += 40;
    interleave(lists, 12, 1'b1);
    while (ops.size() != 0) @(posedge clk);
    for (int d = base; d < base + 40; d++) if (dg_state[d] == DG_OPEN) ops.push_back('{kind: OP_EXPIRE, datagram: d, offset: 0, length: 0, more: 1'b0, version: 0});
    settle("fill");
    $display("buffer full: %0d contexts dropped for lack of pages, %0d new contexts refused", overflow_drops, allocation_failures);
    if (overflow_drops + allocation_failures == 0) begin
      $display("ERROR fill: the buffer never filled up");
      errors++;
    end
    ready_mode = 0;
    pay_gap_percent = 0;

    // bank conflict pattern: one 56-byte and seven 64-byte fragments a datagram, 16 open
    begin
      int drops_before;
      int start_cycle;
      int out_before;
      drops_before = drops_seen;
      out_before = beats_out;
      base = next_datagram;
      lists.delete();
      for (int d = 0; d < 400; d++) begin
        list.delete();
        list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 0, length: 56, more: 1'b1, version: 0});
        for (int k = 0; k < 7; k++) begin
          list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: 7 + 8 * k, length: 64, more: k != 6, version: k + 1});
        end
        lists.push_back(list);
      end
      next_datagram += 400;
      interleave(lists, 16, 1'b1);
      window_beats = 0;
      first_beat_cycle = -1;
      start_cycle = cycle;
      while (ops.size() != 0) @(posedge clk);
      $display("FIGURE case1_cycles_per_kilobeat %0d", (last_beat_cycle - first_beat_cycle + 1) * 1000 / window_beats);
      if ((last_beat_cycle - first_beat_cycle + 1) * 1000 / window_beats > 1050) begin
        $display("ERROR case1: intake slower than 1050 cycles a kilobeat");
        errors++;
      end
      settle("case1");
      $display("FIGURE case1_egress_beats %0d in %0d cycles", beats_out - out_before, cycle - start_cycle);
      if (drops_seen != drops_before) begin
        $display("ERROR case1: %0d drop records", drops_seen - drops_before);
        errors++;
      end
    end

    // sustained workload: 40 to 64 byte fragments, 2 to 8 a datagram, 16 open
    begin
      int start_cycle;
      int out_before;
      int drops_before;
      drops_before = drops_seen;
      out_before = beats_out;
      base = next_datagram;
      lists.delete();
      for (int d = 0; d < 500; d++) begin
        int fragments = 2 + below(7);
        int offset = 0;
        list.delete();
        for (int k = 0; k < fragments; k++) begin
          int length = 8 * (5 + below(4));
          if (k == fragments - 1) length = 33 + below(32);
          list.push_back('{kind: OP_FRAGMENT, datagram: base + d, offset: offset / 8, length: length, more: k != fragments - 1, version: k});
          offset += length;
        end
        lists.push_back(list);
      end
      next_datagram += 500;
      interleave(lists, 16, 1'b1);
      window_beats = 0;
      first_beat_cycle = -1;
      start_cycle = cycle;
      while (ops.size() != 0) @(posedge clk);
      $display("FIGURE workload_cycles_per_kilobeat %0d", (last_beat_cycle - first_beat_cycle + 1) * 1000 / window_beats);
      if ((last_beat_cycle - first_beat_cycle + 1) * 1000 / window_beats > 1020) begin
        $display("ERROR workload: intake slower than 1020 cycles a kilobeat");
        errors++;
      end
      settle("workload");
      $display("FIGURE workload_egress_beats %0d in %0d cycles", beats_out - out_before, cycle - start_cycle);
      if (drops_seen != drops_before) begin
        $display("ERROR workload: %0d drop records", drops_seen - drops_before);
        errors++;
      end
    end

    // framing: pay_last on the wrong beat is counted, and the beats are still taken by the count
    begin
      int framing_before;
      framing_before = framing_events;
      framing_test = 1'b1;
      base = next_datagram;
      ops.push_back('{kind: OP_FRAGMENT, datagram: base, offset: 0, length: 96, more: 1'b1, version: 0});
      ops.push_back('{kind: OP_FRAGMENT, datagram: base, offset: 12, length: 40, more: 1'b0, version: 1});
      next_datagram += 1;
      settle("framing");
      framing_test = 1'b0;
      if (framing_events - framing_before != 2) begin
        $display("ERROR framing: %0d events, expected 2", framing_events - framing_before);
        errors++;
      end
      framing_events = framing_before;
    end

    if (framing_events != 0) begin
      $display("ERROR framing events %0d", framing_events);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  endtask

endmodule
