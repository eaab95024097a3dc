// Formal check behind survivor 16. After a core reset the context unit and the timer wheel finish
// their memory clears on the same cycle, so 'context_init_done && timer_init_done' is
// timer_init_done and the mutant changes nothing.
module init_done_lemma import fru_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  config_t cfg,

  // context unit
  input  logic desc_valid,
  input  desc_t desc,
  input  logic [1:0] desc_check,
  input  logic expire_valid,
  input  logic [CTX_BITS-1:0] expire_ctx,
  input  logic [SLOT_BITS-1:0] expire_slot,
  input  logic [SLOT_BITS-1:0] timer_insert_slot,
  input  logic [PAGE_BITS:0] pages_avail,
  input  logic [PAGE_BITS-1:0] anchor_page,
  input  logic job_credit,
  input  logic release_done,
  input  logic [CTX_BITS-1:0] release_ctx,
  input  logic meta_credit,

  // timer wheel
  input  logic [CONTEXTS-1:0] ctx_open,
  input  logic insert,
  input  logic [CTX_BITS-1:0] insert_ctx,
  input  logic expire_take,
  input  logic clear,
  input  logic [CTX_BITS-1:0] clear_ctx,
  input  logic [SLOT_BITS-1:0] clear_slot
);

  logic rst;
  logic context_done;
  logic timer_done;

  fru_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  fru_context u_context (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .cfg(cfg),
    .init_done(context_done),
    .no_context_open(),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_check(desc_check),
    .desc_take(),
    .expire_valid(expire_valid),
    .expire_ctx(expire_ctx),
    .expire_slot(expire_slot),
    .expire_take(),
    .ctx_open(),
    .timer_insert(),
    .timer_insert_ctx(),
    .timer_insert_slot(timer_insert_slot),
    .pages_avail(pages_avail),
    .anchor_page(anchor_page),
    .resv_valid(),
    .resv_pages(),
    .resv_anchor(),
    .job_push(),
    .job(),
    .job_credit(job_credit),
    .release_done(release_done),
    .release_ctx(release_ctx),
    .meta_push(),
    .meta(),
    .meta_credit(meta_credit),
    .event_no_context(),
    .event_collision(),
    .event_duplicate(),
    .event_completed(),
    .event_expired(),
    .event_hole_overflow(),
    .event_buffer_overflow(),
    .event_oversize(),
    .event_closed(),
    .event_conflict(),
    .event_malformed()
  );

  fru_timer u_timer (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .cfg(cfg),
    .init_done(timer_done),
    .ctx_open(ctx_open),
    .insert(insert),
    .insert_ctx(insert_ctx),
    .insert_slot(),
    .expire_valid(),
    .expire_ctx(),
    .expire_slot(),
    .expire_take(expire_take),
    .clear(clear),
    .clear_ctx(clear_ctx),
    .clear_slot(clear_slot),
    .clear_ready()
  );

  // Registers power up free, so the check starts with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen && !rst) assert (context_done == timer_done);
  end

endmodule
