// Every second cycle the context unit takes an expiry or a fragment from D0 and runs it through
// D1 to D6 (hash, signature row read, way compare, key compare, trim-and-insert with the page
// reservation, then the macro writes, the payload job and the egress record). Each macro is read
// on one parity of cycle and written on the other, so the only hazard is the op two ahead. We fold
// its allocation into our signature row at D3 and take its key, record and hole list at D4 when it
// was on the same context.
module fru_context import fru_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic init_done,
  output logic no_context_open,

  input  logic desc_valid,
  input  desc_t desc,
  input  logic [1:0] desc_check,
  output logic desc_take,

  input  logic expire_valid,
  input  logic [CTX_BITS-1:0] expire_ctx,
  input  logic [SLOT_BITS-1:0] expire_slot,
  output logic expire_take,
  output logic [CONTEXTS-1:0] ctx_open,

  output logic timer_insert,
  output logic [CTX_BITS-1:0] timer_insert_ctx,
  input  logic [SLOT_BITS-1:0] timer_insert_slot,

  input  logic [PAGE_BITS:0] pages_avail,
  input  logic [PAGE_BITS-1:0] anchor_page,
  output logic resv_valid,
  output logic [PAGE_BITS:0] resv_pages,
  output logic resv_anchor,
  output logic job_push,
  output job_t job,
  input  logic job_credit,
  input  logic release_done,
  input  logic [CTX_BITS-1:0] release_ctx,

  output logic meta_push,
  output meta_t meta,
  input  logic meta_credit,

  output logic event_no_context,
  output logic event_collision,
  output logic event_duplicate,
  output logic event_completed,
  output logic event_expired,
  output logic event_hole_overflow,
  output logic event_buffer_overflow,
  output logic event_oversize,
  output logic event_closed,
  output logic event_conflict,
  output logic event_malformed
);

  typedef struct packed {
    logic expiry;
    logic lookup;
    logic [1:0] check;
    desc_t desc;
    logic [CTX_BITS-1:0] ctx;
    logic [SLOT_BITS-1:0] slot;
  } op_t;

  typedef struct packed {
    logic [UNIT_BITS-1:0] first;
    logic [UNIT_BITS-1:0] last;
    logic [16:0] end_byte;
    logic [PAGE_BITS:0] pages;
  } range_t;

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int CREDIT_BITS = $clog2(JOB_DEPTH + 1);
  localparam int META_CREDIT_BITS = $clog2(META_DEPTH + 1);

  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_closed;
  logic [6:1] stage_valid;

  // Signature clear after reset
  logic [BUCKET_BITS:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
    end else if (!clear_row[BUCKET_BITS]) begin
      clear_row <= clear_row + 1'b1;
    end
  end

  assign init_done = clear_row[BUCKET_BITS];

  // Issue slot
  // Ops enter only on one parity of cycle. That keeps the D2 and D5 signature accesses, and the
  // D3 reads and D6 writes of the other macros, on opposite cycles.
  logic issue_phase;
  logic [CREDIT_BITS-1:0] job_credits;
  logic [META_CREDIT_BITS-1:0] meta_credits;
  logic issue;
  logic job_return;
  logic meta_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_phase <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
    end
  end

  // The op at D6 is in the cycle of this slot. When it made no record, we use its metadata credit
  // here rather than one slot later. meta_return is only a few gates from the D6 flops.
  assign issue = init_done && issue_phase && (job_credits != '0) && ((meta_credits != '0) || meta_return)
              && (expire_valid || desc_valid);
  assign expire_take = issue && expire_valid;
  assign desc_take = issue && !expire_valid;

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      job_credits <= CREDIT_BITS'(JOB_DEPTH);
      meta_credits <= META_CREDIT_BITS'(META_DEPTH);
    end else begin
      job_credits <= job_credits - CREDIT_BITS'(issue) + CREDIT_BITS'(job_credit) + CREDIT_BITS'(job_return);
      meta_credits <= meta_credits - META_CREDIT_BITS'(issue) + META_CREDIT_BITS'(meta_credit)
                    + META_CREDIT_BITS'(meta_return);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  // Active signature mask
  // A new mask is taken only with no context valid and no op between D1 and D5, so that no
  // lookup or allocation in flight compares under two masks.
  logic [SIG_BITS-1:0] sig_mask;
  logic mask_load;
  logic mask_gclk;

  assign mask_load = rst || (no_context_open && (stage_valid[5:1] == '0));

  fru_clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_load),
    .test_en(test_en),
    .gclk(mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    if (rst) begin
      sig_mask <= '1;
    end else begin
      sig_mask <= cfg.sig_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      no_context_open <= 1'b1;
    end else begin
      no_context_open <= (context_valid == '0);
    end
  end

  assign ctx_open = context_valid & ~context_closed;

  // D0 to D1
  op_t issue_op;

  assign issue_op.expiry = expire_valid;
  assign issue_op.lookup = !expire_valid && (desc_check != CHECK_MALFORMED);
  assign issue_op.check = desc_check;
  assign issue_op.desc = desc;
  assign issue_op.ctx = expire_ctx;
  assign issue_op.slot = expire_slot;

  logic [BUCKET_BITS-1:0] d1_bucket;
  logic [SIG_BITS-1:0] d1_sig;

  fru_hash u_hash (
    .clk(clk),
    .test_en(test_en),
    .load(issue),
    .port(desc.port),
    .ipv6(desc.ipv6),
    .src(desc.src),
    .dst(desc.dst),
    .ident(desc.ident),
    .proto(desc.proto),
    .bucket(d1_bucket),
    .signature(d1_sig)
  );

  logic d1_gclk;
  op_t d1_op;

  fru_clock_gate u_d1_gate (
    .clk(clk),
    .enable(issue),
    .test_en(test_en),
    .gclk(d1_gclk)
  );

  always_ff @(posedge d1_gclk) begin
    d1_op <= issue_op;
  end

  // Fragment range
  range_t d1_range;
  logic [UNIT_BITS-1:0] d1_units;

  // Oversize fragments can run past unit 8191 here, but they are never trimmed or reserved.
  assign d1_units = UNIT_BITS'((17'(d1_op.desc.length) + 17'd7) >> 3);
  assign d1_range.first = d1_op.desc.offset;
  assign d1_range.last = d1_op.desc.offset + UNIT_BITS'(d1_units) - 1'b1;
  assign d1_range.end_byte = {1'b0, d1_op.desc.offset, 3'b000} + 17'(d1_op.desc.length);
  assign d1_range.pages = (PAGE_BITS+1)'(d1_range.last[UNIT_BITS-1:5])
                        - (PAGE_BITS+1)'(d1_range.first[UNIT_BITS-1:5]) + 1'b1;

  // D2 signature read and compare with the op at D4
  op_t d3_op;
  range_t d3_range;
  logic [BUCKET_BITS-1:0] d3_bucket;
  logic [SIG_BITS-1:0] d3_sig;
  logic [WAYS-1:0] d3_way_valid;
  logic [WAYS-1:0] d3_ahead_way;
  logic d3_sig_equal;

  logic [WAYS-1:0] d2_way_valid;
  logic d2_same_bucket;
  logic d2_sig_equal;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      d2_way_valid[w] = context_valid[{d1_bucket, WAY_BITS'(w)}];
    end
  end

  assign d2_same_bucket = stage_valid[4] && d3_op.lookup && (d3_bucket == d1_bucket);
  assign d2_sig_equal = ((d3_sig ^ d1_sig) & sig_mask) == '0;

  // The op at D4 settles its way this cycle. We register it here so that our D3 compare starts
  // from a flop.
  logic allocate;
  logic [WAY_BITS-1:0] alloc_way;
  logic [WAYS-1:0] d2_ahead_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      d2_ahead_way[w] = d2_same_bucket && allocate && (alloc_way == WAY_BITS'(w));
    end
  end

  logic d3_gclk;

  fru_clock_gate u_d3_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_en(test_en),
    .gclk(d3_gclk)
  );

  always_ff @(posedge d3_gclk) begin
    d3_op <= d1_op;
    d3_range <= d1_range;
    d3_bucket <= d1_bucket;
    d3_sig <= d1_sig;
    d3_way_valid <= d2_way_valid;
    d3_ahead_way <= d2_ahead_way;
    d3_sig_equal <= d2_sig_equal;
  end

  // Signature macro
  logic sig_write;
  logic [SIG_BITS*WAYS-1:0] sig_write_row;
  logic sig_ce;
  logic sig_we;
  logic [BUCKET_BITS-1:0] sig_addr;
  logic [SIG_BITS*WAYS-1:0] sig_wdata;
  logic [SIG_BITS*WAYS-1:0] sig_rdata;
  logic [BUCKET_BITS-1:0] d5_bucket;

  assign sig_ce = !init_done || sig_write || (stage_valid[2] && d1_op.lookup);
  assign sig_we = !init_done || sig_write;

  always_comb begin
    if (!init_done) begin
      sig_addr = clear_row[BUCKET_BITS-1:0];
      sig_wdata = '0;
    end else if (sig_write) begin
      sig_addr = d5_bucket;
      sig_wdata = sig_write_row;
    end else begin
      sig_addr = d1_bucket;
      sig_wdata = sig_write_row;
    end
  end

  fru_sram_64x256 u_signature (
    .clk(clk),
    .ce(sig_ce),
    .we(sig_we),
    .addr(sig_addr),
    .wdata(sig_wdata),
    .rdata(sig_rdata)
  );

  // D3 way compare
  // The op at D5 has not written its allocation yet, so its way stands in for the row's entry.
  // Its signature was compared with ours at D2.
  logic d5_alloc;
  logic [WAY_BITS-1:0] d5_way;
  logic [SIG_BITS-1:0] d5_sig;

  logic ahead_alloc;
  logic [WAYS-1:0] row_match;
  logic [WAYS-1:0] way_taken;
  logic [WAYS-1:0] way_hit;
  logic [WAY_BITS-1:0] hit_way;

  assign ahead_alloc = |d3_ahead_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      row_match[w] = ((sig_rdata[SIG_BITS*w +: SIG_BITS] ^ d3_sig) & sig_mask) == '0;
      way_taken[w] = d3_way_valid[w] || d3_ahead_way[w];
      way_hit[w] = way_taken[w] && (d3_ahead_way[w] ? d3_sig_equal : row_match[w]);
    end
  end

  // The hit vector is one-hot, so the way number is an OR of its bits.
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way = hit_way | (WAY_BITS'(w) & {WAY_BITS{way_hit[w]}});
    end
  end

  // Lowest free way, with and without the way that the op at D5 allocates
  logic free_any;
  logic [WAY_BITS-1:0] free_way;
  logic free_any_all;
  logic [WAY_BITS-1:0] free_way_all;

  always_comb begin
    free_any = 1'b0;
    free_way = '0;
    free_any_all = 1'b0;
    free_way_all = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_taken[w]) begin
        free_any = 1'b1;
        free_way = WAY_BITS'(w);
      end
      if (!d3_way_valid[w]) begin
        free_any_all = 1'b1;
        free_way_all = WAY_BITS'(w);
      end
    end
  end

  // D3 context state reads
  logic [CTX_BITS-1:0] read_ctx;
  logic state_read;

  assign read_ctx = d3_op.expiry ? d3_op.ctx : {d3_bucket, hit_way};
  assign state_read = stage_valid[3] && (d3_op.expiry || d3_op.lookup);

  logic d4_gclk;
  logic d4_hit;
  logic [WAY_BITS-1:0] d4_hit_way;
  logic d4_hit_ahead;
  logic d4_ahead_alloc;
  logic [WAYS-1:0] d4_ahead_way;
  logic d4_free_any;
  logic [WAY_BITS-1:0] d4_free_way;
  logic d4_free_any_all;
  logic [WAY_BITS-1:0] d4_free_way_all;
  logic [CTX_BITS-1:0] d4_read_ctx;
  logic [SIG_BITS*WAYS-1:0] d4_row;

  fru_clock_gate u_d4_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_en(test_en),
    .gclk(d4_gclk)
  );

  always_ff @(posedge d4_gclk) begin
    d4_hit <= |way_hit;
    d4_hit_way <= hit_way;
    d4_hit_ahead <= |(way_hit & d3_ahead_way);
    d4_ahead_alloc <= ahead_alloc;
    d4_ahead_way <= d3_ahead_way;
    d4_free_any <= free_any;
    d4_free_way <= free_way;
    d4_free_any_all <= free_any_all;
    d4_free_way_all <= free_way_all;
    d4_read_ctx <= read_ctx;
    d4_row <= sig_rdata;
  end

  // Context state macros
  logic state_write;
  logic pair_write;
  logic [CTX_BITS-1:0] d5_ctx;
  logic [255:0] pair_rdata;
  logic [255:0] pair_wdata;
  record_t record_rdata;
  record_t record_wdata;
  hole_list_t holes_rdata;
  hole_list_t holes_wdata;
  logic [255:0] holes_word;

  fru_sram_256x256 u_address_pair (
    .clk(clk),
    .ce(state_read || pair_write),
    .we(pair_write),
    .addr(pair_write ? d5_ctx : read_ctx),
    .wdata(pair_wdata),
    .rdata(pair_rdata)
  );

  fru_sram_256x128 u_record (
    .clk(clk),
    .ce(state_read || state_write),
    .we(state_write),
    .addr(state_write ? d5_ctx : read_ctx),
    .wdata(record_wdata),
    .rdata(record_rdata)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] holes_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign holes_word = 256'(holes_wdata);
  assign holes_rdata = holes_read_word[$bits(hole_list_t)-1:0];

  fru_sram_256x256 u_hole_list (
    .clk(clk),
    .ce(state_read || state_write),
    .we(state_write),
    .addr(state_write ? d5_ctx : read_ctx),
    .wdata(holes_word),
    .rdata(holes_read_word)
  );

  // D4 allocation check
  // The op ahead chose its way assuming its reservation would hold. If it failed, its way is
  // free after all and we choose again among all free ways.
  logic d6_alloc_ok;
  logic ahead_failed;
  logic lookup_hit;
  logic alloc_free;

  assign ahead_failed = d4_ahead_alloc && !d6_alloc_ok;
  assign lookup_hit = d4_hit && !(ahead_failed && d4_hit_ahead);
  assign alloc_free = ahead_failed ? d4_free_any_all : d4_free_any;
  assign alloc_way = ahead_failed ? d4_free_way_all : d4_free_way;
  assign allocate = d3_op.lookup && !lookup_hit && alloc_free && (d3_op.check != CHECK_OVERSIZE);

  // D4 forwarding from the op at D6
  logic d6_write;
  logic d6_close;
  record_t record_next;
  logic same_ahead;
  logic [255:0] stored_pair;
  record_t stored_record;
  logic key_equal;
  logic context_open;

  assign same_ahead = stage_valid[6] && (d5_ctx == d4_read_ctx);
  assign stored_pair = (same_ahead && d6_alloc_ok) ? pair_wdata : pair_rdata;
  assign stored_record = (same_ahead && d6_write) ? record_next : record_rdata;

  assign key_equal = (stored_pair == {d3_op.desc.src, d3_op.desc.dst})
                  && (stored_record.ident == d3_op.desc.ident)
                  && (stored_record.port == d3_op.desc.port)
                  && (stored_record.ipv6 == d3_op.desc.ipv6)
                  && (d3_op.desc.ipv6 || (stored_record.proto == d3_op.desc.proto));

  assign context_open = context_valid[d4_read_ctx] && !context_closed[d4_read_ctx]
                     && !(same_ahead && d6_close);

  // Hole-list engine, D4 to D6
  logic fresh_list;
  hole_list_t holes_list;
  hole_list_t holes_prior;
  logic holes_conflict;
  logic holes_duplicate;
  logic holes_overflow;
  logic holes_complete;
  logic holes_first_open;
  logic holes_last_open;
  logic [UNIT_BITS:0] holes_covered;

  assign fresh_list = d3_op.lookup && !lookup_hit;

  fru_holes u_holes (
    .clk(clk),
    .test_en(test_en),
    .load(stage_valid[4]),
    .forward(same_ahead && d6_write),
    .fresh(fresh_list),
    .read_list(holes_rdata),
    .fragment_first(d3_range.first),
    .fragment_last(d3_range.last),
    .final_fragment(!d3_op.desc.more),
    .end_byte(d3_range.end_byte),
    .total_valid(!fresh_list && stored_record.total_valid),
    .total(stored_record.total),
    .compute(stage_valid[5]),
    .list(holes_list),
    .prior_list(holes_prior),
    .conflict(holes_conflict),
    .duplicate(holes_duplicate),
    .overflow(holes_overflow),
    .complete(holes_complete),
    .first_unit_open(holes_first_open),
    .last_unit_open(holes_last_open),
    .covered(holes_covered)
  );

  // D4 to D5 register
  logic d5_gclk;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t d5_op;
  range_t d5_range;
  /* verilator lint_on UNUSEDSIGNAL */
  logic d5_hit;
  logic d5_key_equal;
  logic d5_open;
  logic d5_slot_match;
  logic [255:0] d5_pair;
  record_t d5_record;
  logic [WAYS-1:0] d5_ahead_way;
  logic [SIG_BITS-1:0] d5_ahead_sig;

  fru_clock_gate u_d5_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_en(test_en),
    .gclk(d5_gclk)
  );

  always_ff @(posedge d5_gclk) begin
    d5_op <= d3_op;
    d5_range <= d3_range;
    d5_bucket <= d3_bucket;
    d5_sig <= d3_sig;
    d5_alloc <= allocate;
    d5_way <= lookup_hit ? d4_hit_way : alloc_way;
    d5_ctx <= d3_op.expiry ? d3_op.ctx : {d3_bucket, lookup_hit ? d4_hit_way : alloc_way};
    d5_hit <= lookup_hit;
    d5_key_equal <= key_equal;
    d5_open <= context_open;
    d5_slot_match <= stored_record.slot == d3_op.slot;
    d5_pair <= d3_op.expiry ? stored_pair : {d3_op.desc.src, d3_op.desc.dst};
    d5_record <= stored_record;
    d5_ahead_way <= d4_ahead_way;
    d5_ahead_sig <= d5_sig;
  end

  // D5 reservation and allocation
  logic existing;
  logic [PAGE_BITS:0] pages_needed;
  logic reserve;
  logic reserve_ok;
  logic alloc_ok;

  assign existing = d5_op.lookup && d5_hit && d5_key_equal && d5_open && (d5_op.check == CHECK_OK);
  assign pages_needed = d5_range.pages + (PAGE_BITS+1)'(d5_alloc);
  assign reserve = stage_valid[5] && (existing || d5_alloc);
  assign reserve_ok = pages_needed <= pages_avail;
  assign alloc_ok = stage_valid[5] && d5_alloc && reserve_ok;

  assign resv_valid = reserve && reserve_ok;
  assign resv_pages = pages_needed;
  assign resv_anchor = alloc_ok;
  assign timer_insert = alloc_ok;
  assign timer_insert_ctx = d5_ctx;

  // D5 signature row write
  // The row was read before the op ahead wrote its allocation, so its way and signature are put
  // back in along with ours.
  always_comb begin
    sig_write_row = d4_row;
    for (int w = 0; w < WAYS; w++) begin
      if (d5_ahead_way[w]) begin
        sig_write_row[SIG_BITS*w +: SIG_BITS] = d5_ahead_sig;
      end
    end
    // Fixed selects in a loop rather than a select at d5_way. The mutation check simulates the
    // design as Yosys reads it, and Verilator gets the negative-base select written for the latter wrong.
    for (int w = 0; w < WAYS; w++) begin
      if (d5_way == WAY_BITS'(w)) begin
        sig_write_row[SIG_BITS*w +: SIG_BITS] = d5_sig;
      end
    end
  end

  assign sig_write = alloc_ok;

  // D5 to D6 register
  logic d6_reserve_ok;
  logic [PAGE_BITS:0] d6_reserved;
  logic [PAGE_BITS-1:0] d6_anchor;
  logic [SLOT_BITS-1:0] d6_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      d6_alloc_ok <= 1'b0;
    end else if (stage_valid[5]) begin
      d6_alloc_ok <= alloc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      d6_reserve_ok <= reserve_ok;
      d6_reserved <= (reserve && reserve_ok) ? pages_needed : '0;
      d6_anchor <= d5_alloc ? anchor_page : d5_record.anchor;
      d6_slot <= d5_alloc ? timer_insert_slot : d5_record.slot;
    end
  end

  // D6 outcome
  logic fragment;
  logic oversize;
  logic on_context;
  logic keep_all;
  logic drop;
  logic [2:0] drop_reason;
  logic expire_now;
  logic payload_write;
  logic fresh_context;

  assign fragment = stage_valid[6] && !d5_op.expiry;
  assign oversize = d5_op.check == CHECK_OVERSIZE;
  assign on_context = d5_op.lookup && d5_hit && d5_key_equal && d5_open;
  assign keep_all = cfg.policy_last[d5_op.desc.port];
  assign fresh_context = d5_alloc && d6_alloc_ok;

  assign d6_write = fragment && (fresh_context
                 || (on_context && !oversize && d6_reserve_ok && !holes_conflict && !holes_overflow));
  assign expire_now = stage_valid[6] && d5_op.expiry && d5_open && d5_slot_match;

  always_comb begin
    drop = 1'b0;
    drop_reason = REASON_NONE;
    if (expire_now) begin
      drop = 1'b1;
      drop_reason = REASON_EXPIRED;
    end else if (fragment && on_context) begin
      if (oversize) begin
        drop = 1'b1;
        drop_reason = REASON_OVERSIZE;
      end else if (!d6_reserve_ok) begin
        drop = 1'b1;
        drop_reason = REASON_BUFFER_OVERFLOW;
      end else if (!holes_conflict && holes_overflow) begin
        drop = 1'b1;
        drop_reason = REASON_HOLE_OVERFLOW;
      end
    end
  end

  assign d6_close = drop || (d6_write && holes_complete);
  assign payload_write = d6_write && (keep_all || !holes_duplicate);

  // D6 record update
  // A final fragment may end inside its last unit. Its pad bytes are taken off only when that unit
  // is new to the context.
  record_t record_base;
  logic [15:0] pad_bytes;
  logic [16:0] new_bytes;
  logic [16:0] received_sum;

  always_comb begin
    record_base = d5_record;
    if (d5_alloc) begin
      record_base = '0;
      record_base.ident = d5_op.desc.ident;
      record_base.proto = d5_op.desc.proto;
      record_base.port = d5_op.desc.port;
      record_base.ipv6 = d5_op.desc.ipv6;
      record_base.first_arrival = d5_op.desc.arrival;
      record_base.anchor = d6_anchor;
      record_base.slot = d6_slot;
    end
  end

  assign pad_bytes = (!d5_op.desc.more && holes_last_open && (d5_op.desc.length[2:0] != 3'd0))
                   ? 16'(4'd8 - {1'b0, d5_op.desc.length[2:0]}) : 16'd0;
  assign new_bytes = {holes_covered, 3'b000} - 17'(pad_bytes);
  assign received_sum = {1'b0, record_base.received} + new_bytes;

  always_comb begin
    record_next = record_base;
    record_next.received = received_sum[16] ? 16'hffff : received_sum[15:0];
    if (!d5_op.desc.more && !record_base.total_valid) begin
      record_next.total_valid = 1'b1;
      record_next.total = d5_range.end_byte[15:0];
    end
    if ((d5_range.first == '0) && payload_write && (keep_all || holes_first_open)) begin
      record_next.proto = d5_op.desc.proto;
    end
    record_next.complete = holes_complete;
  end

  // D6 macro writes
  assign state_write = d6_write;
  assign pair_write = fragment && fresh_context;
  assign pair_wdata = d5_pair;
  assign record_wdata = record_next;
  assign holes_wdata = holes_list;

  // D6 payload job and egress record
  /* verilator lint_off UNUSEDSIGNAL */
  record_t record_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_out = d6_write ? record_next : record_base;

  assign job_push = fragment || expire_now;
  assign meta_push = d6_close;
  assign job_return = stage_valid[6] && !job_push;
  assign meta_return = stage_valid[6] && !meta_push;

  always_comb begin
    job.has_payload = !d5_op.expiry;
    job.write = payload_write;
    job.keep_all = keep_all;
    job.ctx = d5_ctx;
    job.anchor = d6_anchor;
    job.offset = d5_op.desc.offset;
    job.length = d5_op.desc.length;
    job.holes = holes_prior;
    job.reserved = d6_reserved;
    job.has_record = d6_close;
    job.reason = drop_reason;
    job.total = drop ? 16'd0 : record_out.total;
    job.slot = d6_slot;
  end

  always_comb begin
    meta.reason = drop_reason;
    meta.port = record_out.port;
    meta.ipv6 = record_out.ipv6;
    meta.src = d5_pair[255:128];
    meta.dst = d5_pair[127:0];
    meta.ident = record_out.ident;
    meta.proto = record_out.proto;
    meta.length = drop ? record_out.received : record_out.total;
    meta.arrival = record_out.first_arrival;
  end

  // Context flags
  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= '0;
      context_closed <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (release_done && (release_ctx == CTX_BITS'(c))) begin
          context_valid[c] <= 1'b0;
          context_closed[c] <= 1'b0;
        end else if (alloc_ok && (d5_ctx == CTX_BITS'(c))) begin
          context_valid[c] <= 1'b1;
          context_closed[c] <= 1'b0;
        end else if (d6_close && (d5_ctx == CTX_BITS'(c))) begin
          context_closed[c] <= 1'b1;
        end
      end
    end
  end

  // Counters
  // Oversize fragments are counted once as oversize, whatever the lookup found.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_no_context <= 1'b0;
      event_collision <= 1'b0;
      event_duplicate <= 1'b0;
      event_completed <= 1'b0;
      event_expired <= 1'b0;
      event_hole_overflow <= 1'b0;
      event_buffer_overflow <= 1'b0;
      event_oversize <= 1'b0;
      event_closed <= 1'b0;
      event_conflict <= 1'b0;
    end else begin
      event_no_context <= fragment && d5_op.lookup && !oversize && !d5_hit && !d5_alloc;
      event_collision <= fragment && d5_op.lookup && !oversize && d5_hit && !d5_key_equal;
      event_duplicate <= d6_write && holes_duplicate;
      event_completed <= d6_write && holes_complete;
      event_expired <= expire_now;
      event_hole_overflow <= drop && (drop_reason == REASON_HOLE_OVERFLOW);
      event_buffer_overflow <= (fragment && !oversize && d5_alloc && !d6_alloc_ok)
                            || (drop && (drop_reason == REASON_BUFFER_OVERFLOW));
      event_oversize <= fragment && oversize;
      event_closed <= fragment && d5_op.lookup && !oversize && d5_hit && d5_key_equal && !d5_open;
      event_conflict <= fragment && on_context && !oversize && d6_reserve_ok && holes_conflict;
    end
  end

  // The ingress counts malformed fragments.
  assign event_malformed = 1'b0;

endmodule
