// Catmint-FRU top level, with the reset synchronizers and unit instances only.
module catmint_fru import fru_pkg::*; (
  // clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // ingress descriptor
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

  // ingress payload
  input  logic in_pay_valid,
  output logic in_pay_ready,
  input  logic [255:0] in_pay_data,
  input  logic in_pay_last,

  // egress
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [4:0] out_empty,
  output logic out_drop,
  output logic [2:0] out_meta_reason,
  output logic [2:0] out_meta_port,
  output logic out_meta_ipv6,
  output logic [127:0] out_meta_src,
  output logic [127:0] out_meta_dst,
  output logic [31:0] out_meta_ident,
  output logic [7:0] out_meta_proto,
  output logic [15:0] out_meta_length,
  output logic [31:0] out_meta_time,

  // register ring
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,

  // scan, stitched after placement
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic ring_rst;

  fru_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  fru_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst)
  );

  // Interconnect
  config_t cfg;
  logic context_init_done;
  logic timer_init_done;
  logic run;
  logic no_context_open;
  logic [CONTEXTS-1:0] ctx_open;
  events_t events;

  assign run = context_init_done && timer_init_done;

  logic desc_valid;
  desc_t desc;
  logic [1:0] desc_check;
  logic desc_take;

  logic pay_valid;
  logic [255:0] pay_data;
  logic pay_last;
  logic pay_ready;

  logic expire_valid;
  logic [CTX_BITS-1:0] expire_ctx;
  logic [SLOT_BITS-1:0] expire_slot;
  logic expire_take;
  logic timer_insert;
  logic [CTX_BITS-1:0] timer_insert_ctx;
  logic [SLOT_BITS-1:0] timer_insert_slot;
  logic wheel_clear;
  logic [CTX_BITS-1:0] wheel_clear_ctx;
  logic [SLOT_BITS-1:0] wheel_clear_slot;
  logic wheel_clear_ready;

  logic [PAGE_BITS:0] pages_avail;
  logic [PAGE_BITS-1:0] anchor_page;
  logic resv_valid;
  logic [PAGE_BITS:0] resv_pages;
  logic resv_anchor;
  logic job_push;
  job_t job;
  logic job_credit;
  logic release_done;
  logic [CTX_BITS-1:0] release_ctx;

  logic meta_push;
  meta_t meta;
  logic meta_credit;

  logic cross_req;
  logic cross_write;
  logic [9:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic [31:0] cross_rdata;
  logic core_in_reset;

  // Ingress
  fru_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .run(run),
    .cfg(cfg),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_port(in_desc_port),
    .in_desc_ipv6(in_desc_ipv6),
    .in_desc_src(in_desc_src),
    .in_desc_dst(in_desc_dst),
    .in_desc_ident(in_desc_ident),
    .in_desc_proto(in_desc_proto),
    .in_desc_offset(in_desc_offset),
    .in_desc_more(in_desc_more),
    .in_desc_length(in_desc_length),
    .in_desc_time(in_desc_time),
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
    .event_accepted(events[CNT_ACCEPTED]),
    .event_malformed(events[CNT_MALFORMED])
  );

  // Context unit
  // Malformed fragments are counted by the ingress alone, so this unit's event_malformed stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  fru_context u_context (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .cfg(cfg),
    .init_done(context_init_done),
    .no_context_open(no_context_open),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_check(desc_check),
    .desc_take(desc_take),
    .expire_valid(expire_valid),
    .expire_ctx(expire_ctx),
    .expire_slot(expire_slot),
    .expire_take(expire_take),
    .ctx_open(ctx_open),
    .timer_insert(timer_insert),
    .timer_insert_ctx(timer_insert_ctx),
    .timer_insert_slot(timer_insert_slot),
    .pages_avail(pages_avail),
    .anchor_page(anchor_page),
    .resv_valid(resv_valid),
    .resv_pages(resv_pages),
    .resv_anchor(resv_anchor),
    .job_push(job_push),
    .job(job),
    .job_credit(job_credit),
    .release_done(release_done),
    .release_ctx(release_ctx),
    .meta_push(meta_push),
    .meta(meta),
    .meta_credit(meta_credit),
    .event_no_context(events[CNT_NO_CONTEXT]),
    .event_collision(events[CNT_COLLISION]),
    .event_duplicate(events[CNT_DUPLICATE]),
    .event_completed(events[CNT_COMPLETED]),
    .event_expired(events[CNT_EXPIRED]),
    .event_hole_overflow(events[CNT_HOLE_OVERFLOW]),
    .event_buffer_overflow(events[CNT_BUFFER_OVERFLOW]),
    .event_oversize(events[CNT_OVERSIZE]),
    .event_closed(events[CNT_CLOSED]),
    .event_conflict(events[CNT_CONFLICT]),
    .event_malformed()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Timer wheel
  fru_timer u_timer (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .cfg(cfg),
    .init_done(timer_init_done),
    .ctx_open(ctx_open),
    .insert(timer_insert),
    .insert_ctx(timer_insert_ctx),
    .insert_slot(timer_insert_slot),
    .expire_valid(expire_valid),
    .expire_ctx(expire_ctx),
    .expire_slot(expire_slot),
    .expire_take(expire_take),
    .clear(wheel_clear),
    .clear_ctx(wheel_clear_ctx),
    .clear_slot(wheel_clear_slot),
    .clear_ready(wheel_clear_ready)
  );

  // Buffer to drain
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

  // Buffer manager
  fru_buffer u_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_last(pay_last),
    .pay_ready(pay_ready),
    .job_push(job_push),
    .job(job),
    .job_credit(job_credit),
    .pages_avail(pages_avail),
    .anchor_page(anchor_page),
    .resv_valid(resv_valid),
    .resv_pages(resv_pages),
    .resv_anchor(resv_anchor),
    .release_done(release_done),
    .release_ctx(release_ctx),
    .wheel_clear(wheel_clear),
    .wheel_clear_ctx(wheel_clear_ctx),
    .wheel_clear_slot(wheel_clear_slot),
    .wheel_clear_ready(wheel_clear_ready),
    .record_push(record_push),
    .record_ctx(record_ctx),
    .record_anchor(record_anchor),
    .record_slot(record_slot),
    .record_reason(record_reason),
    .record_total(record_total),
    .record_rotation(record_rotation),
    .record_credit(record_credit),
    .release_request(release_request),
    .release_request_ctx(release_request_ctx),
    .release_request_anchor(release_request_anchor),
    .release_request_slot(release_request_slot),
    .release_request_ready(release_request_ready),
    .lookup_valid(lookup_valid),
    .lookup_ctx(lookup_ctx),
    .lookup_index(lookup_index),
    .lookup_page(lookup_page),
    .bank_free(bank_free),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_rdata(bank_rdata),
    .event_framing(events[CNT_FRAMING])
  );

  // Drain unit
  fru_drain u_drain (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .meta_push(meta_push),
    .meta(meta),
    .meta_credit(meta_credit),
    .record_push(record_push),
    .record_ctx(record_ctx),
    .record_anchor(record_anchor),
    .record_slot(record_slot),
    .record_reason(record_reason),
    .record_total(record_total),
    .record_rotation(record_rotation),
    .record_credit(record_credit),
    .release_request(release_request),
    .release_request_ctx(release_request_ctx),
    .release_request_anchor(release_request_anchor),
    .release_request_slot(release_request_slot),
    .release_request_ready(release_request_ready),
    .lookup_valid(lookup_valid),
    .lookup_ctx(lookup_ctx),
    .lookup_index(lookup_index),
    .lookup_page(lookup_page),
    .bank_free(bank_free),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_rdata(bank_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_empty(out_empty),
    .out_drop(out_drop),
    .out_meta_reason(out_meta_reason),
    .out_meta_port(out_meta_port),
    .out_meta_ipv6(out_meta_ipv6),
    .out_meta_src(out_meta_src),
    .out_meta_dst(out_meta_dst),
    .out_meta_ident(out_meta_ident),
    .out_meta_proto(out_meta_proto),
    .out_meta_length(out_meta_length),
    .out_meta_time(out_meta_time),
    .event_egress_beat(events[CNT_EGRESS_BEATS])
  );

  // Register ring
  fru_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .test_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_in_reset(core_in_reset)
  );

  fru_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .run(run),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_in_reset(core_in_reset),
    .no_context_open(no_context_open),
    .events(events),
    .cfg(cfg)
  );

endmodule
