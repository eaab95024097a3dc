diff -ruN a/tb/catmint_fru_bench_pkg.sv b/tb/catmint_fru_bench_pkg.sv
--- a/tb/catmint_fru_bench_pkg.sv	2026-12-24 15:23:00.637248922 +0000
+++ b/tb/catmint_fru_bench_pkg.sv	2026-12-24 16:58:11.650956949 +0000
@@ -152,4 +152,17 @@
     string label;
   endclass
 
+  // The simulator copies a module function into every call site, and the payload pattern and
+  // bucket hash are long loops. Calls through a class stay calls, which keeps the build small.
+  class Directed;
+    static function logic [255:0] payload(logic [31:0] ident, int offset, int bytes);
+      return pattern_beat(ident, offset, bytes);
+    endfunction
+
+    static function logic [5:0] steer(Datagram key, int bucket);
+      return bucket_of(key_vector(key.port, key.ipv6, key.src, key.dst, key.ident, key.proto)) ^
+             6'(bucket);
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/catmint_fru_tb.sv b/tb/catmint_fru_tb.sv
--- a/tb/catmint_fru_tb.sv	2026-12-24 15:23:00.637440181 +0000
+++ b/tb/catmint_fru_tb.sv	2026-12-24 17:24:18.531657400 +0000
@@ -29,6 +29,16 @@
   localparam int MODE_FILE = 1;
   localparam int MODE_BOOK = 2;
   localparam int MODE_LOOSE = 3;
+  localparam int MODE_COLLECT = 4;
+
+  // Release 1.2 register, counter and drop reason. The bench takes them from the interface
+  // rather than from fru_pkg, so that it still builds against the release 1.1 design.
+  localparam logic [9:0] ADDRESS_OVERLAP = 10'h006;
+  localparam logic [9:0] LAST_REGISTER = ADDRESS_OVERLAP;
+  localparam int REGISTERS = 7;
+  localparam int COUNTER_OVERLAP = 14;
+  localparam int COUNTER_TOTAL = 15;
+  localparam logic [2:0] CODE_OVERLAP = 3'd5;
 
   // Run settings
   string test_name = "workload";
@@ -277,8 +287,15 @@
   bit expiry_upper_check = 1'b0;
   int expiry_slack = 64;
 
+  // Take cycle of each directed fragment, by its arrival time
+  longint take_cycle[logic [31:0]];
+  bit track_takes = 1'b0;
+
   task automatic descriptor_taken(descriptor_t desc);
     int beats = beats_of(desc.length);
+    if (track_takes) begin
+      take_cycle[desc.arrival] = core_cycle;
+    end
     if (trace) begin
       note($sformatf("descriptor %0d taken: ident %h offset %0d more %0d length %0d",
                      desc_taken, desc.ident, desc.offset, desc.more, desc.length));
@@ -471,6 +488,7 @@
 
   egress_beat_t expect_queue[$];
   int expect_line = 0;
+  string expect_source = "expect.txt";
   bit egress_hold = 1'b0;
   int ready_run = 0;
   bit ready_level = 1'b1;
@@ -546,11 +564,12 @@
 
   function automatic void compare_expected(egress_beat_t beat);
     if (expect_queue.size() == 0) begin
-      error($sformatf("egress: beat past the end of expect.txt: %s", beat_text(beat)));
+      error($sformatf("egress: beat past the end of %s: %s", expect_source, beat_text(beat)));
       return;
     end
     expect_line++;
-    compare_beat(beat, expect_queue.pop_front(), $sformatf("beat %0d of expect.txt", expect_line));
+    compare_beat(beat, expect_queue.pop_front(), $sformatf("beat %0d of %s", expect_line,
+                                                          expect_source));
   endfunction
 
   // Records of a pass that a core reset cut are matched by key, in any order, but each whole.
@@ -756,7 +775,7 @@
       if (!beat.first || !beat.last || beat.data != '0 || beat.empty != 0) begin
         error($sformatf("egress: malformed drop record: %s", beat_text(beat)));
       end
-      if (beat.reason == REASON_NONE || beat.reason > REASON_OVERSIZE) begin
+      if (beat.reason == REASON_NONE || beat.reason > CODE_OVERLAP) begin
         error($sformatf("egress: drop record with reason %0d", beat.reason));
       end
       if (drop_forbidden) begin
@@ -778,6 +797,8 @@
       compare_loose(beat);
     end else if (egress_mode == MODE_BOOK) begin
       book_beat(beat);
+    end else if (egress_mode == MODE_COLLECT) begin
+      collect_beat(beat);
     end else begin
       error($sformatf("egress: beat while no traffic was sent: %s", beat_text(beat)));
     end
@@ -802,7 +823,8 @@
     end
     if (out_valid && egress_mode == MODE_FILE && expect_queue.size() == 0 && !record_open &&
         !unexpected_reported) begin
-      error($sformatf("egress: out_valid with nothing left in expect.txt: %s", beat_text(beat)));
+      error($sformatf("egress: out_valid with nothing left in %s: %s", expect_source,
+                      beat_text(beat)));
       unexpected_reported = 1'b1;
     end
     if (out_valid && out_ready) begin
@@ -881,9 +903,9 @@
   int ring_responses = 0;
 
   // Register shadow, with the other possible value after a cut write
-  logic [31:0] shadow[6];
-  logic [31:0] shadow_other[6];
-  bit shadow_sure[6];
+  logic [31:0] shadow[REGISTERS];
+  logic [31:0] shadow_other[REGISTERS];
+  bit shadow_sure[REGISTERS];
 
   function automatic logic [31:0] register_mask(logic [9:0] address);
     case (address)
@@ -892,6 +914,7 @@
       REG_TICK: return 32'h00ff_ffff;
       REG_MAXLEN: return 32'h0000_7fff;
       REG_SIGMASK_LO, REG_SIGMASK_HI: return 32'hffff_ffff;
+      ADDRESS_OVERLAP: return 32'h0000_00ff;
       default: return 32'h0;
     endcase
   endfunction
@@ -903,7 +926,8 @@
     shadow[REG_MAXLEN] = 32'h4000;
     shadow[REG_SIGMASK_LO] = 32'hffff_ffff;
     shadow[REG_SIGMASK_HI] = 32'hffff_ffff;
-    for (int i = 0; i < 6; i++) begin
+    shadow[ADDRESS_OVERLAP] = 32'h0;
+    for (int i = 0; i < REGISTERS; i++) begin
       shadow_sure[i] = 1'b1;
       shadow_other[i] = shadow[i];
     end
@@ -1133,7 +1157,7 @@
   longint last_core_reset_ring_edge = -1;
 
   function automatic void shadow_write(logic [9:0] address, logic [31:0] data, longint sent_edge);
-    if (address > REG_SIGMASK_HI) begin
+    if (address > LAST_REGISTER) begin
       return;
     end
     // A core reset after the request was taken returns the register to its reset value.
@@ -1145,7 +1169,7 @@
   endfunction
 
   function automatic void shadow_unsure(logic [9:0] address, logic [31:0] data);
-    if (address > REG_SIGMASK_HI) begin
+    if (address > LAST_REGISTER) begin
       return;
     end
     shadow_other[address] = data & register_mask(address);
@@ -1164,7 +1188,7 @@
   task automatic ring_read_check(logic [9:0] address);
     logic [31:0] value;
     ring_read(address, value);
-    if (address <= REG_SIGMASK_HI) begin
+    if (address <= LAST_REGISTER) begin
       if (value == shadow[address] || (!shadow_sure[address] && value == shadow_other[address])) begin
         shadow[address] = value;
         shadow_sure[address] = 1'b1;
@@ -1173,7 +1197,7 @@
                         shadow[address], shadow_sure[address] ? "" :
                         $sformatf(" or %08h", shadow_other[address])));
       end
-    end else if ((address < REG_COUNTER_BASE || address >= REG_COUNTER_BASE + COUNTERS) &&
+    end else if ((address < REG_COUNTER_BASE || address >= REG_COUNTER_BASE + COUNTER_TOTAL) &&
                  value != 0) begin
       error($sformatf("ring: unmapped address %03h reads %08h", address, value));
     end
@@ -1271,12 +1295,12 @@
   // Counters
   //--------------------------------------------------------------------------
 
-  string counter_names[COUNTERS] = '{"accepted", "malformed", "no_context", "collision",
-                                     "duplicate", "completed", "expired", "hole_overflow",
-                                     "buffer_overflow", "oversize", "closed", "conflict",
-                                     "framing", "egress_beats"};
-  logic [31:0] counter_expect[COUNTERS];
-  bit counter_known[COUNTERS];
+  string counter_names[COUNTER_TOTAL] = '{"accepted", "malformed", "no_context", "collision",
+                                          "duplicate", "completed", "expired", "hole_overflow",
+                                          "buffer_overflow", "oversize", "closed", "conflict",
+                                          "framing", "egress_beats", "overlap"};
+  logic [31:0] counter_expect[COUNTER_TOTAL];
+  bit counter_known[COUNTER_TOTAL];
 
   function automatic void counters_unknown();
     foreach (counter_known[i]) begin
@@ -1291,11 +1315,13 @@
     counter_expect[CNT_COMPLETED] = 32'(datagram_records);
     counter_expect[CNT_EXPIRED] = 32'(reason_records[REASON_EXPIRED]);
     counter_expect[CNT_HOLE_OVERFLOW] = 32'(reason_records[REASON_HOLE_OVERFLOW]);
+    counter_expect[COUNTER_OVERLAP] = 32'(reason_records[CODE_OVERLAP]);
     counter_known[CNT_ACCEPTED] = 1'b1;
     counter_known[CNT_EGRESS_BEATS] = 1'b1;
     counter_known[CNT_COMPLETED] = 1'b1;
     counter_known[CNT_EXPIRED] = 1'b1;
     counter_known[CNT_HOLE_OVERFLOW] = 1'b1;
+    counter_known[COUNTER_OVERLAP] = 1'b1;
   endfunction
 
   // Generated traffic avoids every other outcome
@@ -1307,16 +1333,16 @@
     counters_from_ports();
   endfunction
 
-  logic [31:0] counter_value[COUNTERS];
+  logic [31:0] counter_value[COUNTER_TOTAL];
 
   task automatic read_counters();
-    for (int i = 0; i < COUNTERS; i++) begin
+    for (int i = 0; i < COUNTER_TOTAL; i++) begin
       ring_read(REG_COUNTER_BASE + 10'(i), counter_value[i]);
     end
   endtask
 
   function automatic void compare_counters(string label, string source);
-    for (int i = 0; i < COUNTERS; i++) begin
+    for (int i = 0; i < COUNTER_TOTAL; i++) begin
       if (counter_known[i] && counter_value[i] != counter_expect[i]) begin
         error($sformatf("%s: counter %s reads %0d, %s gives %0d", label, counter_names[i],
                         counter_value[i], source, counter_expect[i]));
@@ -1334,7 +1360,7 @@
 
   // A write of any value clears a counter. The block must be quiet, so no event meets the write.
   task automatic clear_counters(string label);
-    for (int i = 0; i < COUNTERS; i++) begin
+    for (int i = 0; i < COUNTER_TOTAL; i++) begin
       ring_write(REG_COUNTER_BASE + 10'(i), $urandom);
     end
     read_counters();
@@ -1513,8 +1539,8 @@
           break;
         end
         if (line_is_blank(line)) continue;
-        if (index >= COUNTERS) begin
-          error($sformatf("%s/counters.txt has more than %0d counters", folder, COUNTERS));
+        if (index >= COUNTER_TOTAL) begin
+          error($sformatf("%s/counters.txt has more than %0d counters", folder, COUNTER_TOTAL));
           break;
         end
         if (line[0] == "-") begin
@@ -1529,7 +1555,13 @@
       end
       $fclose(fd);
       if (!ended) error($sformatf("%s/counters.txt has no END line", folder));
-      if (index != COUNTERS) error($sformatf("%s/counters.txt has %0d counters", folder, index));
+      // Cases of release 1.1 end at egress_beats and never set OVERLAP.
+      if (index == COUNTER_TOTAL - 1) begin
+        counter_expect[COUNTER_OVERLAP] = '0;
+        counter_known[COUNTER_OVERLAP] = 1'b1;
+      end else if (index != COUNTER_TOTAL) begin
+        error($sformatf("%s/counters.txt has %0d counters", folder, index));
+      end
     end
 
     return found;
@@ -1557,6 +1589,7 @@
       error($sformatf("case %s/%s is missing", case_root, name));
       return;
     end
+    expect_source = {name, "/expect.txt"};
     note($sformatf("case %s: %0d register writes, %0d descriptors, %0d payload beats, %0d egress beats",
                    name, case_config.size(), case_descriptors.size(), case_beats.size(),
                    case_expect.size()));
@@ -1960,16 +1993,16 @@
 
   task automatic run_ring();
     int ids[$];
-    logic [9:0] unmapped[6] = '{10'h006, 10'h00f, 10'h01e, 10'h0ff, 10'h200, 10'h3ff};
+    logic [9:0] unmapped[6] = '{10'h007, 10'h00f, 10'h01f, 10'h0ff, 10'h200, 10'h3ff};
 
     begin_scenario("ring: reset values");
-    for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
+    for (int address = 0; address <= LAST_REGISTER; address++) begin
       ring_read_check(10'(address));
     end
 
     begin_scenario("ring: register fields");
     for (int round = 0; round < 3; round++) begin
-      for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
+      for (int address = 0; address <= LAST_REGISTER; address++) begin
         ring_write(10'(address), $urandom);
         ring_read_check(10'(address));
       end
@@ -1980,22 +2013,25 @@
     ring_write(REG_MAXLEN, 32'h4000);
     ring_write(REG_SIGMASK_LO, 32'hffff_ffff);
     ring_write(REG_SIGMASK_HI, 32'hffff_ffff);
+    ring_write(ADDRESS_OVERLAP, 32'h0);
 
     begin_scenario("ring: unmapped addresses");
     foreach (unmapped[i]) begin
       ring_write(unmapped[i], $urandom);
       ring_read_check(unmapped[i]);
     end
-    for (int address = 0; address <= REG_SIGMASK_HI; address++) begin
+    for (int address = 0; address <= LAST_REGISTER; address++) begin
       ring_read_check(10'(address));
     end
 
+    run_overlap_part(PART_REGISTER);
+
     begin_scenario("finding 8: back-to-back ring requests");
     ring_filler_percent = 30;
     for (int round = 0; round < 40; round++) begin
       int count = $urandom_range(2, 4);
       logic [9:0] choices[$] = '{REG_POLICY, REG_TIMEOUT, REG_TICK, REG_MAXLEN, REG_SIGMASK_LO,
-                                 REG_SIGMASK_HI};
+                                 REG_SIGMASK_HI, ADDRESS_OVERLAP};
       choices.shuffle();
       ids.delete();
       for (int i = 0; i < count; i++) begin
@@ -2039,7 +2075,7 @@
     begin_scenario("ring: forwarding under load");
     ring_filler_percent = 70;
     for (int i = 0; i < 30; i++) begin
-      ring_read_check(10'($urandom_range(0, 5)));
+      ring_read_check(10'($urandom_range(0, LAST_REGISTER)));
     end
     ring_filler_percent = 20;
 
@@ -2098,6 +2134,8 @@
     desc_taken = 0;
     egress_beats = 0;
 
+    run_overlap_part(PART_MIDTRAFFIC);
+
   endtask
 
   // Fragments on an idle block, with the payload offered together with the descriptor. The port
@@ -2391,6 +2429,8 @@
     counters_clean();
     counter_known[CNT_CLOSED] = 1'b0;
     check_counters("expiry", "generated traffic");
+
+    run_overlap_part(PART_EXPIRY);
   endtask
 
 
@@ -2405,7 +2445,7 @@
 
   task automatic ring_poll();
     while (!poll_stop && !finished) begin
-      ring_read_check(10'($urandom_range(0, 5)));
+      ring_read_check(10'($urandom_range(0, LAST_REGISTER)));
       repeat ($urandom_range(0, 4)) @(posedge ring_clk);
     end
   endtask
@@ -2846,6 +2886,781 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Overlap discard
+  //--------------------------------------------------------------------------
+
+  // Directed port settings: ports 0 and 1 abandon, 2 and 3 trim, 1 and 3 are last-wins
+  localparam logic [31:0] DIRECTED_POLICY = 32'h0000_000a;
+  localparam logic [31:0] DIRECTED_OVERLAP = 32'h0000_0003;
+
+  typedef struct {
+    bit drop;
+    logic [2:0] reason;
+    int length;
+    logic [31:0] arrival;
+    longint cycle;
+  } seen_record_t;
+
+  Datagram collect_keys[logic [31:0]];
+  seen_record_t collected[logic [31:0]][$];
+  Datagram collect_current;
+  int outcome_counts[COUNTER_TOTAL];
+
+  // A key of its own for directed fragments, steered into a bucket as make_datagram does
+  function automatic Datagram new_key(logic ipv6, logic [2:0] port, string label,
+                                      int bucket = -1);
+    Datagram key = new();
+    if (bucket < 0) begin
+      bucket = $urandom_range(0, 63);
+    end
+    key.ipv6 = ipv6;
+    key.port = port;
+    key.proto = 8'($urandom);
+    key.ident = ipv6 ? {16'($urandom), 16'(next_ident)} : 32'(next_ident);
+    next_ident++;
+    if (ipv6) begin
+      key.src = {$urandom, $urandom, $urandom, $urandom};
+      key.dst = {$urandom, $urandom, $urandom, $urandom};
+    end else begin
+      key.src = {96'b0, $urandom};
+      key.dst = {96'b0, $urandom};
+    end
+    key.src[5:0] ^= Directed::steer(key, bucket);
+    key.bucket = bucket;
+    key.label = label;
+    collect_keys[key.ident] = key;
+    return key;
+  endfunction
+
+  // Queues one fragment on units first_unit upward and returns its arrival time. counted names
+  // the counter that its outcome increments, if any besides accepted.
+  function automatic logic [31:0] send_piece(Datagram key, int first_unit, int bytes, bit more,
+                                             int counted = -1, int gap = 0,
+                                             int payload_gap = 0);
+    descriptor_t desc;
+    int beats = beats_of(bytes);
+    desc.gap = gap;
+    desc.port = key.port;
+    desc.ipv6 = key.ipv6;
+    desc.src = key.src;
+    desc.dst = key.dst;
+    desc.ident = key.ident;
+    desc.proto = key.proto;
+    desc.offset = 13'(first_unit);
+    desc.more = more;
+    desc.length = 16'(bytes);
+    desc.arrival = next_arrival++;
+    if (key.offered == 0) begin
+      key.open_time = desc.arrival;
+    end
+    key.offered++;
+    desc_queue.push_back(desc);
+    for (int i = 0; i < beats; i++) begin
+      payload_beat_t beat;
+      int left = bytes - 32 * i;
+      beat.gap = (i == 0) ? payload_gap : 0;
+      beat.last = (i == beats - 1);
+      beat.data = Directed::payload(key.ident, 8 * first_unit + 32 * i, left > 32 ? 32 : left);
+      pay_queue.push_back(beat);
+    end
+    if (counted >= 0) begin
+      outcome_counts[counted]++;
+    end
+    return desc.arrival;
+  endfunction
+
+  function automatic egress_beat_t head_of(Datagram key, int length);
+    egress_beat_t beat = '0;
+    beat.first = 1'b1;
+    beat.port = key.port;
+    beat.ipv6 = key.ipv6;
+    beat.src = key.src;
+    beat.dst = key.dst;
+    beat.ident = key.ident;
+    beat.proto = key.proto;
+    beat.length = 16'(length);
+    beat.arrival = key.open_time;
+    return beat;
+  endfunction
+
+  function automatic void expect_drop(Datagram key, logic [2:0] reason, int received);
+    egress_beat_t beat = head_of(key, received);
+    beat.last = 1'b1;
+    beat.drop = 1'b1;
+    beat.reason = reason;
+    expect_queue.push_back(beat);
+  endfunction
+
+  function automatic void expect_whole(Datagram key, int total);
+    int beats = beats_of(total);
+    for (int n = 0; n < beats; n++) begin
+      egress_beat_t beat = head_of(key, total);
+      int left = total - 32 * n;
+      beat.first = (n == 0);
+      beat.last = (n == beats - 1);
+      beat.empty = beat.last ? 5'(32 * beats - total) : 5'd0;
+      beat.data = Directed::payload(key.ident, 32 * n, left > 32 ? 32 : left);
+      expect_queue.push_back(beat);
+    end
+  endfunction
+
+  // Directed records are compared in order, as a file case is.
+  task automatic start_directed(string label);
+    begin_scenario(label);
+    clear_counters(label);
+    foreach (outcome_counts[i]) begin
+      outcome_counts[i] = 0;
+    end
+    expect_queue.delete();
+    expect_line = 0;
+    unexpected_reported = 1'b0;
+    expect_source = {"the records of ", label};
+    egress_mode = MODE_FILE;
+  endtask
+
+  task automatic finish_directed(string label);
+    wait_file_case(label, 60000);
+    counters_clean();
+    foreach (outcome_counts[i]) begin
+      if (outcome_counts[i] != 0) begin
+        counter_expect[i] = 32'(outcome_counts[i]);
+      end
+    end
+    check_counters(label, "the directed fragments");
+  endtask
+
+  // Records of a collecting run are judged once the block is quiet.
+  function automatic void collect_beat(egress_beat_t beat);
+    if (beat.first) begin
+      seen_record_t seen;
+      collect_current = null;
+      if (!collect_keys.exists(beat.ident)) begin
+        error($sformatf("egress: record of a key that was never sent: %s", beat_text(beat)));
+        return;
+      end
+      collect_current = collect_keys[beat.ident];
+      if (beat.port != collect_current.port || beat.ipv6 != collect_current.ipv6 ||
+          beat.src != collect_current.src || beat.dst != collect_current.dst ||
+          beat.proto != collect_current.proto) begin
+        error($sformatf("egress: key of record %h differs from its fragments: %s", beat.ident,
+                        beat_text(beat)));
+      end
+      seen.drop = beat.drop;
+      seen.reason = beat.reason;
+      seen.length = beat.length;
+      seen.arrival = beat.arrival;
+      seen.cycle = core_cycle;
+      collected[beat.ident].push_back(seen);
+    end
+    if (collect_current == null || beat.drop) begin
+      return;
+    end
+    begin
+      int offset = 32 * record_beat;
+      int left = int'(beat.length) - offset;
+      logic [255:0] expected;
+      if (left > 32) begin
+        left = 32;
+      end
+      expected = Directed::payload(collect_current.ident, offset, left);
+      for (int i = 0; i < 32; i++) begin
+        if (i < left && beat.data[8*i +: 8] != expected[8*i +: 8]) begin
+          error($sformatf("egress: %h byte %0d is %h, sent %h", collect_current.ident,
+                          offset + i, beat.data[8*i +: 8], expected[8*i +: 8]));
+          break;
+        end
+      end
+      if (beat.last != (offset + 32 >= beat.length)) begin
+        error($sformatf("egress: %h out_last wrong on beat %0d of %0d bytes",
+                        collect_current.ident, record_beat, beat.length));
+      end
+    end
+  endfunction
+
+  function automatic string records_text(logic [31:0] ident);
+    string text = "";
+    if (!collected.exists(ident) || collected[ident].size() == 0) begin
+      return "no record";
+    end
+    foreach (collected[ident][i]) begin
+      seen_record_t seen = collected[ident][i];
+      text = {text, i == 0 ? "" : ", ",
+              seen.drop ? $sformatf("drop reason %0d length %0d", seen.reason, seen.length) :
+                          $sformatf("datagram of %0d bytes", seen.length),
+              $sformatf(" time %h at cycle %0d", seen.arrival, seen.cycle)};
+    end
+    return text;
+  endfunction
+
+  function automatic int records_of(logic [31:0] ident);
+    return collected.exists(ident) ? collected[ident].size() : 0;
+  endfunction
+
+  function automatic bit record_is(logic [31:0] ident, int index, bit drop, logic [2:0] reason,
+                                   int length);
+    seen_record_t seen;
+    if (records_of(ident) <= index) begin
+      return 1'b0;
+    end
+    seen = collected[ident][index];
+    return seen.drop == drop && seen.reason == reason && seen.length == length;
+  endfunction
+
+  task automatic start_collect(string label);
+    begin_scenario(label);
+    clear_counters(label);
+    collected.delete();
+    egress_mode = MODE_COLLECT;
+  endtask
+
+  task automatic wait_quiet(string label, int quiet, longint budget);
+    longint start = core_cycle;
+    while (!ingress_idle() || record_open || out_valid || core_cycle - last_egress_cycle < quiet)
+    begin
+      @(posedge core_clk);
+      if (finished) return;
+      if (core_cycle - start > budget) begin
+        error($sformatf("%s: no quiet egress after %0d cycles (%s)", label, budget, port_state()));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_records(logic [31:0] ident, int count, string label, longint budget);
+    longint start = core_cycle;
+    while (records_of(ident) < count && !finished) begin
+      @(posedge core_clk);
+      if (core_cycle - start > budget) begin
+        error($sformatf("%s: %h left %s after %0d cycles, expected %0d records", label, ident,
+                        records_text(ident), budget, count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic set_overlap_ports();
+    ring_write(REG_POLICY, DIRECTED_POLICY);
+    ring_write(ADDRESS_OVERLAP, DIRECTED_OVERLAP);
+    ring_read_check(ADDRESS_OVERLAP);
+  endtask
+
+  // The examples of the interface's overlap section, on each of the four directed ports. On
+  // ports 2 and 3 and for IPv4 the same fragments must be trimmed as before.
+  task automatic run_overlap_examples(int gap);
+    string label = $sformatf("overlap: interface examples, fragments %0d cycles apart", gap);
+    start_directed(label);
+    for (int port = 0; port < 4; port++) begin
+      bit abandon = port < 2;
+      Datagram key;
+
+      // Units 3 to 7 over 5 to 9
+      key = new_key(1'b1, 3'(port), "units 3 to 7 over 5 to 9");
+      void'(send_piece(key, 5, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 3, 40, 1'b1, -1, gap));
+      if (abandon) begin
+        expect_drop(key, CODE_OVERLAP, 40);
+      end else begin
+        void'(send_piece(key, 0, 24, 1'b1, -1, gap));
+        void'(send_piece(key, 10, 16, 1'b0, -1, gap));
+        expect_whole(key, 96);
+      end
+
+      key = new_key(1'b0, 3'(port), "IPv4, units 3 to 7 over 5 to 9");
+      void'(send_piece(key, 5, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 3, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 0, 24, 1'b1, -1, gap));
+      void'(send_piece(key, 10, 16, 1'b0, -1, gap));
+      expect_whole(key, 96);
+
+      // Duplicates wholly in received units
+      key = new_key(1'b1, 3'(port), "duplicates of units 5 to 9");
+      void'(send_piece(key, 5, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 5, 40, 1'b1, CNT_DUPLICATE, gap));
+      void'(send_piece(key, 6, 24, 1'b1, CNT_DUPLICATE, gap));
+      void'(send_piece(key, 0, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 10, 16, 1'b0, -1, gap));
+      expect_whole(key, 96);
+
+      // Two holes and the received units between them
+      key = new_key(1'b1, 3'(port), "units 2 to 12 across two holes");
+      void'(send_piece(key, 5, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 20, 80, 1'b1, -1, gap));
+      void'(send_piece(key, 2, 88, 1'b1, -1, gap));
+      if (abandon) begin
+        expect_drop(key, CODE_OVERLAP, 120);
+      end else begin
+        void'(send_piece(key, 0, 16, 1'b1, -1, gap));
+        void'(send_piece(key, 13, 56, 1'b1, -1, gap));
+        void'(send_piece(key, 30, 16, 1'b0, -1, gap));
+        expect_whole(key, 256);
+      end
+
+      key = new_key(1'b1, 3'(port), "fragments each in one hole");
+      void'(send_piece(key, 5, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 20, 80, 1'b1, -1, gap));
+      void'(send_piece(key, 0, 40, 1'b1, -1, gap));
+      void'(send_piece(key, 10, 80, 1'b1, -1, gap));
+      void'(send_piece(key, 30, 16, 1'b0, -1, gap));
+      expect_whole(key, 256);
+
+      // Finding 13: conflicts over received units, E above T and a final E other than T
+      key = new_key(1'b1, 3'(port), "finding 13, E above T");
+      void'(send_piece(key, 40, 80, 1'b0, -1, gap));
+      void'(send_piece(key, 45, 64, 1'b1, abandon ? -1 : CNT_CONFLICT, gap));
+      if (abandon) begin
+        expect_drop(key, CODE_OVERLAP, 80);
+      end else begin
+        void'(send_piece(key, 0, 320, 1'b1, -1, gap));
+        expect_whole(key, 400);
+      end
+
+      key = new_key(1'b1, 3'(port), "finding 13, second final fragment");
+      void'(send_piece(key, 40, 80, 1'b0, -1, gap));
+      void'(send_piece(key, 30, 128, 1'b0, abandon ? -1 : CNT_CONFLICT, gap));
+      if (abandon) begin
+        expect_drop(key, CODE_OVERLAP, 80);
+      end else begin
+        void'(send_piece(key, 0, 320, 1'b1, -1, gap));
+        expect_whole(key, 400);
+      end
+
+      // Conflicts over no received unit, and an exact copy of the final fragment
+      key = new_key(1'b1, 3'(port), "conflicts and a copy of the final fragment");
+      void'(send_piece(key, 40, 80, 1'b0, -1, gap));
+      void'(send_piece(key, 50, 24, 1'b1, CNT_CONFLICT, gap));
+      void'(send_piece(key, 10, 80, 1'b0, CNT_CONFLICT, gap));
+      void'(send_piece(key, 40, 80, 1'b0, CNT_DUPLICATE, gap));
+      void'(send_piece(key, 0, 320, 1'b1, -1, gap));
+      expect_whole(key, 400);
+
+      // Finding 14: final fragment in received units while T is unknown
+      key = new_key(1'b1, 3'(port), "finding 14");
+      void'(send_piece(key, 0, 400, 1'b1, -1, gap));
+      void'(send_piece(key, 50, 400, 1'b1, -1, gap));
+      void'(send_piece(key, 90, 80, 1'b0, abandon ? -1 : CNT_DUPLICATE, gap));
+      if (abandon) begin
+        expect_drop(key, CODE_OVERLAP, 800);
+      end else begin
+        expect_whole(key, 800);
+      end
+    end
+    finish_directed(label);
+  endtask
+
+  // The abandoning fragment B is followed two cycles behind by fragments of its key, which must
+  // count closed. In the first form the list that B meets has settled, in the second it is
+  // forwarded from the fragment just ahead.
+  task automatic run_behind_abandon();
+    string label = "overlap: fragments two cycles behind an abandon";
+    logic [31:0] leaders[$];
+    logic [31:0] followers[$];
+    start_directed(label);
+    track_takes = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      Datagram key = new_key(1'b1, 3'(round % 2), "behind an abandon");
+      bit settled = round < 4;
+      void'(send_piece(key, 0, 64, 1'b1, -1, 200));
+      leaders.push_back(send_piece(key, 4, 64, 1'b1, -1, settled ? 200 : 0));
+      followers.push_back(send_piece(key, 8, 64, 1'b0, CNT_CLOSED, 0));
+      void'(send_piece(key, 0, 64, 1'b1, CNT_CLOSED, 0));
+      expect_drop(key, CODE_OVERLAP, 64);
+    end
+    finish_directed(label);
+    foreach (leaders[i]) begin
+      if (!take_cycle.exists(leaders[i]) || !take_cycle.exists(followers[i])) begin
+        error("bench: a directed fragment was never taken");
+      end else if (take_cycle[followers[i]] - take_cycle[leaders[i]] > 2) begin
+        error($sformatf("bench: follower taken %0d cycles after the abandoning fragment, not two",
+                        take_cycle[followers[i]] - take_cycle[leaders[i]]));
+      end
+    end
+    track_takes = 1'b0;
+  endtask
+
+  // Finding 17. The reservation comes ahead of the overlap and the conflict, so on a full buffer
+  // each of these fragments drops its context with BUFFER_OVERFLOW. The three contexts hold a
+  // page each, and the fills reserve 2, 65 and 53 of the other 125. Every fill whose pages are
+  // resolved can give back its anchor, so at most 8 pages are left for fragments that ask for 10.
+  // The margin of 5 below the full buffer is kept because a fill of 57 was refused there. Port 1
+  // is last-wins, where every one of these fragments reserves the pages it spans.
+  task automatic run_full_buffer();
+    string label = "finding 17: overlap and conflict on a full buffer";
+    Datagram overlapping;
+    Datagram covering;
+    Datagram beyond;
+    Datagram held;
+    Datagram largest;
+    Datagram second;
+    start_directed(label);
+    overlapping = new_key(1'b1, 3'd1, "overlap on a full buffer");
+    covering = new_key(1'b1, 3'd1, "conflict over received units on a full buffer");
+    beyond = new_key(1'b1, 3'd1, "conflict past T on a full buffer");
+    void'(send_piece(overlapping, 0, 64, 1'b1));
+    void'(send_piece(covering, 40, 80, 1'b0));
+    void'(send_piece(beyond, 40, 80, 1'b0));
+    while (!ingress_idle() && !finished) begin
+      @(posedge core_clk);
+    end
+    repeat (300) @(posedge core_clk);
+
+    held = new_key(1'b0, 3'd2, "held payload");
+    largest = new_key(1'b0, 3'd2, "64 pages");
+    second = new_key(1'b0, 3'd2, "52 pages");
+    void'(send_piece(held, 0, 64, 1'b0, -1, 0, 300));
+    void'(send_piece(largest, 0, 16384, 1'b0));
+    void'(send_piece(second, 0, 52 * 256, 1'b0));
+    void'(send_piece(overlapping, 4, 2528, 1'b1, CNT_BUFFER_OVERFLOW));
+    void'(send_piece(covering, 30, 2320, 1'b1, CNT_BUFFER_OVERFLOW));
+    void'(send_piece(beyond, 50, 2248, 1'b1, CNT_BUFFER_OVERFLOW));
+    expect_whole(held, 64);
+    expect_whole(largest, 16384);
+    expect_whole(second, 52 * 256);
+    expect_drop(overlapping, REASON_BUFFER_OVERFLOW, 64);
+    expect_drop(covering, REASON_BUFFER_OVERFLOW, 80);
+    expect_drop(beyond, REASON_BUFFER_OVERFLOW, 80);
+    wait_file_case(label, 40000);
+
+    // The same fragments with the buffer free
+    overlapping = new_key(1'b1, 3'd1, "overlap with room");
+    covering = new_key(1'b1, 3'd1, "conflict over received units with room");
+    beyond = new_key(1'b1, 3'd1, "conflict past T with room");
+    void'(send_piece(overlapping, 0, 64, 1'b1));
+    void'(send_piece(covering, 40, 80, 1'b0));
+    void'(send_piece(beyond, 40, 80, 1'b0));
+    void'(send_piece(overlapping, 4, 2528, 1'b1));
+    void'(send_piece(covering, 30, 2320, 1'b1));
+    void'(send_piece(beyond, 50, 2248, 1'b1, CNT_CONFLICT));
+    void'(send_piece(beyond, 0, 320, 1'b1));
+    expect_drop(overlapping, CODE_OVERLAP, 64);
+    expect_drop(covering, CODE_OVERLAP, 80);
+    expect_whole(beyond, 400);
+    finish_directed(label);
+  endtask
+
+  // Every page must be free again once the abandoned contexts are released. Held payload keeps
+  // the three reservations (2, 65 and 61 pages) outstanding together, so the last one fits only
+  // if all 128 pages are free.
+  task automatic run_whole_buffer(string label);
+    Datagram held;
+    Datagram largest;
+    Datagram second;
+    start_directed(label);
+    held = new_key(1'b0, 3'd2, "held payload");
+    largest = new_key(1'b0, 3'd2, "64 pages");
+    second = new_key(1'b0, 3'd2, "60 pages");
+    void'(send_piece(held, 0, 64, 1'b0, -1, 0, 300));
+    void'(send_piece(largest, 0, 16384, 1'b0));
+    void'(send_piece(second, 0, 60 * 256, 1'b0));
+    expect_whole(held, 64);
+    expect_whole(largest, 16384);
+    expect_whole(second, 60 * 256);
+    finish_directed(label);
+  endtask
+
+  // Fragments back to back take the forwarding path, and 24 cycles apart they read the macros.
+  task automatic run_overlap_directed();
+    int gaps[2] = '{0, 24};
+    core_reset();
+    wait_core_ready();
+    begin_scenario("overlap: directed port settings");
+    ready_mode = "high";
+    set_overlap_ports();
+    foreach (gaps[i]) begin
+      run_overlap_examples(gaps[i]);
+    end
+    run_behind_abandon();
+    run_whole_buffer("overlap: whole buffer after the abandons");
+    run_full_buffer();
+    ring_write(REG_POLICY, 32'h0);
+    ring_write(ADDRESS_OVERLAP, 32'h0);
+  endtask
+
+  // Read-back of OVERLAP and its value across each reset
+  task automatic run_overlap_register();
+    logic [31:0] patterns[$] = '{32'hffff_ffff, 32'h0000_00a5, 32'hffff_ff00, 32'h0000_005a,
+                                 32'h8000_0001, 32'h0000_0000};
+    begin_scenario("ring: OVERLAP register");
+    ring_read_check(ADDRESS_OVERLAP);
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      patterns.push_back(32'd1 << bit_index);
+    end
+    foreach (patterns[i]) begin
+      ring_write(ADDRESS_OVERLAP, patterns[i]);
+      ring_read_check(ADDRESS_OVERLAP);
+    end
+
+    begin_scenario("ring: OVERLAP after core reset");
+    ring_write(ADDRESS_OVERLAP, 32'h0000_00c3);
+    ring_read_check(ADDRESS_OVERLAP);
+    core_reset();
+    wait_core_ready();
+    ring_read_check(ADDRESS_OVERLAP);
+
+    // Ring reset leaves the core registers as they are.
+    begin_scenario("ring: OVERLAP after ring reset");
+    ring_write(ADDRESS_OVERLAP, 32'h0000_003c);
+    ring_reset();
+    while (ring_high_edges < 1) begin
+      @(posedge ring_clk);
+    end
+    #(ring_period_ns / 2.0);
+    ring_read_check(ADDRESS_OVERLAP);
+    ring_read_check(ADDRESS_OVERLAP);
+    ring_write(ADDRESS_OVERLAP, 32'h0);
+  endtask
+
+  // OVERLAP rewritten while triples of fragments stream through. Each datagram has a fragment B
+  // that overlaps the first, so it completes when the value that applied to B left its port's
+  // bit clear, and is dropped with OVERLAP otherwise, with the third fragment counted closed. A
+  // fragment taken after a write's response must follow the new value. One taken while the write
+  // was on its way may follow either. The window for that opens 100 cycles before the request,
+  // which is longer than a fragment spends in the pipeline with the egress free.
+  task automatic run_overlap_midtraffic();
+    string label = "ring: OVERLAP written in mid-traffic";
+    Datagram keys[$];
+    logic [31:0] middles[$];
+    logic [7:0] values[$];
+    longint requested[$];
+    longint answered[$];
+    bit writes_done = 1'b0;
+    int abandoned = 0;
+    int decided_abandon = 0;
+    int decided_keep = 0;
+    int undecided = 0;
+    logic [31:0] value;
+
+    ready_mode = "high";
+    start_collect(label);
+    ring_write(REG_POLICY, 32'h0000_00a5);
+    ring_write(ADDRESS_OVERLAP, 32'h0);
+    track_takes = 1'b1;
+    fork
+      begin
+        while (!writes_done && !finished) begin
+          Datagram key = new_key($urandom_range(0, 3) != 0, 3'($urandom), "mid-traffic");
+          void'(send_piece(key, 0, 64, 1'b1));
+          middles.push_back(send_piece(key, 4, 64, 1'b1));
+          void'(send_piece(key, 12, 32, 1'b0));
+          keys.push_back(key);
+          wait_queue_room(4);
+        end
+      end
+      begin
+        repeat (200) @(posedge core_clk);
+        for (int i = 0; i < 10; i++) begin
+          logic [7:0] mask = (i % 4 == 0) ? 8'hff : (i % 2 == 1) ? 8'h00 : 8'($urandom);
+          requested.push_back(core_cycle);
+          ring_write(ADDRESS_OVERLAP, {24'($urandom), mask});
+          answered.push_back(core_cycle);
+          values.push_back(mask);
+          repeat ($urandom_range(i % 3 == 2 ? 20 : 150, i % 3 == 2 ? 60 : 350)) @(posedge core_clk);
+        end
+        writes_done = 1'b1;
+      end
+    join
+    wait_quiet(label, 300, 20000);
+
+    foreach (keys[k]) begin
+      Datagram key = keys[k];
+      longint taken = take_cycle.exists(middles[k]) ? take_cycle[middles[k]] : -1;
+      logic [7:0] settled = 8'h00;
+      bit may_abandon;
+      bit may_keep;
+      foreach (values[w]) begin
+        if (answered[w] < taken) begin
+          settled = values[w];
+        end
+      end
+      may_abandon = key.ipv6 && settled[key.port];
+      may_keep = !key.ipv6 || !settled[key.port];
+      foreach (values[w]) begin
+        if (taken >= requested[w] - 100 && taken <= answered[w]) begin
+          may_abandon |= key.ipv6 && values[w][key.port];
+          may_keep |= !key.ipv6 || !values[w][key.port];
+        end
+      end
+      if (may_abandon && may_keep) begin
+        undecided++;
+      end else if (may_abandon) begin
+        decided_abandon++;
+      end else begin
+        decided_keep++;
+      end
+      if (records_of(key.ident) != 1) begin
+        error($sformatf("%s: datagram %h left %0d records (%s)", label, key.ident,
+                        records_of(key.ident), records_text(key.ident)));
+      end else if (record_is(key.ident, 0, 1'b1, CODE_OVERLAP, 64)) begin
+        abandoned++;
+        if (!may_abandon) begin
+          error($sformatf("%s: datagram %h (port %0d, IPv%0d) dropped with OVERLAP, but its fragment taken at cycle %0d followed OVERLAP %02h",
+                          label, key.ident, key.port, key.ipv6 ? 6 : 4, taken, settled));
+        end
+      end else if (record_is(key.ident, 0, 1'b0, REASON_NONE, 128)) begin
+        if (!may_keep) begin
+          error($sformatf("%s: datagram %h (port %0d) completed, but its fragment taken at cycle %0d followed OVERLAP %02h",
+                          label, key.ident, key.port, taken, settled));
+        end
+      end else begin
+        error($sformatf("%s: datagram %h left %s", label, key.ident, records_text(key.ident)));
+      end
+    end
+    note($sformatf("%s: %0d datagrams, %0d abandoned, %0d set by the register to abandon, %0d to keep, %0d either",
+                   label, keys.size(), abandoned, decided_abandon, decided_keep, undecided));
+    if (decided_abandon < 10 || decided_keep < 10) begin
+      error($sformatf("%s: only %0d and %0d datagrams decided by the register", label,
+                      decided_abandon, decided_keep));
+    end
+    counters_clean();
+    counter_expect[CNT_CLOSED] = 32'(abandoned);
+    check_counters(label, "the records");
+
+    // One write clears the overlap counter and leaves the others.
+    begin_scenario("ring: overlap counter cleared by a write");
+    ring_write(REG_COUNTER_BASE + COUNTER_OVERLAP, $urandom);
+    ring_read(REG_COUNTER_BASE + COUNTER_OVERLAP, value);
+    if (value != 0) begin
+      error($sformatf("ring: overlap counter reads %0d after a clearing write", value));
+    end
+    ring_read(REG_COUNTER_BASE + CNT_COMPLETED, value);
+    if (value != datagram_records) begin
+      error($sformatf("ring: completed reads %0d after the overlap counter was cleared, %0d sent",
+                      value, datagram_records));
+    end
+    reason_records[CODE_OVERLAP] = 0;
+    ring_write(REG_POLICY, 32'h0);
+    ring_write(ADDRESS_OVERLAP, 32'h0);
+    track_takes = 1'b0;
+  endtask
+
+  // A fragment that would abandon its datagram meets the expiry of that context. The wheel runs
+  // at TICK 64, so its ticks keep one phase, which the record of a probe context shows. Each
+  // trial opens its context at that phase and offers the fragment one cycle later than the trial
+  // before, across the expiry. Which of the two reaches the pipeline first is up to the design,
+  // but the sweep must see both orders.
+  task automatic run_abandon_expiry();
+    string label = "overlap: abandon meets the expiry of its context";
+    Datagram probe;
+    Datagram racers[$];
+    logic [31:0] abandons[$];
+    longint spacing[$];
+    longint opened;
+    longint lifetime;
+    int phase;
+    int ahead = 0;
+    int behind = 0;
+    int reopened = 0;
+    string orders = "";
+
+    ready_mode = "high";
+    set_wheel(2, 64);
+    start_collect(label);
+    ring_write(ADDRESS_OVERLAP, 32'h0000_00ff);
+    track_takes = 1'b1;
+
+    probe = new_key(1'b1, 3'd0, "tick probe");
+    void'(send_piece(probe, 0, 64, 1'b1));
+    wait_records(probe.ident, 1, label, 4000);
+    wait_quiet(label, 300, 4000);
+    if (records_of(probe.ident) != 1) begin
+      error($sformatf("%s: probe left %s", label, records_text(probe.ident)));
+      return;
+    end
+    phase = int'(collected[probe.ident][0].cycle % 64);
+
+    probe = new_key(1'b1, 3'd0, "aligned tick probe");
+    while (core_cycle % 64 != phase) @(posedge core_clk);
+    opened = send_piece(probe, 0, 64, 1'b1);
+    wait_records(probe.ident, 1, label, 4000);
+    wait_quiet(label, 300, 4000);
+    if (records_of(probe.ident) != 1 || !take_cycle.exists(opened)) begin
+      error($sformatf("%s: aligned probe left %s", label, records_text(probe.ident)));
+      return;
+    end
+    lifetime = collected[probe.ident][0].cycle - take_cycle[opened];
+    note($sformatf("%s: a context opened at phase %0d leaves its record %0d cycles later", label,
+                   phase, lifetime));
+
+    for (longint gap = lifetime - 64; gap <= lifetime + 8; gap++) begin
+      Datagram key = new_key(1'b1, 3'(gap % 2), "abandon against expiry");
+      logic [31:0] first;
+      while (core_cycle % 64 != phase) @(posedge core_clk);
+      first = send_piece(key, 0, 64, 1'b1);
+      abandons.push_back(send_piece(key, 4, 64, 1'b1, -1, int'(gap)));
+      racers.push_back(key);
+      wait_records(key.ident, 1, label, 4000);
+      wait_quiet(label, 300, 4000);
+      spacing.push_back(take_cycle[abandons[$]] - take_cycle[first]);
+    end
+
+    foreach (racers[i]) begin
+      Datagram key = racers[i];
+      if (records_of(key.ident) == 1 && record_is(key.ident, 0, 1'b1, CODE_OVERLAP, 64)) begin
+        ahead++;
+        orders = {orders, "F"};
+      end else if (records_of(key.ident) == 1 && record_is(key.ident, 0, 1'b1, REASON_EXPIRED,
+                                                            64)) begin
+        behind++;
+        orders = {orders, "E"};
+      end else if (records_of(key.ident) == 2 &&
+                   record_is(key.ident, 0, 1'b1, REASON_EXPIRED, 64) &&
+                   record_is(key.ident, 1, 1'b1, REASON_EXPIRED, 64) &&
+                   collected[key.ident][1].arrival == abandons[i]) begin
+        reopened++;
+        orders = {orders, "R"};
+      end else begin
+        error($sformatf("%s: fragment %0d cycles behind the first left %s", label, spacing[i],
+                        records_text(key.ident)));
+        orders = {orders, "?"};
+      end
+    end
+    note($sformatf("%s: fragment %0d to %0d cycles behind the first: %s", label, spacing[0],
+                   spacing[$], orders));
+    note($sformatf("%s: fragment ahead %0d times, expiry ahead %0d, fragment after the release %0d",
+                   label, ahead, behind, reopened));
+    if (ahead == 0) begin
+      error($sformatf("%s: the fragment never reached the pipeline ahead of the expiry", label));
+    end
+    if (behind == 0) begin
+      error($sformatf("%s: the expiry never closed the context ahead of the fragment", label));
+    end
+    counters_clean();
+    counter_expect[CNT_CLOSED] = 32'(behind);
+    check_counters(label, "the records");
+    ring_write(ADDRESS_OVERLAP, 32'h0);
+    track_takes = 1'b0;
+  endtask
+
+  // The overlap runs have a process of their own, which the simulator compiles as a function
+  // of its own. Inlined into the main sequence they made that function too large to compile in
+  // reasonable time.
+  localparam int PART_NONE = 0;
+  localparam int PART_DIRECTED = 1;
+  localparam int PART_REGISTER = 2;
+  localparam int PART_MIDTRAFFIC = 3;
+  localparam int PART_EXPIRY = 4;
+
+  int overlap_part = PART_NONE;
+
+  task automatic run_overlap_part(int part);
+    overlap_part = part;
+    wait (overlap_part == PART_NONE);
+  endtask
+
+  initial begin
+    forever begin
+      wait (overlap_part != PART_NONE);
+      case (overlap_part)
+        PART_DIRECTED: run_overlap_directed();
+        PART_REGISTER: run_overlap_register();
+        PART_MIDTRAFFIC: run_overlap_midtraffic();
+        PART_EXPIRY: run_abandon_expiry();
+        default: error($sformatf("bench: unknown overlap part %0d", overlap_part));
+      endcase
+      overlap_part = PART_NONE;
+    end
+  end
+
+  //--------------------------------------------------------------------------
   // Main sequence
   //--------------------------------------------------------------------------
 
@@ -2923,7 +3738,13 @@
       end
       "order", "overlap", "errors": begin
         if (ready_mode == "") ready_mode = "high";
-        run_case_list(case_list == "" ? test_name : case_list);
+        if (case_list == "") begin
+          case_list = test_name == "overlap" ? "overlap,eco_overlap" : test_name;
+        end
+        run_case_list(case_list);
+        if (test_name == "overlap") begin
+          run_overlap_part(PART_DIRECTED);
+        end
         clear_counters(test_name);
       end
       default: begin
