// Payload buffer manager: places fragment payload in 256-byte pages over eight 16-byte banks.
// A walker resolves each job's pages ahead of its payload, and a planner turns the job into one
// plan a beat with its words, unit masks and bank addresses. A word that keeps one old 8-byte
// unit gets an edge slot, which reads the old word early and takes every later write to it, so a
// beat is only taken once its merge data is in hand and the write stage never stalls.
module fru_buffer import fru_pkg::*; #(
  parameter int RECORD_CREDITS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic pay_valid,
  input  logic [255:0] pay_data,
  input  logic pay_last,
  output logic pay_ready,

  input  logic job_push,
  input  job_t job,
  output logic job_credit,
  output logic [PAGE_BITS:0] pages_avail,
  output logic [PAGE_BITS-1:0] anchor_page,
  input  logic resv_valid,
  input  logic [PAGE_BITS:0] resv_pages,
  input  logic resv_anchor,
  output logic release_done,
  output logic [CTX_BITS-1:0] release_ctx,

  output logic wheel_clear,
  output logic [CTX_BITS-1:0] wheel_clear_ctx,
  output logic [SLOT_BITS-1:0] wheel_clear_slot,
  input  logic wheel_clear_ready,

  output logic record_push,
  output logic [CTX_BITS-1:0] record_ctx,
  output logic [PAGE_BITS-1:0] record_anchor,
  output logic [SLOT_BITS-1:0] record_slot,
  output logic [2:0] record_reason,
  output logic [15:0] record_total,
  output logic [1:0] record_rotation,
  input  logic record_credit,

  input  logic release_request,
  input  logic [CTX_BITS-1:0] release_request_ctx,
  input  logic [PAGE_BITS-1:0] release_request_anchor,
  input  logic [SLOT_BITS-1:0] release_request_slot,
  output logic release_request_ready,

  input  logic lookup_valid,
  input  logic [CTX_BITS-1:0] lookup_ctx,
  input  logic [PAGE_INDEX_BITS-1:0] lookup_index,
  output logic [PAGE_BITS-1:0] lookup_page,

  output logic [BANKS-1:0] bank_free,
  input  logic [BANKS-1:0] bank_read,
  input  logic [BANKS*8-1:0] bank_read_addr,
  output logic [BANKS*128-1:0] bank_rdata,

  output logic event_framing
);

  localparam int QUEUE_BITS = $clog2(JOB_DEPTH);
  // A new context's first job can hold the walker for four cycles (a pop clash with the context
  // unit, the page allocation of the job ahead, the anchor set-up and the lookup). The planner
  // meanwhile takes two jobs of one or two pages each, so four pages run dry. Eight let the walker
  // build a lead between such jobs, and the sustained workload uses six.
  localparam int PAGE_FIFO_DEPTH = 8;
  localparam int PAGE_FIFO_BITS = $clog2(PAGE_FIFO_DEPTH);
  localparam int PLAN_DEPTH = 8;
  localparam int PLAN_BITS = $clog2(PLAN_DEPTH);
  localparam int SLOTS = 8;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic data;
    logic last;
    logic misaligned;
    logic [2:0] write;
    logic [2:0][1:0] mask;
    logic [2:0][2:0] bank;
    logic [2:0][7:0] addr;
    logic [2:0][SLOT_INDEX_BITS-1:0] slot;
    logic [1:0] slots_used;
    logic record;
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [SLOT_BITS-1:0] wheel_slot;
    logic [2:0] reason;
    logic [15:0] total;
  } plan_t;

  typedef struct packed {
    logic data;
    logic last;
    logic misaligned;
    logic [2:0][1:0] mask;
    logic [2:0][3:0] word;
    logic [2:0] upper;
    logic [1:0] pages_needed;
    logic [1:0] page_pops;
    logic [1:0] rotation;
    logic record;
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [SLOT_BITS-1:0] wheel_slot;
    logic [2:0] reason;
    logic [15:0] total;
  } shape_t;

  // job queue
  job_t queue [JOB_DEPTH];
  logic [QUEUE_BITS:0] write_ptr;
  logic [QUEUE_BITS:0] walk_ptr;
  logic [QUEUE_BITS:0] emit_ptr;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_queue
    logic gclk;
    job_t entry;
    fru_clock_gate u_gate (.clk(clk), .enable(job_push && write_ptr[QUEUE_BITS-1:0] == QUEUE_BITS'(i)), .test_en(test_en), .gclk(gclk));
    always_ff @(posedge gclk) entry <= job;
    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr <= '0;
    else if (job_push) write_ptr <= write_ptr + 1'b1;
  end

  // page table
  logic write_lookup;
  logic [CTX_BITS-1:0] walk_ctx;
  logic [PAGE_INDEX_BITS-1:0] walk_key;
  logic write_hit;
  logic [PAGE_BITS-1:0] write_page;
  logic [PAGE_BITS-1:0] query_page;
  logic query_valid;
  logic anchor_init;
  logic [PAGE_BITS:0] free_count;
  logic anchor_pop;
  logic alloc;
  logic [PAGE_BITS-1:0] alloc_page;
  logic release_start;
  logic page_release_done;

  logic wk2_valid;
  logic [CTX_BITS-1:0] wk2_ctx;
  logic [PAGE_INDEX_BITS-1:0] wk2_index;
  logic [PAGE_BITS-1:0] wk2_anchor;
  logic wk2_last;
  logic [PAGE_BITS:0] wk2_reserved;
  logic wk2_new_anchor;
  logic wk2_same;

  logic [CTX_BITS-1:0] release_ctx_q;
  logic [SLOT_BITS-1:0] release_slot_q;

  assign anchor_pop = resv_valid && resv_anchor;

  fru_page_table u_pages (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .write_lookup(write_lookup),
    .write_lookup_ctx(walk_ctx),
    .write_lookup_index(walk_key),
    .write_hit(write_hit),
    .write_page(write_page),
    .drain_lookup(lookup_valid),
    .drain_lookup_ctx(lookup_ctx),
    .drain_lookup_index(lookup_index),
    .drain_page(lookup_page),
    .query_page(query_page),
    .query_valid(query_valid),
    .anchor_init(anchor_init),
    .anchor_init_ctx(walk_ctx),
    .anchor_init_page(query_page),
    .free_head(anchor_page),
    .free_count(free_count),
    .anchor_pop(anchor_pop),
    .alloc(alloc),
    .alloc_ctx(wk2_ctx),
    .alloc_index(wk2_index),
    .alloc_anchor(wk2_anchor),
    .alloc_page(alloc_page),
    .release_start(release_start),
    .release_ctx(release_request_ctx),
    .release_anchor(release_request_anchor),
    .release_done(page_release_done)
  );

  // page walker
  // Stage one looks up {ctx, page index} for every page that a writing job spans, oldest job first.
  // Stage two takes the registered result, allocates a page on a miss and queues it for the planner.
  /* verilator lint_off UNUSEDSIGNAL */
  job_t walk_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic walk_pending;
  logic walk_write;
  logic walk_owned;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] walk_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAGE_INDEX_BITS-1:0] walk_first;
  logic [PAGE_INDEX_BITS-1:0] walk_last;
  logic walk_started;
  logic [PAGE_INDEX_BITS-1:0] walk_page;
  logic walk_new_anchor;
  logic anchor_unset;
  logic anchor_setup;
  logic walk_room;
  logic walk_skip;
  logic walk_need;
  logic walk_stall;
  logic wk2_done;
  logic walk_done;
  logic [PAGE_BITS:0] walk_pops;
  logic [PAGE_BITS:0] pops_total;
  logic [PAGE_BITS-1:0] last_page;
  logic [PAGE_BITS-1:0] wk2_page;
  logic [PAGE_BITS:0] return_walk;
  logic [PAGE_BITS:0] return_skip;
  logic [PAGE_FIFO_BITS:0] page_count;

  assign walk_job = queue[walk_ptr[QUEUE_BITS-1:0]];
  assign walk_pending = walk_ptr != write_ptr;
  assign walk_write = walk_job.has_payload && walk_job.write && walk_job.length != '0;
  assign walk_owned = walk_write || walk_job.has_record;
  assign walk_end = {1'b0, walk_job.offset, 3'b000} + {1'b0, walk_job.length} - 17'd1;
  assign walk_first = walk_job.offset[10:5];
  assign walk_last = walk_end[13:8];
  assign walk_ctx = walk_job.ctx;
  assign walk_key = walk_started ? walk_page : walk_first;
  assign query_page = walk_job.anchor;

  // The context unit takes the free-list head for a new context in any cycle, so a page that
  // stage two needs at the same time waits one cycle and the walker holds.
  assign walk_need = wk2_valid && !wk2_same && !write_hit;
  assign walk_stall = walk_need && anchor_pop;
  assign wk2_done = wk2_valid && !walk_stall;

  // An anchor is set up only in a cycle without an allocation, so the page table writes one
  // owner at a time.
  assign anchor_unset = walk_pending && walk_owned && !walk_started && !query_valid;
  assign anchor_setup = anchor_unset && !walk_need;
  assign anchor_init = anchor_setup;
  assign walk_room = (page_count + (PAGE_FIFO_BITS+1)'(wk2_valid)) < (PAGE_FIFO_BITS+1)'(PAGE_FIFO_DEPTH);
  assign write_lookup = walk_pending && walk_write && !anchor_unset && walk_room && !walk_stall;
  assign walk_skip = walk_pending && !walk_write && !walk_stall && (!anchor_unset || anchor_setup);
  assign walk_done = walk_skip || (write_lookup && walk_key == walk_last);

  function automatic logic [1:0] bank_rotation(input logic [CTX_BITS-1:0] ctx);
    return ctx[1:0] ^ ctx[3:2] ^ ctx[5:4] ^ ctx[7:6];
  endfunction

  function automatic logic [PAGE_BITS:0] saturate(input logic [PAGE_BITS:0] a, input logic [PAGE_BITS:0] b);
    return a > b ? a - b : '0;
  endfunction

  assign return_skip = walk_skip ? saturate(walk_job.reserved, {{PAGE_BITS{1'b0}}, anchor_setup}) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_ptr <= '0;
      walk_started <= 1'b0;
      walk_new_anchor <= 1'b0;
      wk2_valid <= 1'b0;
    end else begin
      wk2_valid <= write_lookup || walk_stall;
      if (walk_done) begin
        walk_ptr <= walk_ptr + 1'b1;
        walk_started <= 1'b0;
        walk_new_anchor <= 1'b0;
      end else if (anchor_setup && walk_write) begin
        walk_started <= 1'b1;
        walk_new_anchor <= 1'b1;
        walk_page <= walk_first;
      end else if (write_lookup) begin
        walk_started <= 1'b1;
        walk_page <= walk_key + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_lookup) begin
      wk2_ctx <= walk_job.ctx;
      wk2_index <= walk_key;
      wk2_anchor <= walk_job.anchor;
      wk2_last <= walk_key == walk_last;
      wk2_reserved <= walk_job.reserved;
      wk2_new_anchor <= walk_new_anchor;
      wk2_same <= wk2_valid && wk2_ctx == walk_job.ctx && wk2_index == walk_key;
    end
  end

  // A job whose last page matches the next job's first page is looked up before the first
  // allocation lands, so stage two reuses the page it has just resolved.
  assign alloc = walk_need && !anchor_pop;
  assign wk2_page = wk2_same ? last_page : (write_hit ? write_page : alloc_page);
  assign pops_total = walk_pops + {{PAGE_BITS{1'b0}}, alloc};
  assign return_walk = (wk2_done && wk2_last) ? saturate(wk2_reserved, pops_total + {{PAGE_BITS{1'b0}}, wk2_new_anchor}) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pops <= '0;
    end else if (wk2_done) begin
      walk_pops <= wk2_last ? '0 : pops_total;
      last_page <= wk2_page;
    end
  end

  // reservation ledger
  logic [PAGE_BITS:0] reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      pages_avail <= '0;
    end else begin
      reserved <= reserved + (resv_valid ? resv_pages : '0) - {{PAGE_BITS{1'b0}}, anchor_pop}
                  - {{PAGE_BITS{1'b0}}, alloc} - return_walk - return_skip;
      pages_avail <= free_count - reserved;
    end
  end

  // page FIFO between walker and planner
  logic [PAGE_BITS-1:0] page_fifo [PAGE_FIFO_DEPTH];
  logic [PAGE_FIFO_BITS-1:0] page_read;
  logic [PAGE_FIFO_BITS-1:0] page_write;
  logic [1:0] page_pops;
  logic [PAGE_BITS-1:0] page_current;
  logic [PAGE_BITS-1:0] page_following;

  assign page_current = page_fifo[page_read];
  assign page_following = page_fifo[page_read + 1'b1];

  always_ff @(posedge clk) begin
    if (rst) begin
      page_read <= '0;
      page_write <= '0;
      page_count <= '0;
    end else begin
      if (wk2_done) page_write <= page_write + 1'b1;
      page_read <= page_read + PAGE_FIFO_BITS'(page_pops);
      page_count <= page_count + (PAGE_FIFO_BITS+1)'(wk2_done) - (PAGE_FIFO_BITS+1)'(page_pops);
    end
  end

  always_ff @(posedge clk) begin
    if (wk2_done) page_fifo[page_write] <= wk2_page;
  end

  // planner
  /* verilator lint_off UNUSEDSIGNAL */
  job_t emit_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic emit_pending;
  logic [10:0] emit_beat;
  logic [PAGE_INDEX_BITS-1:0] emit_page;
  logic carry_kept;
  logic has_data;
  logic writes;
  logic [10:0] beats_minus1;
  logic is_last;
  logic [13:0] units;
  logic [13:0] relative;
  logic [15:0] first_unit;
  logic [5:0] hole;
  logic [3:0] kept;
  logic [2:0][1:0] kept_mask;
  logic [2:0][1:0] unwritten;
  logic [1:0] rotation;
  logic [11:0] low_word;
  logic [2:0][11:0] word;
  logic [2:0][1:0] mask;
  logic [2:0] upper;
  logic [2:0] partial;
  logic [PAGE_INDEX_BITS-1:0] page_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] emit_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAGE_INDEX_BITS-1:0] emit_last;
  logic [PAGE_INDEX_BITS-1:0] next_page;
  logic [1:0] pages_needed;
  logic [1:0] slots_needed;
  logic [SLOT_INDEX_BITS-1:0] slot_head;
  logic [SLOT_INDEX_BITS-1:0] slot_tail;
  logic [SLOT_INDEX_BITS:0] slot_count;
  logic [SLOT_INDEX_BITS:0] slots_freed;
  logic [3:0] record_credits;
  logic [PLAN_BITS:0] plan_count;
  logic emit;
  plan_t new_plan;

  assign emit_job = queue[emit_ptr[QUEUE_BITS-1:0]];
  // The planner may run on the job that the walker is still resolving, because a job can span
  // more pages than the page FIFO holds. Its last beat needs the last page, which the walker
  // only queues after it has moved on.
  assign emit_pending = emit_ptr != walk_ptr || (walk_pending && walk_write);
  assign has_data = emit_job.has_payload && emit_job.length != '0;
  assign writes = has_data && emit_job.write;
  assign beats_minus1 = 11'((emit_job.length - 16'd1) >> 5);
  assign is_last = !has_data || emit_beat == beats_minus1;
  assign units = 14'((17'(emit_job.length) + 17'd7) >> 3);
  assign relative = {1'b0, emit_beat, 2'b00};
  assign first_unit = 16'(emit_job.offset) + {2'b00, relative};

  // Hole membership of the units from one before the beat to one after it. A unit that is
  // still in a hole has never been written, so a word whose other unit is in a hole is written
  // whole and needs no read of its old contents.
  // Each hole is compared once, as its distance from the unit before the beat.
  always_comb begin
    logic signed [17:0] base;
    logic signed [17:0] to_first;
    logic signed [17:0] to_last;
    logic signed [17:0] position;
    base = signed'({2'b00, first_unit}) - 18'sd1;
    hole = '0;
    for (int h = 0; h < HOLES; h++) begin
      to_first = signed'({2'b00, emit_job.holes[h].first}) - base;
      to_last = signed'({2'b00, emit_job.holes[h].last}) - base;
      for (int j = 0; j < 6; j++) begin
        position = 18'(j);
        if (to_first <= position && to_last >= position) hole[j] = 1'b1;
      end
    end
    for (int j = 0; j < 4; j++) kept[j] = writes && (relative + 14'(j)) < units && (emit_job.keep_all || hole[j+1]);
  end

  // Each context's words are rotated over the banks by an even amount, so that datagrams cut at
  // the same offsets do not all meet on the same banks.
  assign rotation = bank_rotation(emit_job.ctx);

  assign low_word = 12'(emit_job.offset[12:1]) + {emit_beat, 1'b0};
  assign word[0] = low_word;
  assign word[1] = low_word + 12'd1;
  assign word[2] = low_word + 12'd2;

  always_comb begin
    if (emit_job.offset[0]) begin
      kept_mask[0] = {kept[0], carry_kept};
      kept_mask[1] = {kept[2], kept[1]};
      kept_mask[2] = is_last ? {1'b0, kept[3]} : 2'b00;
      unwritten[0] = hole[1:0];
      unwritten[1] = hole[3:2];
      unwritten[2] = hole[5:4];
    end else begin
      kept_mask[0] = {kept[1], kept[0]};
      kept_mask[1] = {kept[3], kept[2]};
      kept_mask[2] = 2'b00;
      unwritten[0] = hole[2:1];
      unwritten[1] = hole[4:3];
      unwritten[2] = 2'b00;
    end
    for (int j = 0; j < 3; j++) mask[j] = kept_mask[j] == 2'b00 ? 2'b00 : (kept_mask[j] | unwritten[j]);
  end

  assign emit_end = {1'b0, emit_job.offset, 3'b000} + {1'b0, emit_job.length} - 17'd1;
  assign emit_last = emit_end[13:8];
  assign page_index = emit_beat == '0 ? emit_job.offset[10:5] : emit_page;
  assign next_page = word[2][9:4];

  always_comb begin
    for (int j = 0; j < 3; j++) upper[j] = word[j][9:4] != page_index;
  end

  always_comb begin
    if (!writes) pages_needed = 2'd0;
    else if (is_last) pages_needed = 2'(emit_last - page_index) + 2'd1;
    else if (|(upper & {|mask[2], |mask[1], |mask[0]})) pages_needed = 2'd2;
    else pages_needed = 2'd1;
  end

  // The shape register splits the planner in two: the first half works out the words and masks of
  // a beat from its job, the second places them in banks and edge slots.
  shape_t shape;
  shape_t new_shape;
  logic shape_valid;
  logic shape_load;

  always_comb begin
    new_shape.data = has_data;
    new_shape.last = is_last;
    new_shape.misaligned = emit_job.offset[0];
    for (int j = 0; j < 3; j++) begin
      new_shape.mask[j] = mask[j];
      new_shape.word[j] = word[j][3:0];
    end
    new_shape.upper = upper;
    new_shape.pages_needed = pages_needed;
    if (!writes) new_shape.page_pops = 2'd0;
    else if (is_last) new_shape.page_pops = pages_needed;
    else new_shape.page_pops = {1'b0, next_page != page_index};
    new_shape.rotation = rotation;
    new_shape.record = is_last && emit_job.has_record;
    new_shape.ctx = emit_job.ctx;
    new_shape.anchor = emit_job.anchor;
    new_shape.wheel_slot = emit_job.slot;
    new_shape.reason = emit_job.reason;
    new_shape.total = emit_job.total;
  end

  // A job leaves the queue with its last beat, which must wait until the walker is done with it.
  assign shape_load = emit_pending && (!is_last || emit_ptr != walk_ptr) && (!shape_valid || emit);

  always_ff @(posedge clk) begin
    if (rst) begin
      shape_valid <= 1'b0;
      emit_ptr <= '0;
      emit_beat <= '0;
      carry_kept <= 1'b0;
      job_credit <= 1'b0;
    end else begin
      shape_valid <= shape_load || (shape_valid && !emit);
      job_credit <= shape_load && is_last;
      if (shape_load) begin
        if (is_last) begin
          emit_ptr <= emit_ptr + 1'b1;
          emit_beat <= '0;
          carry_kept <= 1'b0;
        end else begin
          emit_beat <= emit_beat + 11'd1;
          emit_page <= next_page;
          carry_kept <= kept[3];
        end
      end
    end
  end

  logic shape_gclk;
  fru_clock_gate u_shape_gate (.clk(clk), .enable(shape_load), .test_en(test_en), .gclk(shape_gclk));
  always_ff @(posedge shape_gclk) shape <= new_shape;

  always_comb begin
    for (int j = 0; j < 3; j++) partial[j] = shape.mask[j] == 2'b01 || shape.mask[j] == 2'b10;
  end

  assign slots_needed = {1'b0, partial[0]} + {1'b0, partial[1]} + {1'b0, partial[2]};

  assign emit = shape_valid
                && plan_count < (PLAN_BITS+1)'(PLAN_DEPTH)
                && page_count >= (PAGE_FIFO_BITS+1)'(shape.pages_needed)
                && (SLOT_INDEX_BITS+1)'(SLOTS) - slot_count >= (SLOT_INDEX_BITS+1)'(slots_needed)
                && !(shape.record && record_credits == '0);

  assign page_pops = emit ? shape.page_pops : 2'd0;

  always_comb begin
    logic [SLOT_INDEX_BITS-1:0] slot;
    slot = slot_tail;
    new_plan.data = shape.data;
    new_plan.last = shape.last;
    new_plan.misaligned = shape.misaligned;
    for (int j = 0; j < 3; j++) begin
      new_plan.write[j] = |shape.mask[j];
      new_plan.mask[j] = shape.mask[j];
      new_plan.bank[j] = shape.word[j][2:0] + {shape.rotation, 1'b0};
      new_plan.addr[j] = {shape.upper[j] ? page_following : page_current, shape.word[j][3]};
      new_plan.slot[j] = slot;
      if (partial[j]) slot = slot + 1'b1;
    end
    new_plan.slots_used = slots_needed;
    new_plan.record = shape.record;
    new_plan.ctx = shape.ctx;
    new_plan.anchor = shape.anchor;
    new_plan.wheel_slot = shape.wheel_slot;
    new_plan.reason = shape.reason;
    new_plan.total = shape.total;
  end

  always_ff @(posedge clk) begin
    if (rst) record_credits <= 4'(RECORD_CREDITS);
    else record_credits <= record_credits + {3'b000, record_credit} - {3'b000, emit && new_plan.record};
  end

  // plan FIFO
  plan_t plans [PLAN_DEPTH];
  logic [PLAN_BITS-1:0] plan_read;
  logic [PLAN_BITS-1:0] plan_write;
  plan_t head;
  logic head_valid;
  logic accept;
  logic plan_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t candidate;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head = plans[plan_read];
  assign head_valid = plan_count != '0;
  assign accept = pay_valid && pay_ready && head_valid && head.data;
  assign plan_pop = accept || (head_valid && !head.data);

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_read <= '0;
      plan_write <= '0;
      plan_count <= '0;
    end else begin
      if (emit) plan_write <= plan_write + 1'b1;
      if (plan_pop) plan_read <= plan_read + 1'b1;
      plan_count <= plan_count + (PLAN_BITS+1)'(emit) - (PLAN_BITS+1)'(plan_pop);
    end
  end

  for (genvar i = 0; i < PLAN_DEPTH; i++) begin : g_plan
    logic gclk;
    plan_t entry;
    fru_clock_gate u_gate (.clk(clk), .enable(emit && plan_write == PLAN_BITS'(i)), .test_en(test_en), .gclk(gclk));
    always_ff @(posedge gclk) entry <= new_plan;
    assign plans[i] = entry;
  end

  // edge slots
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_done_next;
  logic [SLOTS-1:0] slot_inflight;
  logic [2:0] slot_bank [SLOTS];
  logic [7:0] slot_addr [SLOTS];
  logic [127:0] slot_data [SLOTS];

  // payload ready
  // pay_ready is a flop, so it is set for the plan that will be at the head next cycle and only
  // when every edge slot of that plan already holds its word.
  logic ready_next;

  // A plan that is only now being written into the FIFO is not offered, which keeps the planner
  // out of this path.
  always_comb begin
    logic [PLAN_BITS:0] remaining;
    remaining = plan_count - (PLAN_BITS+1)'(plan_pop);
    candidate = plans[plan_read + PLAN_BITS'(plan_pop)];
    ready_next = remaining != '0 && candidate.data;
    for (int j = 0; j < 3; j++) begin
      if (candidate.mask[j] == 2'b01 || candidate.mask[j] == 2'b10) begin
        if (!slot_done_next[candidate.slot[j]]) ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) pay_ready <= 1'b0;
    else pay_ready <= ready_next;
  end

  // write stage
  logic p0_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t p0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] p0_data;
  logic [63:0] carry;
  logic [2:0][127:0] new_word;
  logic [2:0][127:0] merged;
  logic [2:0] write_valid;
  logic [BANKS-1:0] write_bank;
  logic [7:0] write_addr [BANKS];
  logic [127:0] write_data [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      p0_valid <= plan_pop;
      event_framing <= accept && pay_last != head.last;
    end
  end

  logic plan_gclk;
  logic data_gclk;
  fru_clock_gate u_plan_gate (.clk(clk), .enable(plan_pop), .test_en(test_en), .gclk(plan_gclk));
  fru_clock_gate u_data_gate (.clk(clk), .enable(accept), .test_en(test_en), .gclk(data_gclk));

  always_ff @(posedge plan_gclk) p0 <= head;
  always_ff @(posedge data_gclk) p0_data <= pay_data;

  always_ff @(posedge clk) begin
    if (p0_valid && p0.data) carry <= p0_data[255:192];
  end

  assign new_word[0] = p0.misaligned ? {p0_data[63:0], carry} : p0_data[127:0];
  assign new_word[1] = p0.misaligned ? p0_data[191:64] : p0_data[255:128];
  assign new_word[2] = {64'd0, p0_data[255:192]};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [127:0] old;
      old = slot_data[p0.slot[j]];
      merged[j][63:0] = p0.mask[j][0] ? new_word[j][63:0] : old[63:0];
      merged[j][127:64] = p0.mask[j][1] ? new_word[j][127:64] : old[127:64];
      write_valid[j] = p0_valid && p0.data && p0.write[j];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_addr[b] = '0;
      write_data[b] = '0;
      for (int j = 0; j < 3; j++) begin
        if (write_valid[j] && p0.bank[j] == 3'(b)) begin
          write_addr[b] = write_addr[b] | p0.addr[j];
          write_data[b] = write_data[b] | merged[j];
        end
      end
    end
  end

  // record hand-off
  // The record leaves with the last write of its job, so the drain only sees it after every
  // earlier write of the context.
  assign record_push = p0_valid && p0.record;
  assign record_ctx = p0.ctx;
  assign record_anchor = p0.anchor;
  assign record_slot = p0.wheel_slot;
  assign record_reason = p0.reason;
  assign record_total = p0.total;
  assign record_rotation = bank_rotation(p0.ctx);

  // edge reads
  // Slots are granted one cycle ahead of the read, on banks that the beat now being taken will
  // not write.
  logic [BANKS-1:0] blocked;
  logic [1:0] grant_valid;
  logic [1:0][SLOT_INDEX_BITS-1:0] grant_slot;
  logic [1:0] edge_valid;
  logic [1:0][SLOT_INDEX_BITS-1:0] edge_slot;
  logic [1:0][2:0] edge_bank;
  logic [1:0][7:0] edge_addr;
  logic [1:0] capture_valid;
  logic [1:0][SLOT_INDEX_BITS-1:0] capture_slot;
  logic [1:0][2:0] capture_bank;
  logic [BANKS-1:0] edge_read;

  always_comb begin
    blocked = '0;
    for (int j = 0; j < 3; j++) begin
      if (accept && head.write[j]) blocked[head.bank[j]] = 1'b1;
    end
  end

  // A slot that the planner fills this cycle can be granted at once.
  logic [2:0] offer_bank [SLOTS];
  logic [7:0] offer_addr [SLOTS];
  logic [SLOTS-1:0] offer;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      offer[s] = slot_busy[s] && !slot_done[s] && !slot_inflight[s];
      offer_bank[s] = slot_bank[s];
      offer_addr[s] = slot_addr[s];
      for (int j = 0; j < 3; j++) begin
        if (emit && partial[j] && new_plan.slot[j] == SLOT_INDEX_BITS'(s)) begin
          offer[s] = 1'b1;
          offer_bank[s] = new_plan.bank[j];
          offer_addr[s] = new_plan.addr[j];
        end
      end
    end
  end

  always_comb begin
    logic [SLOT_INDEX_BITS-1:0] slot;
    logic [2:0] first_bank;
    grant_valid = '0;
    grant_slot = '0;
    first_bank = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot = slot_head + SLOT_INDEX_BITS'(k);
      if (offer[slot] && !blocked[offer_bank[slot]]) begin
        if (!grant_valid[0]) begin
          grant_valid[0] = 1'b1;
          grant_slot[0] = slot;
          first_bank = offer_bank[slot];
        end else if (!grant_valid[1] && offer_bank[slot] != first_bank) begin
          grant_valid[1] = 1'b1;
          grant_slot[1] = slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= '0;
      capture_valid <= '0;
    end else begin
      edge_valid <= grant_valid;
      capture_valid <= edge_valid;
    end
    for (int k = 0; k < 2; k++) begin
      edge_slot[k] <= grant_slot[k];
      edge_bank[k] <= offer_bank[grant_slot[k]];
      edge_addr[k] <= offer_addr[grant_slot[k]];
      capture_slot[k] <= edge_slot[k];
      capture_bank[k] <= edge_bank[k];
    end
  end

  // Bank use is decoded a cycle early, so that the drain sees which banks are free straight from
  // flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
      edge_read <= '0;
    end else begin
      write_bank <= blocked;
      for (int b = 0; b < BANKS; b++) begin
        edge_read[b] <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (grant_valid[k] && offer_bank[grant_slot[k]] == 3'(b)) edge_read[b] <= 1'b1;
        end
      end
    end
  end

  // slot state
  // A write to the word of a slot is copied into the slot, so that the merge sees every write of
  // an older beat. It wins over a read returning in the same cycle, which left the bank before the
  // write.
  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] snoop_hit;
  logic [SLOTS-1:0] capture_hit;
  logic [SLOTS-1:0] slot_granted;
  logic [127:0] capture_data [SLOTS];
  logic [127:0] snoop_data [SLOTS];
  logic [1:0][127:0] read_word;

  always_comb begin
    for (int k = 0; k < 2; k++) read_word[k] = bank_rdata[capture_bank[k]*128 +: 128];
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_alloc[s] = 1'b0;
      slot_free[s] = 1'b0;
      snoop_hit[s] = 1'b0;
      capture_hit[s] = 1'b0;
      slot_granted[s] = 1'b0;
      capture_data[s] = '0;
      snoop_data[s] = '0;
      for (int j = 0; j < 3; j++) begin
        if (emit && partial[j] && new_plan.slot[j] == SLOT_INDEX_BITS'(s)) slot_alloc[s] = 1'b1;
        if (p0_valid && p0.data && (p0.mask[j] == 2'b01 || p0.mask[j] == 2'b10) && p0.slot[j] == SLOT_INDEX_BITS'(s)) slot_free[s] = 1'b1;
        if (write_valid[j] && slot_busy[s] && p0.bank[j] == slot_bank[s] && p0.addr[j] == slot_addr[s]) begin
          snoop_hit[s] = 1'b1;
          snoop_data[s] = merged[j];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (capture_valid[k] && capture_slot[k] == SLOT_INDEX_BITS'(s)) begin
          capture_hit[s] = 1'b1;
          capture_data[s] = read_word[k];
        end
        if (grant_valid[k] && grant_slot[k] == SLOT_INDEX_BITS'(s)) slot_granted[s] = 1'b1;
      end
      slot_done_next[s] = !slot_alloc[s] && (slot_done[s] || snoop_hit[s] || capture_hit[s]);
    end
  end

  assign slots_freed = (SLOT_INDEX_BITS+1)'((p0_valid && p0.data) ? p0.slots_used : 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      slot_busy <= '0;
      slot_done <= '0;
      slot_inflight <= '0;
    end else begin
      slot_head <= slot_head + SLOT_INDEX_BITS'(slots_freed);
      if (emit) slot_tail <= slot_tail + SLOT_INDEX_BITS'(slots_needed);
      slot_count <= slot_count + (emit ? (SLOT_INDEX_BITS+1)'(slots_needed) : '0) - slots_freed;
      slot_done <= slot_done_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_alloc[s]) begin
          slot_busy[s] <= 1'b1;
          slot_inflight[s] <= slot_granted[s];
        end else begin
          if (slot_free[s]) slot_busy[s] <= 1'b0;
          if (slot_granted[s]) slot_inflight[s] <= 1'b1;
          else if (capture_hit[s]) slot_inflight[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 3; j++) begin
        if (emit && partial[j] && new_plan.slot[j] == SLOT_INDEX_BITS'(s)) begin
          slot_bank[s] <= new_plan.bank[j];
          slot_addr[s] <= new_plan.addr[j];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic gclk;
    logic [127:0] entry;
    fru_clock_gate u_gate (.clk(clk), .enable(capture_hit[s] || snoop_hit[s]), .test_en(test_en), .gclk(gclk));
    always_ff @(posedge gclk) entry <= snoop_hit[s] ? snoop_data[s] : capture_data[s];
    assign slot_data[s] = entry;
  end

  // banks
  // Payload writes come first, then edge reads, then the drain on whatever bank is left.
  assign bank_free = ~(write_bank | edge_read);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic ce;
    logic [7:0] addr;
    logic [7:0] edge_address;

    always_comb begin
      edge_address = '0;
      for (int k = 0; k < 2; k++) begin
        if (edge_valid[k] && edge_bank[k] == 3'(b)) edge_address = edge_addr[k];
      end
    end

    assign ce = write_bank[b] || edge_read[b] || bank_read[b];
    assign addr = write_bank[b] ? write_addr[b] : (edge_read[b] ? edge_address : bank_read_addr[b*8 +: 8]);

    fru_sram_256x128 u_bank (
      .clk(clk),
      .ce(ce),
      .we(write_bank[b]),
      .addr(addr),
      .wdata(write_data[b]),
      .rdata(bank_rdata[b*128 +: 128])
    );
  end

  // release
  // Releases come straight from the drain and never wait behind jobs.
  typedef enum logic [1:0] {FREE_IDLE, FREE_PAGES, FREE_WHEEL} free_state_t;
  free_state_t free_state;

  assign release_request_ready = free_state == FREE_IDLE;
  assign release_start = release_request && free_state == FREE_IDLE;
  assign wheel_clear = free_state == FREE_WHEEL;
  assign wheel_clear_ctx = release_ctx_q;
  assign wheel_clear_slot = release_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_state <= FREE_IDLE;
      release_done <= 1'b0;
    end else begin
      release_done <= 1'b0;
      case (free_state)
        FREE_IDLE: if (release_request) free_state <= FREE_PAGES;
        FREE_PAGES: if (page_release_done) free_state <= FREE_WHEEL;
        default: begin
          if (wheel_clear_ready) begin
            free_state <= FREE_IDLE;
            release_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_ctx_q <= '0;
      release_slot_q <= '0;
    end else if (release_start) begin
      release_ctx_q <= release_request_ctx;
      release_slot_q <= release_request_slot;
    end
  end

  assign release_ctx = release_ctx_q;

endmodule
