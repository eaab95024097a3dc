// Drain unit: sends completed datagrams and drop records on the egress in hand-off order.
// A sequencer looks up each page of a record and hands its rows out, one a cycle, to four lanes,
// one per bank pair. Each bank reads its own lane's rows in order whenever the buffer leaves it
// free, so a busy bank holds up only its own rows within a window of sixteen. Rows leave in order
// through a two-entry skid buffer, and a context's release is asked for as its last beat leaves.
module fru_drain import fru_pkg::*; #(
  parameter int RECORD_DEPTH = 8,
  parameter int LANE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic meta_push,
  input  meta_t meta,
  output logic meta_credit,

  input  logic record_push,
  input  logic [CTX_BITS-1:0] record_ctx,
  input  logic [PAGE_BITS-1:0] record_anchor,
  input  logic [SLOT_BITS-1:0] record_slot,
  input  logic [2:0] record_reason,
  input  logic [15:0] record_total,
  input  logic [1:0] record_rotation,
  output logic record_credit,

  output logic release_request,
  output logic [CTX_BITS-1:0] release_request_ctx,
  output logic [PAGE_BITS-1:0] release_request_anchor,
  output logic [SLOT_BITS-1:0] release_request_slot,
  input  logic release_request_ready,

  output logic lookup_valid,
  output logic [CTX_BITS-1:0] lookup_ctx,
  output logic [PAGE_INDEX_BITS-1:0] lookup_index,
  input  logic [PAGE_BITS-1:0] lookup_page,

  input  logic [BANKS-1:0] bank_free,
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS*8-1:0] bank_read_addr,
  input  logic [BANKS*128-1:0] bank_rdata,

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
  output logic event_egress_beat
);

  localparam int META_BITS = $clog2(META_DEPTH);
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);
  localparam int LANES = BANKS / 2;
  localparam int LANE_BITS = $clog2(LANE_DEPTH);
  localparam int ROW_DEPTH = 16;
  localparam int ROW_BITS = $clog2(ROW_DEPTH);
  localparam int PAGE_QUEUE_DEPTH = 4;
  localparam int PAGE_QUEUE_BITS = $clog2(PAGE_QUEUE_DEPTH);

  typedef struct packed {
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0] reason;
    logic [15:0] total;
    logic [1:0] rotation;
  } record_entry_t;

  typedef struct packed {
    logic drop;
    logic [PAGE_BITS-1:0] page;
    logic first_page;
    logic last_page;
    logic [2:0] last_row;
    logic [1:0] rotation;
    logic [4:0] empty;
    logic [2:0] reason;
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [SLOT_BITS-1:0] slot;
  } page_entry_t;

  typedef struct packed {
    logic drop;
    logic [1:0] lane;
    logic first;
    logic last;
    logic [4:0] empty;
    logic [2:0] reason;
    logic [CTX_BITS-1:0] ctx;
    logic [PAGE_BITS-1:0] anchor;
    logic [SLOT_BITS-1:0] slot;
  } row_t;

  typedef struct packed {
    logic [255:0] data;
    logic first;
    logic last;
    logic [4:0] empty;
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
  } beat_t;

  // metadata FIFO
  // META_DEPTH need not be a power of two, so the pointers wrap by compare.
  function automatic logic [META_BITS-1:0] meta_next(input logic [META_BITS-1:0] index);
    return index == META_BITS'(META_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  meta_t metas [META_DEPTH];
  logic [META_BITS-1:0] meta_write;
  logic [META_BITS-1:0] meta_read;
  logic [META_BITS:0] meta_count;
  logic meta_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t meta_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic meta_valid;

  for (genvar i = 0; i < META_DEPTH; i++) begin : g_meta
    logic gclk;
    meta_t entry;
    fru_clock_gate u_gate (.clk(clk), .enable(meta_push && meta_write == META_BITS'(i)), .test_en(test_en), .gclk(gclk));
    always_ff @(posedge gclk) entry <= meta;
    assign metas[i] = entry;
  end

  assign meta_head = metas[meta_read];
  assign meta_valid = meta_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_write <= '0;
      meta_read <= '0;
      meta_count <= '0;
      meta_credit <= 1'b0;
    end else begin
      if (meta_push) meta_write <= meta_next(meta_write);
      if (meta_pop) meta_read <= meta_next(meta_read);
      meta_count <= meta_count + (META_BITS+1)'(meta_push) - (META_BITS+1)'(meta_pop);
      meta_credit <= meta_pop;
    end
  end

  // record queue
  record_entry_t records [RECORD_DEPTH];
  logic [RECORD_BITS:0] record_write;
  logic [RECORD_BITS:0] record_read;
  record_entry_t record;
  logic record_valid;
  logic record_pop;

  always_ff @(posedge clk) begin
    if (record_push) begin
      records[record_write[RECORD_BITS-1:0]] <= '{ctx: record_ctx, anchor: record_anchor, slot: record_slot,
                                                  reason: record_reason, total: record_total, rotation: record_rotation};
    end
  end

  assign record = records[record_read[RECORD_BITS-1:0]];
  assign record_valid = record_read != record_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      record_read <= '0;
      record_credit <= 1'b0;
    end else begin
      if (record_push) record_write <= record_write + 1'b1;
      if (record_pop) record_read <= record_read + 1'b1;
      record_credit <= record_pop;
    end
  end

  // page sequencer
  // The lookup goes out from flops and its answer comes back registered, two cycles later,
  // because the page table compare sits in the buffer.
  logic record_drop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] total_minus1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAGE_INDEX_BITS-1:0] record_last_page;
  logic [PAGE_INDEX_BITS-1:0] sequence_page;
  logic [2:0] page_queue_count;
  logic [1:0] lookups_in_flight;
  logic sequence_issue;
  logic lookup_issued;
  logic lookup_returned;
  page_entry_t lookup_entry;
  page_entry_t issued_entry;
  page_entry_t returned_entry;

  assign record_drop = record.reason != REASON_NONE;
  assign total_minus1 = record.total - 16'd1;
  assign record_last_page = total_minus1[13:8];
  assign lookups_in_flight = {1'b0, lookup_issued} + {1'b0, lookup_returned};
  assign sequence_issue = record_valid && (page_queue_count + {1'b0, lookups_in_flight}) < 3'(PAGE_QUEUE_DEPTH);
  assign record_pop = sequence_issue && (record_drop || sequence_page == record_last_page);

  always_comb begin
    lookup_entry.drop = record_drop;
    lookup_entry.page = '0;
    lookup_entry.first_page = sequence_page == '0;
    lookup_entry.last_page = record_drop || sequence_page == record_last_page;
    lookup_entry.last_row = sequence_page == record_last_page ? total_minus1[7:5] : 3'd7;
    lookup_entry.rotation = record.rotation;
    lookup_entry.empty = 5'(~record.total[4:0] + 5'd1);
    lookup_entry.reason = record.reason;
    lookup_entry.ctx = record.ctx;
    lookup_entry.anchor = record.anchor;
    lookup_entry.slot = record.slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_page <= '0;
      lookup_issued <= 1'b0;
      lookup_returned <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_issued <= sequence_issue;
      lookup_returned <= lookup_issued;
      lookup_valid <= sequence_issue && !record_drop;
      if (record_pop) sequence_page <= '0;
      else if (sequence_issue) sequence_page <= sequence_page + 1'b1;
    end
    if (sequence_issue) begin
      issued_entry <= lookup_entry;
      lookup_ctx <= record.ctx;
      lookup_index <= sequence_page;
    end
    if (lookup_issued) returned_entry <= issued_entry;
  end

  // page queue
  page_entry_t page_queue [PAGE_QUEUE_DEPTH];
  logic [PAGE_QUEUE_BITS-1:0] page_queue_write;
  logic [PAGE_QUEUE_BITS-1:0] page_queue_read;
  page_entry_t page_head;
  logic page_pop;

  always_ff @(posedge clk) begin
    if (lookup_returned) begin
      page_queue[page_queue_write] <= returned_entry;
      page_queue[page_queue_write].page <= lookup_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_queue_write <= '0;
      page_queue_read <= '0;
      page_queue_count <= '0;
    end else begin
      if (lookup_returned) page_queue_write <= page_queue_write + 1'b1;
      if (page_pop) page_queue_read <= page_queue_read + 1'b1;
      page_queue_count <= page_queue_count + {2'b00, lookup_returned} - {2'b00, page_pop};
    end
  end

  assign page_head = page_queue[page_queue_read];

  // lanes
  function automatic logic [LANE_BITS-1:0] lane_next(input logic [LANE_BITS-1:0] index);
    return index == LANE_BITS'(LANE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  logic [LANE_DEPTH-1:0] entry_valid [LANES];
  logic [1:0] entry_request [LANES][LANE_DEPTH];
  logic [1:0] entry_done [LANES][LANE_DEPTH];
  logic [7:0] entry_addr [LANES][LANE_DEPTH];
  logic [127:0] entry_data [LANES][LANE_DEPTH][2];
  logic [LANE_BITS-1:0] lane_alloc [LANES];
  logic [LANE_BITS-1:0] lane_out [LANES];
  logic [LANE_BITS-1:0] lane_issue [LANES][2];
  logic [LANE_BITS-1:0] capture_entry [BANKS];
  logic [BANKS-1:0] capture_valid;

  // row allocation
  row_t rows [ROW_DEPTH];
  logic [ROW_BITS:0] row_write;
  logic [ROW_BITS:0] row_read;
  logic [2:0] page_row;
  logic [1:0] alloc_lane;
  logic row_room;
  logic lane_room;
  logic row_alloc;
  logic row_last_in_page;
  row_t new_row;
  row_t row_head;
  logic row_valid;
  logic row_pop;

  assign alloc_lane = page_row[1:0] + page_head.rotation;
  assign row_room = (row_write - row_read) < (ROW_BITS+1)'(ROW_DEPTH);
  assign lane_room = !entry_valid[alloc_lane][lane_alloc[alloc_lane]];
  assign row_last_in_page = page_head.drop || page_row == page_head.last_row;
  assign row_alloc = page_queue_count != '0 && row_room && (page_head.drop || lane_room);
  assign page_pop = row_alloc && row_last_in_page;

  always_comb begin
    new_row.drop = page_head.drop;
    new_row.lane = alloc_lane;
    new_row.first = page_head.drop || (page_head.first_page && page_row == '0);
    new_row.last = page_head.last_page && row_last_in_page;
    new_row.empty = (!page_head.drop && page_head.last_page && row_last_in_page) ? page_head.empty : 5'd0;
    new_row.reason = page_head.reason;
    new_row.ctx = page_head.ctx;
    new_row.anchor = page_head.anchor;
    new_row.slot = page_head.slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_row <= '0;
      row_write <= '0;
      row_read <= '0;
    end else begin
      if (row_alloc) begin
        row_write <= row_write + 1'b1;
        page_row <= row_last_in_page ? 3'd0 : page_row + 3'd1;
      end
      if (row_pop) row_read <= row_read + 1'b1;
    end
    if (row_alloc) rows[row_write[ROW_BITS-1:0]] <= new_row;
  end

  assign row_head = rows[row_read[ROW_BITS-1:0]];
  assign row_valid = row_read != row_write;

  // bank reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANE_BITS-1:0] e;
      e = lane_issue[b/2][b%2];
      bank_read[b] = bank_free[b] && entry_valid[b/2][e] && entry_request[b/2][e][b%2];
      bank_read_addr[b*8 +: 8] = entry_addr[b/2][e];
    end
  end

  // output row
  logic [1:0] head_lane;
  logic [LANE_BITS-1:0] head_entry;
  logic row_ready;
  logic skid_room;
  logic release_room;
  logic fire;
  beat_t new_beat;

  assign head_lane = row_head.lane;
  assign head_entry = lane_out[head_lane];
  assign row_ready = row_head.drop || entry_done[head_lane][head_entry] == 2'b11;
  assign fire = row_valid && row_ready && (meta_valid || !row_head.first) && skid_room && (!row_head.last || release_room);
  assign row_pop = fire;
  assign meta_pop = fire && row_head.first;

  // lane state
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        entry_valid[l] <= '0;
        lane_alloc[l] <= '0;
        lane_out[l] <= '0;
        lane_issue[l][0] <= '0;
        lane_issue[l][1] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (row_alloc && !page_head.drop && alloc_lane == 2'(l)) begin
          entry_valid[l][lane_alloc[l]] <= 1'b1;
          lane_alloc[l] <= lane_next(lane_alloc[l]);
        end
        if (fire && !row_head.drop && head_lane == 2'(l)) begin
          entry_valid[l][lane_out[l]] <= 1'b0;
          lane_out[l] <= lane_next(lane_out[l]);
        end
        for (int h = 0; h < 2; h++) begin
          if (bank_read[2*l+h]) lane_issue[l][h] <= lane_next(lane_issue[l][h]);
        end
      end
      capture_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 2; h++) begin
        if (bank_read[2*l+h]) capture_entry[2*l+h] <= lane_issue[l][h];
      end
      for (int e = 0; e < LANE_DEPTH; e++) begin
        if (row_alloc && !page_head.drop && alloc_lane == 2'(l) && lane_alloc[l] == LANE_BITS'(e)) begin
          entry_request[l][e] <= 2'b11;
          entry_done[l][e] <= 2'b00;
          entry_addr[l][e] <= {page_head.page, page_row[2]};
        end else begin
          for (int h = 0; h < 2; h++) begin
            if (bank_read[2*l+h] && lane_issue[l][h] == LANE_BITS'(e)) entry_request[l][e][h] <= 1'b0;
            if (capture_valid[2*l+h] && capture_entry[2*l+h] == LANE_BITS'(e)) entry_done[l][e][h] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic gclk;
        logic [127:0] data;
        fru_clock_gate u_gate (
          .clk(clk),
          .enable(capture_valid[2*l+h] && capture_entry[2*l+h] == LANE_BITS'(e)),
          .test_en(test_en),
          .gclk(gclk)
        );
        always_ff @(posedge gclk) data <= bank_rdata[(2*l+h)*128 +: 128];
        assign entry_data[l][e][h] = data;
      end
    end
  end

  // beat
  // The metadata leaves its FIFO with the first beat of a record and is held here for the rest,
  // so that the context unit gets its credit back while a long datagram is still going out.
  meta_t record_meta;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t beat_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic record_meta_gclk;

  fru_clock_gate u_record_meta_gate (.clk(clk), .enable(meta_pop), .test_en(test_en), .gclk(record_meta_gclk));
  always_ff @(posedge record_meta_gclk) record_meta <= meta_head;

  assign beat_meta = row_head.first ? meta_head : record_meta;

  always_comb begin
    new_beat.data = row_head.drop ? 256'd0 : {entry_data[head_lane][head_entry][1], entry_data[head_lane][head_entry][0]};
    new_beat.first = row_head.first;
    new_beat.last = row_head.last;
    new_beat.empty = row_head.empty;
    new_beat.drop = row_head.drop;
    new_beat.reason = row_head.reason;
    new_beat.port = beat_meta.port;
    new_beat.ipv6 = beat_meta.ipv6;
    new_beat.src = beat_meta.src;
    new_beat.dst = beat_meta.dst;
    new_beat.ident = beat_meta.ident;
    new_beat.proto = beat_meta.proto;
    new_beat.length = beat_meta.length;
    new_beat.arrival = beat_meta.arrival;
  end

  // egress skid buffer
  // out_ready only reaches the load enables of the two entries. The rows above see the registered
  // state of the spare entry, so a beat can always be placed in the cycle it fires.
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t output_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  beat_t spare_beat;
  logic spare_valid;
  logic take;
  logic output_load;
  logic spare_load;
  logic output_gclk;
  logic spare_gclk;

  assign skid_room = !spare_valid;
  assign take = out_valid && out_ready;
  assign output_load = spare_valid ? take : (fire && (!out_valid || take));
  assign spare_load = !spare_valid && fire && out_valid && !take;

  fru_clock_gate u_output_gate (.clk(clk), .enable(output_load), .test_en(test_en), .gclk(output_gclk));
  fru_clock_gate u_spare_gate (.clk(clk), .enable(spare_load), .test_en(test_en), .gclk(spare_gclk));

  always_ff @(posedge output_gclk) output_beat <= spare_valid ? spare_beat : new_beat;
  always_ff @(posedge spare_gclk) spare_beat <= new_beat;

  // The framing flags of the output entry also take the reset, so that they are never unknown.
  logic [10:0] output_flags;

  always_ff @(posedge clk) begin
    if (rst) output_flags <= '0;
    else if (output_load) output_flags <= spare_valid ? {spare_beat.first, spare_beat.last, spare_beat.empty, spare_beat.drop, spare_beat.reason}
                                                      : {new_beat.first, new_beat.last, new_beat.empty, new_beat.drop, new_beat.reason};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      event_egress_beat <= 1'b0;
    end else begin
      event_egress_beat <= take;
      if (spare_valid) begin
        if (take) spare_valid <= 1'b0;
      end else begin
        if (spare_load) spare_valid <= 1'b1;
        if (fire) out_valid <= 1'b1;
        else if (take) out_valid <= 1'b0;
      end
    end
  end

  assign out_data = output_beat.data;
  assign out_first = output_flags[10];
  assign out_last = output_flags[9];
  assign out_empty = output_flags[8:4];
  assign out_drop = output_flags[3];
  assign out_meta_reason = output_flags[2:0];
  assign out_meta_port = output_beat.port;
  assign out_meta_ipv6 = output_beat.ipv6;
  assign out_meta_src = output_beat.src;
  assign out_meta_dst = output_beat.dst;
  assign out_meta_ident = output_beat.ident;
  assign out_meta_proto = output_beat.proto;
  assign out_meta_length = output_beat.length;
  assign out_meta_time = output_beat.arrival;

  // release queue
  logic [CTX_BITS-1:0] release_ctx_queue [2];
  logic [PAGE_BITS-1:0] release_anchor_queue [2];
  logic [SLOT_BITS-1:0] release_slot_queue [2];
  logic release_write;
  logic release_read;
  logic [1:0] release_count;
  logic release_push;
  logic release_pop;

  assign release_room = release_count != 2'd2;
  assign release_push = fire && row_head.last;
  assign release_pop = release_request && release_request_ready;
  assign release_request = release_count != '0;
  assign release_request_ctx = release_ctx_queue[release_read];
  assign release_request_anchor = release_anchor_queue[release_read];
  assign release_request_slot = release_slot_queue[release_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_write <= 1'b0;
      release_read <= 1'b0;
      release_count <= '0;
    end else begin
      if (release_push) release_write <= !release_write;
      if (release_pop) release_read <= !release_read;
      release_count <= release_count + {1'b0, release_push} - {1'b0, release_pop};
    end
    if (release_push) begin
      release_ctx_queue[release_write] <= row_head.ctx;
      release_anchor_queue[release_write] <= row_head.anchor;
      release_slot_queue[release_write] <= row_head.slot;
    end
  end

endmodule
