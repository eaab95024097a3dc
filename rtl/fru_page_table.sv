// Page table, free list and page chains of the payload buffer.
// Every page has an entry {valid, owner, index, next} in flops. Free pages are linked through next
// from free_head to free_tail, and each context's pages form a circular chain through its anchor.
// Two lookup ports map {context, page index} to a page with a registered result. A release matches
// the owner over all entries, counts the pages and splices the whole chain onto the free list tail.
module fru_page_table import fru_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic write_lookup,
  input  logic [CTX_BITS-1:0] write_lookup_ctx,
  input  logic [PAGE_INDEX_BITS-1:0] write_lookup_index,
  output logic write_hit,
  output logic [PAGE_BITS-1:0] write_page,

  input  logic drain_lookup,
  input  logic [CTX_BITS-1:0] drain_lookup_ctx,
  input  logic [PAGE_INDEX_BITS-1:0] drain_lookup_index,
  output logic [PAGE_BITS-1:0] drain_page,

  input  logic [PAGE_BITS-1:0] query_page,
  output logic query_valid,
  input  logic anchor_init,
  input  logic [CTX_BITS-1:0] anchor_init_ctx,
  input  logic [PAGE_BITS-1:0] anchor_init_page,

  output logic [PAGE_BITS-1:0] free_head,
  output logic [PAGE_BITS:0] free_count,
  input  logic anchor_pop,
  input  logic alloc,
  input  logic [CTX_BITS-1:0] alloc_ctx,
  input  logic [PAGE_INDEX_BITS-1:0] alloc_index,
  input  logic [PAGE_BITS-1:0] alloc_anchor,
  output logic [PAGE_BITS-1:0] alloc_page,

  input  logic release_start,
  input  logic [CTX_BITS-1:0] release_ctx,
  input  logic [PAGE_BITS-1:0] release_anchor,
  output logic release_done
);

  logic [PAGES-1:0] valid;
  logic [CTX_BITS-1:0] owner [PAGES];
  logic [PAGE_INDEX_BITS-1:0] index [PAGES];
  logic [PAGE_BITS-1:0] next [PAGES];
  logic [PAGE_BITS-1:0] free_tail;

  // lookups
  logic [PAGES-1:0] write_match;
  logic [PAGES-1:0] drain_match;
  logic [PAGE_BITS-1:0] write_encoded;
  logic [PAGE_BITS-1:0] drain_encoded;

  always_comb begin
    write_encoded = '0;
    drain_encoded = '0;
    for (int i = 0; i < PAGES; i++) begin
      write_match[i] = valid[i] && owner[i] == write_lookup_ctx && index[i] == write_lookup_index;
      drain_match[i] = valid[i] && owner[i] == drain_lookup_ctx && index[i] == drain_lookup_index;
      if (write_match[i]) write_encoded = write_encoded | PAGE_BITS'(i);
      if (drain_match[i]) drain_encoded = drain_encoded | PAGE_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (write_lookup) begin
      write_hit <= |write_match;
      write_page <= write_encoded;
    end
    if (drain_lookup) begin
      drain_page <= drain_encoded;
    end
  end

  assign query_valid = valid[query_page];

  // pops
  // The context unit and the walker never take a page in the same cycle.
  logic [PAGE_BITS-1:0] second;
  logic [1:0] pops;
  logic [PAGE_BITS-1:0] head_after_pop;

  assign second = next[free_head];
  assign alloc_page = free_head;
  assign pops = {1'b0, anchor_pop} + {1'b0, alloc};
  assign head_after_pop = pops != 2'd0 ? second : free_head;

  // release sequence
  typedef enum logic [1:0] {RELEASE_IDLE, RELEASE_MATCH, RELEASE_COUNT, RELEASE_SPLICE} release_state_t;
  release_state_t release_state;
  logic [CTX_BITS-1:0] release_ctx_q;
  logic [PAGE_BITS-1:0] release_anchor_q;
  logic [PAGES-1:0] release_match;
  logic [PAGE_BITS:0] release_pages;
  logic [PAGE_BITS-1:0] release_first;
  logic [PAGE_BITS:0] match_count;
  logic splice;
  logic [PAGE_BITS:0] count_after_pop;

  always_comb begin
    match_count = '0;
    for (int i = 0; i < PAGES; i++) match_count = match_count + (PAGE_BITS+1)'(release_match[i]);
  end

  assign splice = release_state == RELEASE_SPLICE;
  assign count_after_pop = free_count - (PAGE_BITS+1)'(pops);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_state <= RELEASE_IDLE;
      release_done <= 1'b0;
    end else begin
      release_done <= splice;
      case (release_state)
        RELEASE_IDLE: if (release_start) release_state <= RELEASE_MATCH;
        RELEASE_MATCH: release_state <= RELEASE_COUNT;
        RELEASE_COUNT: release_state <= RELEASE_SPLICE;
        default: release_state <= RELEASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_state == RELEASE_IDLE && release_start) begin
      release_ctx_q <= release_ctx;
      release_anchor_q <= release_anchor;
    end
    if (release_state == RELEASE_MATCH) begin
      for (int i = 0; i < PAGES; i++) release_match[i] <= valid[i] && owner[i] == release_ctx_q;
    end
    // An anchor that never received its first job holds no chain, so only the anchor goes back.
    if (release_state == RELEASE_COUNT) begin
      if (valid[release_anchor_q]) begin
        release_pages <= match_count;
        release_first <= next[release_anchor_q];
      end else begin
        release_pages <= (PAGE_BITS+1)'(1);
        release_first <= release_anchor_q;
      end
    end
  end

  // free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= PAGE_BITS'(PAGES - 1);
      free_count <= (PAGE_BITS+1)'(PAGES);
    end else begin
      free_head <= head_after_pop;
      free_count <= count_after_pop + (splice ? release_pages : '0);
      if (splice) begin
        free_tail <= release_anchor_q;
        if (count_after_pop == '0) free_head <= release_first;
      end
    end
  end

  // entries
  logic [PAGE_BITS-1:0] anchor_next;
  assign anchor_next = next[alloc_anchor];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAGES; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
        next[i] <= PAGE_BITS'(i + 1);
      end else begin
        if (splice && release_match[i]) valid[i] <= 1'b0;
        if (alloc && alloc_page == PAGE_BITS'(i)) begin
          valid[i] <= 1'b1;
          next[i] <= anchor_next;
        end
        if (alloc && alloc_anchor == PAGE_BITS'(i)) next[i] <= alloc_page;
        if (anchor_init && anchor_init_page == PAGE_BITS'(i)) begin
          valid[i] <= 1'b1;
          next[i] <= PAGE_BITS'(i);
        end
        if (splice && count_after_pop != '0 && free_tail == PAGE_BITS'(i)) next[i] <= release_first;
      end
    end
  end

  // owner and index, one clock gate per entry
  // An allocation and an anchor set-up never come in the same cycle, so one value serves both.
  logic [CTX_BITS-1:0] new_owner;
  logic [PAGE_INDEX_BITS-1:0] new_index;

  assign new_owner = alloc ? alloc_ctx : anchor_init_ctx;
  assign new_index = alloc ? alloc_index : '0;

  for (genvar i = 0; i < PAGES; i++) begin : g_entry
    logic load;
    logic gclk;
    logic [CTX_BITS-1:0] entry_owner;
    logic [PAGE_INDEX_BITS-1:0] entry_index;
    assign load = (alloc && alloc_page == PAGE_BITS'(i)) || (anchor_init && anchor_init_page == PAGE_BITS'(i));
    fru_clock_gate u_gate (.clk(clk), .enable(load), .test_en(test_en), .gclk(gclk));
    always_ff @(posedge gclk) begin
      entry_owner <= new_owner;
      entry_index <= new_index;
    end
    assign owner[i] = entry_owner;
    assign index[i] = entry_index;
  end

endmodule
