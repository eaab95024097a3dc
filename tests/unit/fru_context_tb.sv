// Unit testbench of fru_context against an op-by-op model, with directed cases and random traffic.
module fru_context_tb;
  import fru_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  parameter int SEED = 1;
  parameter int RANDOM_DATAGRAMS = 600;

  localparam int OPEN = 8191;

  typedef struct packed {
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
  } key_t;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // DUT ports
  logic rst = 1'b1;
  logic test_en = 1'b0;
  config_t cfg;
  logic init_done;
  logic no_context_open;
  logic desc_valid = 1'b0;
  desc_t desc = '0;
  logic [1:0] desc_check = '0;
  logic desc_take;
  logic expire_valid = 1'b0;
  logic [CTX_BITS-1:0] expire_ctx = '0;
  logic [SLOT_BITS-1:0] expire_slot = '0;
  logic expire_take;
  logic [CONTEXTS-1:0] ctx_open;
  logic timer_insert;
  logic [CTX_BITS-1:0] timer_insert_ctx;
  logic [SLOT_BITS-1:0] timer_insert_slot = '0;
  logic [PAGE_BITS:0] pages_avail = 8'd128;
  logic [PAGE_BITS-1:0] anchor_page = '0;
  logic resv_valid;
  logic [PAGE_BITS:0] resv_pages;
  logic resv_anchor;
  logic job_push;
  job_t job;
  logic job_credit = 1'b0;
  logic release_done = 1'b0;
  logic [CTX_BITS-1:0] release_ctx = '0;
  logic meta_push;
  meta_t meta;
  logic meta_credit = 1'b0;
  logic event_no_context;
  logic event_collision;
  logic event_duplicate;
  logic event_completed;
  logic event_expired;
  logic event_hole_overflow;
  logic event_buffer_overflow;
  logic event_oversize;
  logic event_closed;
  logic event_conflict;
  logic event_malformed;

  fru_context dut (.*);

  initial begin
    cfg = '0;
    cfg.sig_mask = '1;
    cfg.timeout = 6'd8;
    cfg.tick = 24'd64;
    cfg.max_len = 15'd16384;
  end

  // Hash, written from its formula
  function automatic logic [5:0] key_bucket(key_t key);
    logic [299:0] bits;
    logic [5:0] fold;

    bits = {key.port, key.ipv6, key.src, key.dst, key.ident, key.ipv6 ? 8'h00 : key.proto};
    fold = '0;
    for (int i = 0; i < 300; i += 6) begin
      fold ^= bits[i +: 6];
    end
    return fold;
  endfunction

  function automatic logic [63:0] rotate(logic [63:0] value, int count);
    return (value << count) | (value >> (64 - count));
  endfunction

  function automatic logic [63:0] key_signature(key_t key);
    logic [319:0] bits;

    bits = {20'h0, key.port, key.ipv6, key.src, key.dst, key.ident, key.ipv6 ? 8'h00 : key.proto};
    return bits[63:0] ^ rotate(bits[127:64], 13) ^ rotate(bits[191:128], 26)
         ^ rotate(bits[255:192], 39) ^ rotate(bits[319:256], 52);
  endfunction

  function automatic bit same_key(key_t a, key_t b);
    if (a.port != b.port || a.ipv6 != b.ipv6 || a.src != b.src || a.dst != b.dst || a.ident != b.ident) begin
      return 1'b0;
    end
    return a.ipv6 || (a.proto == b.proto);
  endfunction

  // Model state
  bit m_valid [CONTEXTS];
  bit m_closed [CONTEXTS];
  logic [63:0] m_sig [CONTEXTS];
  key_t m_key [CONTEXTS];
  logic [7:0] m_proto [CONTEXTS];
  int m_received [CONTEXTS];
  bit m_total_valid [CONTEXTS];
  int m_total [CONTEXTS];
  int m_slot [CONTEXTS];
  int m_anchor [CONTEXTS];
  logic [31:0] m_arrival [CONTEXTS];
  int m_first [CONTEXTS][HOLES];
  int m_last [CONTEXTS][HOLES];
  int m_count [CONTEXTS];
  int m_pages;
  int m_anchor_next;
  logic [63:0] m_mask;

  typedef struct {
    job_t job;
    int hole_count;
  } expect_job_t;

  expect_job_t expect_jobs [$];
  meta_t expect_metas [$];
  int expect_inserts [$];
  int expect_events [12];
  int seen_events [12];

  localparam int E_NO_CONTEXT = 0;
  localparam int E_COLLISION = 1;
  localparam int E_DUPLICATE = 2;
  localparam int E_COMPLETED = 3;
  localparam int E_EXPIRED = 4;
  localparam int E_HOLE_OVERFLOW = 5;
  localparam int E_BUFFER_OVERFLOW = 6;
  localparam int E_OVERSIZE = 7;
  localparam int E_CLOSED = 8;
  localparam int E_CONFLICT = 9;
  localparam int E_ALLOCATED = 10;
  localparam int E_ACCEPTED = 11;

  int errors = 0;
  int checked_jobs = 0;
  int checked_metas = 0;

  function automatic int page_span(int a, int b);
    return (b / 32) - (a / 32) + 1;
  endfunction

  function automatic meta_t record_meta(int ctx, logic [2:0] reason);
    meta_t value;

    value.reason = reason;
    value.port = m_key[ctx].port;
    value.ipv6 = m_key[ctx].ipv6;
    value.src = m_key[ctx].src;
    value.dst = m_key[ctx].dst;
    value.ident = m_key[ctx].ident;
    value.proto = m_proto[ctx];
    value.length = (reason == REASON_NONE) ? 16'(m_total[ctx]) : 16'(m_received[ctx]);
    value.arrival = m_arrival[ctx];
    return value;
  endfunction

  task automatic close_context(int ctx, logic [2:0] reason, inout expect_job_t item);
    m_closed[ctx] = 1'b1;
    item.job.has_record = 1'b1;
    item.job.reason = reason;
    item.job.ctx = CTX_BITS'(ctx);
    item.job.anchor = PAGE_BITS'(m_anchor[ctx]);
    item.job.slot = SLOT_BITS'(m_slot[ctx]);
    item.job.total = (reason == REASON_NONE) ? 16'(m_total[ctx]) : 16'd0;
    expect_metas.push_back(record_meta(ctx, reason));
  endtask

  // Model of one fragment op, taken at issue
  task automatic model_fragment(desc_t d, logic [1:0] check);
    key_t key;
    expect_job_t item;
    int bucket;
    int hit;
    int a;
    int b;
    int e_bytes;
    int span;
    bit is_final;
    bit keep_all;

    item.job = '0;
    item.hole_count = 0;
    item.job.has_payload = 1'b1;
    item.job.offset = d.offset;
    item.job.length = d.length;
    keep_all = cfg.policy_last[d.port];
    item.job.keep_all = keep_all;

    if (check == CHECK_MALFORMED) begin
      expect_jobs.push_back(item);
      return;
    end

    key = {d.port, d.ipv6, d.src, d.dst, d.ident, d.proto};
    bucket = int'(key_bucket(key));
    hit = -1;
    for (int w = 0; w < WAYS; w++) begin
      int c;

      c = bucket * WAYS + w;
      if (m_valid[c] && (((m_sig[c] ^ key_signature(key)) & m_mask) == '0)) begin
        hit = c;
      end
    end

    a = int'(d.offset);
    b = a + (int'(d.length) + 7) / 8 - 1;
    e_bytes = a * 8 + int'(d.length);
    span = page_span(a, b);
    is_final = !d.more;

    if (check == CHECK_OVERSIZE) begin
      expect_events[E_OVERSIZE]++;
      if (hit >= 0 && same_key(m_key[hit], key) && !m_closed[hit]) begin
        close_context(hit, REASON_OVERSIZE, item);
      end
      expect_jobs.push_back(item);
      return;
    end

    if (hit < 0) begin
      int way;

      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!m_valid[bucket * WAYS + w]) begin
          way = w;
        end
      end
      if (way < 0) begin
        expect_events[E_NO_CONTEXT]++;
        expect_jobs.push_back(item);
        return;
      end
      if (span + 1 > m_pages) begin
        expect_events[E_BUFFER_OVERFLOW]++;
        expect_jobs.push_back(item);
        return;
      end
      hit = bucket * WAYS + way;
      m_pages -= span + 1;
      item.job.reserved = (PAGE_BITS+1)'(span + 1);
      m_valid[hit] = 1'b1;
      m_closed[hit] = 1'b0;
      m_sig[hit] = key_signature(key);
      m_key[hit] = key;
      m_proto[hit] = d.proto;
      m_received[hit] = 0;
      m_total_valid[hit] = 1'b0;
      m_total[hit] = 0;
      m_slot[hit] = int'(timer_insert_slot);
      m_anchor[hit] = m_anchor_next;
      m_anchor_next = (m_anchor_next + 1) % PAGES;
      m_arrival[hit] = d.arrival;
      m_count[hit] = 1;
      m_first[hit][0] = 0;
      m_last[hit][0] = OPEN;
      expect_inserts.push_back(hit);
      expect_events[E_ALLOCATED]++;
    end else begin
      if (!same_key(m_key[hit], key)) begin
        expect_events[E_COLLISION]++;
        expect_jobs.push_back(item);
        return;
      end
      if (m_closed[hit]) begin
        expect_events[E_CLOSED]++;
        expect_jobs.push_back(item);
        return;
      end
      if (span > m_pages) begin
        expect_events[E_BUFFER_OVERFLOW]++;
        close_context(hit, REASON_BUFFER_OVERFLOW, item);
        expect_jobs.push_back(item);
        return;
      end
      m_pages -= span;
      item.job.reserved = (PAGE_BITS+1)'(span);
    end

    item.job.ctx = CTX_BITS'(hit);
    item.job.anchor = PAGE_BITS'(m_anchor[hit]);
    item.job.slot = SLOT_BITS'(m_slot[hit]);

    // Total length rules
    begin
      bit conflict;

      conflict = 1'b0;
      if (m_total_valid[hit]) begin
        conflict = (e_bytes > m_total[hit]) || (is_final && e_bytes != m_total[hit]);
      end else if (is_final) begin
        for (int i = 0; i < m_count[hit]; i++) begin
          if (m_last[hit][i] == OPEN && m_first[hit][i] > b + 1) begin
            conflict = 1'b1;
          end
        end
      end
      if (conflict) begin
        expect_events[E_CONFLICT]++;
        expect_jobs.push_back(item);
        return;
      end
    end

    // Trim
    begin
      int new_first [HOLES+1];
      int new_last [HOLES+1];
      int count;
      int covered;
      bit met;
      bit last_new;
      bit first_new;

      count = 0;
      covered = 0;
      met = 1'b0;
      last_new = 1'b0;
      first_new = (m_count[hit] > 0) && (m_first[hit][0] == 0);
      for (int i = 0; i < m_count[hit]; i++) begin
        int f;
        int l;

        f = m_first[hit][i];
        l = m_last[hit][i];
        if (f <= b && l >= b) begin
          last_new = 1'b1;
        end
        if (l < a || f > b) begin
          if (!(is_final && f > b)) begin
            if (count <= HOLES) begin
              new_first[count] = f;
              new_last[count] = l;
            end
            count++;
          end
        end else begin
          met = 1'b1;
          covered += ((l < b) ? l : b) - ((f > a) ? f : a) + 1;
          if (f < a) begin
            if (count <= HOLES) begin
              new_first[count] = f;
              new_last[count] = a - 1;
            end
            count++;
          end
          if (l > b && !is_final) begin
            if (count <= HOLES) begin
              new_first[count] = b + 1;
              new_last[count] = l;
            end
            count++;
          end
        end
      end

      if (count > HOLES) begin
        expect_events[E_HOLE_OVERFLOW]++;
        close_context(hit, REASON_HOLE_OVERFLOW, item);
        expect_jobs.push_back(item);
        return;
      end

      expect_events[E_ACCEPTED]++;
      item.job.write = keep_all || met;
      for (int i = 0; i < HOLES; i++) begin
        item.job.holes[i].first = (i < m_count[hit]) ? 16'(m_first[hit][i]) : 16'h0;
        item.job.holes[i].last = (i < m_count[hit]) ? 16'(m_last[hit][i]) : 16'h0;
      end
      item.hole_count = m_count[hit];
      if (!met) begin
        expect_events[E_DUPLICATE]++;
      end

      begin
        int bytes;

        bytes = covered * 8;
        if (is_final && last_new && (int'(d.length) % 8 != 0)) begin
          bytes -= 8 - int'(d.length) % 8;
        end
        m_received[hit] += bytes;
        if (m_received[hit] > 65535) begin
          m_received[hit] = 65535;
        end
      end
      if (is_final && !m_total_valid[hit]) begin
        m_total_valid[hit] = 1'b1;
        m_total[hit] = e_bytes;
      end
      if (a == 0 && item.job.write && (keep_all || first_new)) begin
        m_proto[hit] = d.proto;
      end
      m_count[hit] = count;
      for (int i = 0; i < count; i++) begin
        m_first[hit][i] = new_first[i];
        m_last[hit][i] = new_last[i];
      end
      if (count == 0) begin
        expect_events[E_COMPLETED]++;
        close_context(hit, REASON_NONE, item);
      end
    end
    expect_jobs.push_back(item);
  endtask

  task automatic model_expiry(int ctx, int slot);
    expect_job_t item;

    if (m_valid[ctx] && !m_closed[ctx] && m_slot[ctx] == slot) begin
      item.job = '0;
      item.hole_count = 0;
      expect_events[E_EXPIRED]++;
      close_context(ctx, REASON_EXPIRED, item);
      expect_jobs.push_back(item);
    end
  endtask

  // Checks of the DUT outputs
  task automatic check_job();
    expect_job_t item;
    job_t want;
    bit bad;

    if (expect_jobs.size() == 0) begin
      $display("%0t: unexpected job for ctx %0d", $time, job.ctx);
      errors++;
      return;
    end
    item = expect_jobs.pop_front();
    want = item.job;
    bad = (job.has_payload !== want.has_payload) || (job.has_record !== want.has_record)
       || (job.write !== want.write) || (job.reason !== want.reason);
    if (want.has_payload) begin
      bad |= (job.offset !== want.offset) || (job.length !== want.length) || (job.keep_all !== want.keep_all)
          || (job.reserved !== want.reserved);
    end
    if (want.write || want.has_record) begin
      bad |= (job.ctx !== want.ctx) || (job.anchor !== want.anchor);
    end
    if (want.has_record) begin
      bad |= (job.slot !== want.slot) || (job.total !== want.total);
    end
    if (want.write) begin
      for (int i = 0; i < HOLES; i++) begin
        if (i < item.hole_count) begin
          bad |= (job.holes[i] !== want.holes[i]);
        end else begin
          bad |= !(job.holes[i].first > job.holes[i].last);
        end
      end
    end
    if (bad) begin
      $display("%0t: job %0d differs", $time, checked_jobs);
      $display("  got  pay%b rec%b wr%b reason%0d ctx%0d anchor%0d off%0d len%0d keep%b resv%0d slot%0d total%0d",
               job.has_payload, job.has_record, job.write, job.reason, job.ctx, job.anchor, job.offset,
               job.length, job.keep_all, job.reserved, job.slot, job.total);
      $display("  want pay%b rec%b wr%b reason%0d ctx%0d anchor%0d off%0d len%0d keep%b resv%0d slot%0d total%0d",
               want.has_payload, want.has_record, want.write, want.reason, want.ctx, want.anchor, want.offset,
               want.length, want.keep_all, want.reserved, want.slot, want.total);
      errors++;
    end
    checked_jobs++;
  endtask

  task automatic check_meta();
    meta_t want;

    if (expect_metas.size() == 0) begin
      $display("%0t: unexpected egress record", $time);
      errors++;
      return;
    end
    want = expect_metas.pop_front();
    if (meta !== want) begin
      $display("%0t: record %0d differs: reason %0d/%0d length %0d/%0d proto %0h/%0h ident %0h/%0h arrival %0h/%0h",
               $time, checked_metas, meta.reason, want.reason, meta.length, want.length, meta.proto,
               want.proto, meta.ident, want.ident, meta.arrival, want.arrival);
      errors++;
    end
    checked_metas++;
  endtask

  // Descriptor and expiry sources
  typedef struct {
    desc_t value;
    int gap;
  } offer_t;

  offer_t desc_queue [$];
  int expire_queue [$];
  int desc_wait = 0;
  int job_outstanding = 0;
  int meta_outstanding = 0;
  int credit_hold = 0;
  int most_jobs = 0;
  int issued_ops = 0;
  int cycle = 0;
  int first_issue = -1;
  int last_issue = -1;
  int issue_count = 0;

  function automatic logic [1:0] desc_kind(desc_t d);
    if (d.length == 16'd0 || (d.more && d.length[2:0] != 3'd0)) begin
      return CHECK_MALFORMED;
    end
    if ({1'b0, d.offset, 3'b000} + 17'(d.length) > 17'(cfg.max_len)) begin
      return CHECK_OVERSIZE;
    end
    return CHECK_OK;
  endfunction

  int tb_pages = 128;
  int release_queue [$];
  bit desc_taken = 1'b0;
  bit expire_taken = 1'b0;

  // Drive at the falling edge, then sample half a cycle later, before the rising edge.
  always @(negedge clk) begin
    cycle++;
    job_credit = 1'b0;
    meta_credit = 1'b0;
    release_done = 1'b0;
    pages_avail = (PAGE_BITS+1)'(tb_pages);

    if (credit_hold == 0) begin
      if (job_outstanding > 0 && $urandom_range(3) != 0) begin
        job_credit = 1'b1;
        job_outstanding--;
      end
      if (meta_outstanding > 0 && $urandom_range(3) != 0) begin
        meta_credit = 1'b1;
        meta_outstanding--;
      end
    end

    if (release_queue.size() > 0) begin
      release_done = 1'b1;
      release_ctx = CTX_BITS'(release_queue.pop_front());
    end

    if (desc_taken) begin
      desc_valid = 1'b0;
      desc_taken = 1'b0;
    end
    if (expire_taken) begin
      expire_valid = 1'b0;
      expire_taken = 1'b0;
    end
    if (!desc_valid && desc_queue.size() > 0) begin
      if (desc_wait > 0) begin
        desc_wait--;
      end else begin
        desc_valid = 1'b1;
        desc = desc_queue[0].value;
        desc_check = desc_kind(desc_queue[0].value);
      end
    end
    if (!expire_valid && expire_queue.size() > 0) begin
      expire_valid = 1'b1;
      expire_ctx = CTX_BITS'(expire_queue[0] >> 8);
      expire_slot = SLOT_BITS'(expire_queue[0]);
    end

    #0.5;
    if (!rst) begin
      sample();
    end
  end

  int job_issue [$];

  task automatic sample();
    int jobs_before;

    jobs_before = expect_jobs.size();
    if (desc_take) begin
      if (!desc_valid) begin
        $display("%0t: desc_take without desc_valid", $time);
        errors++;
      end
      model_fragment(desc, desc_check);
      desc_taken = 1'b1;
      desc_wait = desc_queue[0].gap;
      void'(desc_queue.pop_front());
    end
    if (expire_take) begin
      model_expiry(int'(expire_ctx), int'(expire_slot));
      expire_taken = 1'b1;
      void'(expire_queue.pop_front());
    end
    if (expect_jobs.size() != jobs_before) begin
      job_issue.push_back(cycle);
    end
    if (desc_take || expire_take) begin
      if (first_issue < 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
      issue_count++;
      issued_ops++;
    end
    if (job_push) begin
      if (job_issue.size() > 0 && cycle - job_issue[0] != 6) begin
        $display("%0t: job and macro writes %0d cycles after the op was taken", $time, cycle - job_issue[0]);
        errors++;
      end
      if (job_issue.size() > 0) begin
        void'(job_issue.pop_front());
      end
      check_job();
      job_outstanding++;
      if (job_outstanding > JOB_DEPTH) begin
        $display("%0t: %0d jobs outstanding", $time, job_outstanding);
        errors++;
      end
      if (job_outstanding > most_jobs) begin
        most_jobs = job_outstanding;
      end
    end
    if (meta_push) begin
      check_meta();
      meta_outstanding++;
      if (meta_outstanding > META_DEPTH) begin
        $display("%0t: %0d records outstanding", $time, meta_outstanding);
        errors++;
      end
    end
    if (timer_insert) begin
      if (expect_inserts.size() == 0 || expect_inserts[0] != int'(timer_insert_ctx)) begin
        $display("%0t: timer insert for ctx %0d not expected", $time, timer_insert_ctx);
        errors++;
      end else begin
        void'(expect_inserts.pop_front());
      end
    end

    // The buffer side takes effect after the rising edge.
    if (resv_valid) begin
      tb_pages -= int'(resv_pages);
    end
    if (resv_anchor) begin
      anchor_page_next = anchor_page + 1'b1;
    end

    seen_events[E_NO_CONTEXT] += int'(event_no_context);
    seen_events[E_COLLISION] += int'(event_collision);
    seen_events[E_DUPLICATE] += int'(event_duplicate);
    seen_events[E_COMPLETED] += int'(event_completed);
    seen_events[E_EXPIRED] += int'(event_expired);
    seen_events[E_HOLE_OVERFLOW] += int'(event_hole_overflow);
    seen_events[E_BUFFER_OVERFLOW] += int'(event_buffer_overflow);
    seen_events[E_OVERSIZE] += int'(event_oversize);
    seen_events[E_CLOSED] += int'(event_closed);
    seen_events[E_CONFLICT] += int'(event_conflict);
    seen_events[E_ALLOCATED] += int'(timer_insert);
    if (event_malformed) begin
      $display("%0t: malformed counted by the context unit", $time);
      errors++;
    end

    // Single-port macros: one access a cycle
    if (dut.sig_write && dut.stage_valid[2] && dut.d1_op.lookup) begin
      $display("%0t: signature read and write in one cycle", $time);
      errors++;
    end
    if (dut.state_read && (dut.state_write || dut.pair_write)) begin
      $display("%0t: context state read and write in one cycle", $time);
      errors++;
    end
  endtask

  logic [PAGE_BITS-1:0] anchor_page_next = '0;

  always @(posedge clk) begin
    #0.2;
    anchor_page = anchor_page_next;
  end

  // Scenario helpers
  function automatic key_t random_key();
    key_t key;

    key.port = 3'($urandom);
    key.ipv6 = 1'($urandom);
    key.src = {$urandom, $urandom, $urandom, $urandom};
    key.dst = {$urandom, $urandom, $urandom, $urandom};
    key.ident = $urandom;
    key.proto = 8'($urandom);
    if (!key.ipv6) begin
      key.src[127:32] = '0;
      key.dst[127:32] = '0;
      key.ident[31:16] = '0;
    end
    return key;
  endfunction

  function automatic key_t key_in_bucket(int bucket);
    key_t key;

    do begin
      key = random_key();
    end while (int'(key_bucket(key)) != bucket);
    return key;
  endfunction

  task automatic send(key_t key, int offset_units, int length, bit more, int gap = 0);
    offer_t item;

    item.value.port = key.port;
    item.value.ipv6 = key.ipv6;
    item.value.src = key.src;
    item.value.dst = key.dst;
    item.value.ident = key.ident;
    item.value.proto = key.proto;
    item.value.offset = 13'(offset_units);
    item.value.more = more;
    item.value.length = 16'(length);
    item.value.arrival = $urandom;
    item.gap = gap;
    desc_queue.push_back(item);
  endtask

  task automatic send_expiry(int ctx, int slot);
    expire_queue.push_back((ctx << 8) | slot);
  endtask

  task automatic wait_idle();
    int quiet;

    quiet = 0;
    while (quiet < 12) begin
      @(negedge clk);
      if (desc_queue.size() == 0 && expire_queue.size() == 0 && !desc_valid && !expire_valid
          && !desc_taken && !expire_taken
          && dut.stage_valid == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Quiet-time checks, releases and page refill
  task automatic settle(string name);
    wait_idle();
    if (expect_jobs.size() != 0 || expect_metas.size() != 0 || expect_inserts.size() != 0) begin
      job_issue.delete();
      $display("%s: %0d jobs, %0d records and %0d inserts expected but not seen", name,
               expect_jobs.size(), expect_metas.size(), expect_inserts.size());
      errors++;
      expect_jobs.delete();
      expect_metas.delete();
      expect_inserts.delete();
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_open[c] !== (m_valid[c] && !m_closed[c])) begin
        $display("%s: ctx %0d open %b, model %b", name, c, ctx_open[c], m_valid[c] && !m_closed[c]);
        errors++;
      end
    end
    for (int i = 0; i <= E_ALLOCATED; i++) begin
      if (seen_events[i] != expect_events[i]) begin
        $display("%s: event %0d seen %0d times, model %0d", name, i, seen_events[i], expect_events[i]);
        errors++;
      end
    end
    tb_pages = 128;
    m_pages = 128;
    repeat (2) @(negedge clk);
  endtask

  task automatic release_closed(int share);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (m_valid[c] && m_closed[c] && int'($urandom_range(99)) < share) begin
        release_queue.push_back(c);
        m_valid[c] = 1'b0;
        m_closed[c] = 1'b0;
      end
    end
    while (release_queue.size() > 0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic set_pages(int pages);
    tb_pages = pages;
    m_pages = pages;
    repeat (2) @(negedge clk);
  endtask

  task automatic report(string name);
    $display("%-34s jobs %6d  records %5d  errors %0d", name, checked_jobs, checked_metas, errors);
  endtask

  // Directed cases
  task automatic case_basic();
    key_t key;

    key = random_key();
    send(key, 0, 64, 1'b1, 10);
    send(key, 16, 40, 1'b0, 10);
    send(key, 8, 64, 1'b1, 10);
    settle("basic");
    report("three fragments, spaced");
  endtask

  task automatic case_back_to_back_new();
    for (int n = 0; n < 20; n++) begin
      key_t key;
      int pieces;

      key = random_key();
      pieces = 2 + n % 4;
      for (int p = pieces - 1; p >= 0; p--) begin
        send(key, p * 8, (p == pieces - 1) ? 60 : 64, p != pieces - 1, 0);
      end
    end
    settle("back to back");
    report("new datagrams back to back");
  endtask

  task automatic case_same_bucket();
    key_t keys [6];
    int bucket;

    bucket = int'($urandom_range(63));
    for (int k = 0; k < 6; k++) begin
      keys[k] = key_in_bucket(bucket);
    end
    for (int k = 0; k < 6; k++) begin
      send(keys[k], 8, 64, 1'b1, 0);
    end
    send(keys[0], 0, 64, 1'b1, 0);
    send(keys[1], 16, 8, 1'b0, 0);
    send(keys[0], 16, 20, 1'b0, 0);
    send(keys[1], 0, 64, 1'b1, 0);
    settle("same bucket");
    report("new keys in one bucket");
  endtask

  task automatic case_third_behind();
    for (int n = 0; n < 6; n++) begin
      key_t first;
      key_t other;
      int bucket;

      bucket = int'($urandom_range(63));
      first = key_in_bucket(bucket);
      other = key_in_bucket(bucket);
      send(first, 0, 64, 1'b1, 0);
      send(other, 0, 64, 1'b1, 0);
      send(first, 8, 64, 1'b1, 0);
      send(other, 8, 24, 1'b0, 0);
      send(first, 16, 32, 1'b0, 0);
    end
    settle("third behind");
    report("third fragment four cycles behind");
  endtask

  task automatic close_all(string name);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (m_valid[c] && !m_closed[c]) begin
        send_expiry(c, m_slot[c]);
      end
    end
    settle(name);
    release_closed(100);
  endtask

  task automatic set_mask(logic [63:0] mask);
    cfg.sig_mask = mask;
    repeat (4) @(negedge clk);
    m_mask = mask;
  endtask

  task automatic case_collision();
    key_t first;
    key_t other;
    int bucket;

    release_closed(100);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (m_valid[c]) begin
        send_expiry(c, m_slot[c]);
      end
    end
    settle("collision drain");
    release_closed(100);
    cfg.sig_mask = 64'h0;
    repeat (4) @(negedge clk);
    m_mask = 64'h0;
    bucket = int'($urandom_range(63));
    first = key_in_bucket(bucket);
    other = key_in_bucket(bucket);
    send(first, 0, 64, 1'b1, 0);
    send(other, 0, 64, 1'b1, 0);
    send(first, 8, 64, 1'b1, 0);
    send(other, 8, 64, 1'b0, 4);
    send(first, 16, 8, 1'b0, 0);
    settle("collision");
    send_expiry(bucket * WAYS, m_slot[bucket * WAYS]);
    settle("collision expiry");
    release_closed(100);
    cfg.sig_mask = '1;
    repeat (4) @(negedge clk);
    m_mask = '1;
    report("collision under a narrow mask");
  endtask

  task automatic case_expiry_stale();
    key_t first;
    key_t second;
    int bucket;
    int ctx;
    int old_slot;

    bucket = -1;
    for (int k = 0; k < 64 && bucket < 0; k++) begin
      if (!m_valid[k * WAYS] && !m_valid[k * WAYS + 1] && !m_valid[k * WAYS + 2] && !m_valid[k * WAYS + 3]) begin
        bucket = k;
      end
    end
    first = key_in_bucket(bucket);
    second = key_in_bucket(bucket);
    timer_insert_slot = 6'd10;
    send(first, 0, 64, 1'b1, 0);
    settle("stale first");
    ctx = -1;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (m_valid[bucket * WAYS + w] && same_key(m_key[bucket * WAYS + w], first)) begin
        ctx = bucket * WAYS + w;
      end
    end
    old_slot = m_slot[ctx];
    send(first, 8, 16, 1'b0, 0);
    settle("stale complete");
    release_closed(100);
    timer_insert_slot = 6'd20;
    send(second, 0, 64, 1'b1, 0);
    settle("stale reuse");
    if (!m_valid[ctx] || !same_key(m_key[ctx], second)) begin
      $display("stale case: second datagram did not take ctx %0d", ctx);
      errors++;
    end
    send_expiry(ctx, old_slot);
    send(second, 8, 64, 1'b1, 0);
    settle("stale expiry");
    send_expiry(ctx, 20);
    send(second, 16, 64, 1'b1, 0);
    settle("live expiry");
    report("expiry with a stale slot");
  endtask

  task automatic case_credits();
    key_t keys [4];

    for (int k = 0; k < 4; k++) begin
      keys[k] = random_key();
    end
    credit_hold = 1;
    for (int n = 0; n < 24; n++) begin
      send(keys[n % 4], (n / 4) * 8, 64, 1'b1, 0);
    end
    repeat (60) @(negedge clk);
    if (issued_ops == 0 || desc_queue.size() == 0) begin
      $display("credits case: the queue drained with credits held");
      errors++;
    end
    credit_hold = 0;
    for (int k = 0; k < 4; k++) begin
      send(keys[k], 48, 40, 1'b0, 0);
    end
    settle("credits");
    report("job and record credits held");
  endtask

  task automatic case_overflows();
    key_t key;

    // More holes than the list holds
    key = random_key();
    for (int i = 0; i <= HOLES; i++) begin
      send(key, 4 * i + 2, 8, 1'b1, 0);
    end
    send(key, 0, 8, 1'b1, 0);

    // Conflicting totals
    key = random_key();
    send(key, 40, 80, 1'b0, 0);
    send(key, 100, 80, 1'b0, 0);
    send(key, 30, 16, 1'b0, 0);
    send(key, 60, 8, 1'b1, 0);
    send(key, 0, 320, 1'b1, 0);
    send(key, 0, 320, 1'b1, 0);

    // Oversize and malformed
    key = random_key();
    send(key, 0, 64, 1'b1, 0);
    send(key, 8, 0, 1'b1, 0);
    send(key, 8, 20, 1'b1, 0);
    send(key, 2040, 200, 1'b1, 0);
    send(key, 8, 64, 1'b1, 0);
    send(random_key(), 2040, 200, 1'b0, 0);
    settle("overflows");
    report("hole overflow, conflicts, oversize");

    // Buffer overflow on a new and on an open context
    key = random_key();
    set_pages(6);
    send(key, 0, 256, 1'b1, 0);
    send(random_key(), 0, 256, 1'b1, 0);
    send(random_key(), 0, 64, 1'b1, 0);
    send(key, 32, 256, 1'b1, 0);
    send(key, 64, 256, 1'b1, 0);
    send(random_key(), 0, 8, 1'b1, 0);
    settle("buffer");
    set_pages(128);
    report("buffer overflow");
  endtask

  task automatic case_ipv6();
    key_t key;
    key_t later;

    for (int n = 0; n < 4; n++) begin
      key = random_key();
      key.ipv6 = 1'b1;
      key.proto = 8'd17;
      later = key;
      later.proto = 8'd60;
      if (n % 2 == 0) begin
        send(later, 8, 64, 1'b1, 0);
        send(key, 0, 64, 1'b1, 0);
      end else begin
        send(key, 0, 64, 1'b1, 0);
        send(later, 8, 64, 1'b1, 0);
      end
      send(later, 16, 24, 1'b0, n);
    end
    for (int port = 0; port < 2; port++) begin
      key = random_key();
      key.ipv6 = 1'b1;
      key.port = 3'(port);
      key.proto = 8'd17;
      later = key;
      later.proto = 8'd60;
      send(key, 0, 64, 1'b1, 0);
      send(later, 0, 128, 1'b1, 0);
      send(later, 16, 8, 1'b0, 0);
    end
    settle("ipv6");
    report("IPv6 Next Header differs");
  endtask

  // A new key whose reservation fails, with another new key of its bucket two cycles behind
  task automatic case_ahead_failed();
    for (int n = 0; n < 4; n++) begin
      key_t first;
      key_t second;
      int bucket;

      bucket = -1;
      for (int k = 0; k < 64 && bucket < 0; k++) begin
        if (!m_valid[k * WAYS] && !m_valid[k * WAYS + 1] && !m_valid[k * WAYS + 2] && !m_valid[k * WAYS + 3]) begin
          bucket = k;
        end
      end
      first = key_in_bucket(bucket);
      second = key_in_bucket(bucket);
      set_pages(2);
      send(first, 24, 128, 1'b1, 0);
      send(second, 0, 64, 1'b1, 0);
      if (n % 2 == 1) begin
        send(first, 24, 128, 1'b1, 0);
      end
      settle("ahead failed");
    end
    report("reservation fails for the op ahead");
  endtask

  task automatic case_policy();
    key_t key;

    cfg.policy_last = 8'b1010_1010;
    for (int p = 0; p < 2; p++) begin
      key = random_key();
      key.port = 3'(p);
      send(key, 0, 64, 1'b1, 0);
      send(key, 0, 64, 1'b1, 0);
      send(key, 4, 64, 1'b1, 0);
      send(key, 12, 8, 1'b0, 0);
    end
    settle("policy");
    report("first-wins and last-wins");
  endtask

  // Random traffic
  // Datagrams of 2 to 8 fragments from a few buckets, their fragments shuffled and interleaved,
  // with some duplicates, conflicting finals and oversize fragments mixed in.
  typedef struct {
    key_t key;
    int offset;
    int length;
    bit more;
  } piece_t;

  task automatic case_random(int datagrams, int buckets, int page_limit = 0);
    piece_t open_pieces [$];
    int done;

    done = 0;
    while (done < datagrams) begin
      for (int n = 0; n < 6 && done < datagrams; n++) begin
        key_t key;
        int pieces;
        int total_units;
        piece_t list [$];

        if (buckets > 0) begin
          key = key_in_bucket(int'($urandom_range(buckets - 1)));
        end else begin
          key = random_key();
        end
        if ($urandom_range(3) == 0) begin
          key.port = 3'($urandom_range(1));
        end
        pieces = 2 + int'($urandom_range(6));
        total_units = 0;
        for (int p = 0; p < pieces; p++) begin
          piece_t piece;

          piece.key = key;
          piece.offset = total_units;
          piece.more = (p != pieces - 1);
          piece.length = piece.more ? 8 * (1 + int'($urandom_range(7))) : 1 + int'($urandom_range(63));
          total_units += (piece.length + 7) / 8;
          list.push_back(piece);
          if ($urandom_range(9) == 0) begin
            piece.offset = (piece.offset > 2) ? piece.offset - 2 : 0;
            list.push_back(piece);
          end
        end
        if ($urandom_range(11) == 0) begin
          for (int p = 0; p < HOLES + 2; p++) begin
            piece_t piece;

            piece.key = key;
            piece.offset = total_units + 2 + 2 * p + int'($urandom_range(1));
            piece.length = 8;
            piece.more = 1'b1;
            list.push_back(piece);
          end
        end
        if ($urandom_range(15) == 0) begin
          piece_t piece;

          piece.key = key;
          piece.offset = total_units + 3;
          piece.length = 12;
          piece.more = 1'b0;
          list.push_back(piece);
        end
        if ($urandom_range(40) == 0) begin
          piece_t piece;

          piece.key = key;
          piece.offset = 2040;
          piece.length = 200;
          piece.more = 1'b1;
          list.push_back(piece);
        end
        if (key.ipv6) begin
          foreach (list[i]) begin
            if (i != 0 && $urandom_range(1) == 0) begin
              list[i].key.proto = 8'($urandom);
            end
          end
        end
        list.shuffle();
        foreach (list[i]) begin
          open_pieces.push_back(list[i]);
        end
        done++;
      end
      open_pieces.shuffle();
      if (page_limit > 0) begin
        set_pages(4 + int'($urandom_range(page_limit)));
      end
      foreach (open_pieces[i]) begin
        send(open_pieces[i].key, open_pieces[i].offset, open_pieces[i].length, open_pieces[i].more,
             ($urandom_range(5) == 0) ? int'($urandom_range(3)) : 0);
      end
      open_pieces.delete();
      if ($urandom_range(2) == 0) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (m_valid[c] && !m_closed[c] && $urandom_range(3) == 0) begin
            send_expiry(c, ($urandom_range(3) == 0) ? (m_slot[c] + 1) % 64 : m_slot[c]);
          end
        end
      end
      settle("random");
      release_closed(80);
      set_pages(128);
      timer_insert_slot = 6'($urandom);
    end
  endtask

  task automatic case_rate();
    key_t keys [8];
    int start_count;

    for (int k = 0; k < 8; k++) begin
      keys[k] = random_key();
    end
    first_issue = -1;
    start_count = issue_count;
    for (int n = 0; n < 64; n++) begin
      send(keys[n % 8], (n / 8) * 8, 64, 1'b1, 0);
    end
    settle("rate");
    $display("%-34s %0d ops issued over %0d cycles", "rate check", issue_count - start_count,
             last_issue - first_issue + 1);
    if (last_issue - first_issue > 2 * (issue_count - start_count - 1) + 4) begin
      $display("rate check: ops were not issued every two cycles");
      errors++;
    end
  endtask

  initial begin
    int seed;

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    m_mask = '1;
    m_pages = 128;
    m_anchor_next = 0;
    for (int i = 0; i < 12; i++) begin
      expect_events[i] = 0;
      seen_events[i] = 0;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (init_done) begin
      $display("init_done before the signature clear");
      errors++;
    end
    wait (init_done);
    $display("init_done after %0d cycles", cycle - 4);

    case_basic();
    case_back_to_back_new();
    case_same_bucket();
    case_third_behind();
    case_policy();
    case_ipv6();
    case_ahead_failed();
    case_expiry_stale();
    case_overflows();
    case_credits();
    case_collision();
    case_rate();
    release_closed(100);
    case_random(RANDOM_DATAGRAMS, 0);
    report("random, all buckets");
    release_closed(100);
    case_random(RANDOM_DATAGRAMS, 2);
    report("random, two buckets");
    case_random(RANDOM_DATAGRAMS / 2, 1);
    report("random, one bucket");
    case_random(RANDOM_DATAGRAMS / 2, 2, 24);
    report("random, two buckets, few pages");
    close_all("mask drain");
    set_mask(64'h0000_0000_0100_0001);
    case_random(RANDOM_DATAGRAMS / 2, 3);
    report("random, two-bit signature mask");
    close_all("mask restore");
    set_mask('1);

    $display("seed=%0d jobs=%0d records=%0d inserts=%0d completed=%0d collisions=%0d no_context=%0d closed=%0d conflicts=%0d duplicates=%0d expired=%0d hole_overflows=%0d buffer_overflows=%0d oversize=%0d most_jobs=%0d errors=%0d",
             seed, checked_jobs, checked_metas, seen_events[E_ALLOCATED], seen_events[E_COMPLETED],
             seen_events[E_COLLISION], seen_events[E_NO_CONTEXT], seen_events[E_CLOSED],
             seen_events[E_CONFLICT], seen_events[E_DUPLICATE], seen_events[E_EXPIRED],
             seen_events[E_HOLE_OVERFLOW], seen_events[E_BUFFER_OVERFLOW], seen_events[E_OVERSIZE],
             most_jobs, errors);
    if (errors != 0) begin
      $error("fru_context_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("time-out");
    $error("fru_context_tb timed out");
    $finish;
  end

endmodule
