diff -ruN a/rtl/catmint_fru.sv b/rtl/catmint_fru.sv
--- a/rtl/catmint_fru.sv
+++ b/rtl/catmint_fru.sv
@@ -212,6 +212,7 @@
     .event_oversize(events[CNT_OVERSIZE]),
     .event_closed(events[CNT_CLOSED]),
     .event_conflict(events[CNT_CONFLICT]),
+    .event_overlap(events[CNT_OVERLAP]),
     .event_malformed()
   );
   /* verilator lint_on PINCONNECTEMPTY */
diff -ruN a/rtl/fru_context.sv b/rtl/fru_context.sv
--- a/rtl/fru_context.sv
+++ b/rtl/fru_context.sv
@@ -54,6 +54,7 @@
   output logic event_oversize,
   output logic event_closed,
   output logic event_conflict,
+  output logic event_overlap,
   output logic event_malformed
 );
 
@@ -499,6 +500,10 @@
   logic holes_conflict;
   logic holes_duplicate;
   logic holes_overflow;
+  logic holes_abandon;
+  logic holes_abandon_enable;
+  logic holes_total_valid;
+  logic [15:0] holes_total;
   logic holes_complete;
   logic holes_first_open;
   logic holes_last_open;
@@ -520,11 +525,15 @@
     .total_valid(!fresh_list && stored_record.total_valid),
     .total(stored_record.total),
     .compute(stage_valid[5]),
+    .abandon_enable(holes_abandon_enable),
+    .record_total_valid(holes_total_valid),
+    .record_total(holes_total),
     .list(holes_list),
     .prior_list(holes_prior),
     .conflict(holes_conflict),
     .duplicate(holes_duplicate),
     .overflow(holes_overflow),
+    .abandon(holes_abandon),
     .complete(holes_complete),
     .first_unit_open(holes_first_open),
     .last_unit_open(holes_last_open),
@@ -571,6 +580,12 @@
     d5_ahead_sig <= d5_sig;
   end
 
+  // D5 inputs of the overlap abandon
+  // The port's bit is read at D5, so a write applies to every fragment that reaches D5 after it.
+  assign holes_abandon_enable = cfg.overlap[d5_op.desc.port] && d5_op.desc.ipv6;
+  assign holes_total_valid = d5_record.total_valid;
+  assign holes_total = d5_record.total;
+
   // D5 reservation and allocation
   logic existing;
   logic [PAGE_BITS:0] pages_needed;
@@ -670,7 +685,7 @@
         drop_reason = REASON_BUFFER_OVERFLOW;
       end else if (!holes_conflict && holes_overflow) begin
         drop = 1'b1;
-        drop_reason = REASON_HOLE_OVERFLOW;
+        drop_reason = holes_abandon ? REASON_OVERLAP : REASON_HOLE_OVERFLOW;
       end
     end
   end
@@ -799,6 +814,7 @@
       event_oversize <= 1'b0;
       event_closed <= 1'b0;
       event_conflict <= 1'b0;
+      event_overlap <= 1'b0;
     end else begin
       event_no_context <= fragment && d5_op.lookup && !oversize && !d5_hit && !d5_alloc;
       event_collision <= fragment && d5_op.lookup && !oversize && d5_hit && !d5_key_equal;
@@ -811,6 +827,7 @@
       event_oversize <= fragment && oversize;
       event_closed <= fragment && d5_op.lookup && !oversize && d5_hit && d5_key_equal && !d5_open;
       event_conflict <= fragment && on_context && !oversize && d6_reserve_ok && holes_conflict;
+      event_overlap <= drop && (drop_reason == REASON_OVERLAP);
     end
   end
 
diff -ruN a/rtl/fru_holes.sv b/rtl/fru_holes.sv
--- a/rtl/fru_holes.sv
+++ b/rtl/fru_holes.sv
@@ -3,7 +3,8 @@
 // compare of a hole with the fragment. The list is sorted and compacted, so its holes fall into
 // three runs (below the fragment, overlapping it and above it). At D5 the new list is built from
 // those runs by one-hot selects, the holes above moving by a one-hot shift, so no entry waits on
-// another.
+// another. Beside the trim, D5 flags an IPv6 fragment that overlaps received units on a port with
+// its OVERLAP bit set, and the D6 outcome flops turn the flag into a drop.
 module fru_holes import fru_pkg::hole_t, fru_pkg::UNIT_BITS, fru_pkg::UNIT_OPEN; #(
   parameter int HOLES = fru_pkg::HOLES
 ) (
@@ -24,12 +25,16 @@
   input  logic [15:0] total,
 
   input  logic compute,
+  input  logic abandon_enable,
+  input  logic record_total_valid,
+  input  logic [15:0] record_total,
 
   output hole_t [HOLES-1:0] list,
   output hole_t [HOLES-1:0] prior_list,
   output logic conflict,
   output logic duplicate,
   output logic overflow,
+  output logic abandon,
   output logic complete,
   output logic first_unit_open,
   output logic last_unit_open,
@@ -279,6 +284,30 @@
     end
   end
 
+  // Overlap abandon
+  // Units at or past T lie in no hole but were never received. The last unit below T always has
+  // been received, so a fragment that starts below T and lies in no single hole covers a
+  // received unit.
+  logic [HOLES-1:0] holds_fragment;
+  logic starts_past_total;
+  logic covers_received;
+  logic abandon_next;
+
+  always_comb begin
+    for (int i = 0; i < HOLES; i++) begin
+      holds_fragment[i] = overlap[i] && (front[i] || (hole_first[i] == frag_first))
+                       && (back[i] || (hole_last[i] == frag_last));
+    end
+  end
+
+  assign starts_past_total = record_total_valid && ({frag_first, 3'b000} >= record_total);
+  assign covers_received = !(|holds_fragment) && !starts_past_total;
+
+  // A fragment wholly in received units could be an exact copy, unless it is final while T is
+  // unknown. A final one with T known and E != T is a conflict, so E == T needs no compare here.
+  assign abandon_next = abandon_enable && covers_received
+                     && (d5_conflict || (|overlap) || (frag_final && !record_total_valid));
+
   // D6 register
   logic d6_gclk;
 
@@ -297,9 +326,10 @@
       result_first[i] <= new_first[i];
       result_last[i] <= new_last[i];
     end
-    conflict <= d5_conflict;
+    conflict <= d5_conflict && !abandon_next;
     duplicate <= duplicate_next;
-    overflow <= overflow_next;
+    overflow <= overflow_next || abandon_next;
+    abandon <= abandon_next;
     complete <= complete_next;
     first_unit_open <= d5_first_open;
     last_unit_open <= d5_last_open;
diff -ruN a/rtl/fru_pkg.sv b/rtl/fru_pkg.sv
--- a/rtl/fru_pkg.sv
+++ b/rtl/fru_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [2:0] REASON_HOLE_OVERFLOW = 3'd2;
   localparam logic [2:0] REASON_BUFFER_OVERFLOW = 3'd3;
   localparam logic [2:0] REASON_OVERSIZE = 3'd4;
+  localparam logic [2:0] REASON_OVERLAP = 3'd5;
 
   // ingress check result
   localparam logic [1:0] CHECK_OK = 2'd0;
@@ -52,10 +53,11 @@
   localparam logic [9:0] REG_MAXLEN = 10'h003;
   localparam logic [9:0] REG_SIGMASK_LO = 10'h004;
   localparam logic [9:0] REG_SIGMASK_HI = 10'h005;
+  localparam logic [9:0] REG_OVERLAP = 10'h006;
   localparam logic [9:0] REG_COUNTER_BASE = 10'h010;
 
   // counter order, from REG_COUNTER_BASE upward
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 15;
   localparam int CNT_ACCEPTED = 0;
   localparam int CNT_MALFORMED = 1;
   localparam int CNT_NO_CONTEXT = 2;
@@ -70,6 +72,7 @@
   localparam int CNT_CONFLICT = 11;
   localparam int CNT_FRAMING = 12;
   localparam int CNT_EGRESS_BEATS = 13;
+  localparam int CNT_OVERLAP = 14;
 
   typedef struct packed {
     logic [2:0] port;
@@ -138,6 +141,7 @@
 
   typedef struct packed {
     logic [7:0] policy_last;
+    logic [7:0] overlap;
     logic [SLOT_BITS-1:0] timeout;
     logic [23:0] tick;
     logic [14:0] max_len;
diff -ruN a/rtl/fru_regs.sv b/rtl/fru_regs.sv
--- a/rtl/fru_regs.sv
+++ b/rtl/fru_regs.sv
@@ -52,6 +52,7 @@
 
   // Configuration
   logic [7:0] policy;
+  logic [7:0] overlap;
   logic [5:0] timeout;
   logic [23:0] tick;
   logic [14:0] max_len;
@@ -61,6 +62,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       policy <= 8'd0;
+      overlap <= 8'd0;
       timeout <= 6'd8;
       tick <= 24'd1048576;
       max_len <= 15'd16384;
@@ -75,6 +77,7 @@
           REG_MAXLEN: max_len <= cross_wdata[14:0];
           REG_SIGMASK_LO: sig_mask_written[31:0] <= cross_wdata;
           REG_SIGMASK_HI: sig_mask_written[63:32] <= cross_wdata;
+          REG_OVERLAP: overlap <= cross_wdata[7:0];
           default: begin
           end
         endcase
@@ -86,6 +89,7 @@
   end
 
   assign cfg.policy_last = policy;
+  assign cfg.overlap = overlap;
   assign cfg.timeout = timeout;
   assign cfg.tick = tick;
   assign cfg.max_len = max_len;
@@ -122,6 +126,7 @@
       REG_MAXLEN: read_value = {17'd0, max_len};
       REG_SIGMASK_LO: read_value = sig_mask_written[31:0];
       REG_SIGMASK_HI: read_value = sig_mask_written[63:32];
+      REG_OVERLAP: read_value = {24'd0, overlap};
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (cross_addr == REG_COUNTER_BASE + 10'(i)) begin
