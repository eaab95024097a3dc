diff -ruN a/model/fru_model.py b/model/fru_model.py
--- a/model/fru_model.py	2026-12-24 15:21:51.968237020 +0000
+++ b/model/fru_model.py	2026-12-24 15:22:33.384002824 +0000
@@ -27,6 +27,7 @@
 REG_MAXLEN = 0x003
 REG_SIGMASK_LO = 0x004
 REG_SIGMASK_HI = 0x005
+REG_OVERLAP = 0x006
 REG_COUNTER_BASE = 0x010
 
 RESET_TICK = 1 << 20
@@ -36,12 +37,15 @@
 COUNTER_NAMES = (
     "accepted", "malformed", "no_context", "collision", "duplicate",
     "completed", "expired", "hole_overflow", "buffer_overflow", "oversize",
-    "closed", "conflict", "framing", "egress_beats",
+    "closed", "conflict", "framing", "egress_beats", "overlap",
 )
 COUNTERS = len(COUNTER_NAMES)
 (ACCEPTED, MALFORMED, NO_CONTEXT, COLLISION, DUPLICATE, COMPLETED, EXPIRED,
  HOLE_OVERFLOW, BUFFER_OVERFLOW, OVERSIZE, CLOSED, CONFLICT, FRAMING,
- EGRESS_BEATS) = range(COUNTERS)
+ EGRESS_BEATS, OVERLAP) = range(COUNTERS)
+
+# Releases 1.0 and 1.1 have no overlap counter, and their vector files list 14.
+COUNTERS_RELEASE_1_1 = OVERLAP
 
 # drop reasons
 REASON_NONE = 0
@@ -49,6 +53,7 @@
 REASON_HOLE_OVERFLOW = 2
 REASON_BUFFER_OVERFLOW = 3
 REASON_OVERSIZE = 4
+REASON_OVERLAP = 5
 
 # Timing assumptions. The block is taken to accept a descriptor within
 # DESC_CYCLES of it being offered while credits are free, and a job is taken to
@@ -145,6 +150,43 @@
     return None
 
 
+# total length and overlap rules
+
+def conflicts(holes, total, last, end, final):
+    """True when the total length rules reject the fragment."""
+    if total is not None:
+        return end > total or (final and end != total)
+    if final:
+        start = open_hole_start(holes)
+        return start is not None and last + 1 < start
+    return False
+
+
+def received_units(holes, total, first, last):
+    """Units from first to last that lie in no hole and below the total."""
+    if total is not None:
+        last = min(last, (total - 1) // UNIT_BYTES)
+    if last < first:
+        return 0
+    return last - first + 1 - len(units_in_holes(holes, first, last))
+
+
+def overlaps(holes, total, first, last, end, final):
+    """True when the fragment abandons an IPv6 datagram whose port has its OVERLAP bit set.
+
+    A fragment that the total length rules reject is taken as no copy, so it abandons
+    whenever it covers a received unit.
+    """
+    received = received_units(holes, total, first, last)
+    if received == 0:
+        return False
+    if conflicts(holes, total, last, end, final):
+        return True
+    whole = received == last - first + 1
+    copy = whole and (not final or end == total)
+    return not copy
+
+
 # stimulus and results
 
 @dataclass
@@ -280,6 +322,7 @@
         self.holes_max = holes
         self.release_horizon = release_horizon
         self.policy = 0
+        self.overlap = 0
         self.timeout = RESET_TIMEOUT
         self.tick = RESET_TICK
         self.maxlen = MAX_DATAGRAM
@@ -304,6 +347,8 @@
             self.sigmask = (self.sigmask & ~MASK32 & MASK64) | data
         elif address == REG_SIGMASK_HI:
             self.sigmask = (self.sigmask & MASK32) | (data << 32)
+        elif address == REG_OVERLAP:
+            self.overlap = data & 0xFF
 
     def working_timeout(self):
         return min(max(self.timeout, 2), 63)
@@ -652,17 +697,27 @@
     def _apply(self, number, ctx, desc, payload, first, last, end, opening):
         final = not desc.more
 
-        # total length rules
-        if not opening:
-            if ctx.total is not None:
-                if end > ctx.total or (final and end != ctx.total):
-                    self.counters[CONFLICT] += 1
-                    return
-            elif final:
-                start = open_hole_start(ctx.holes)
-                if start is not None and last + 1 < start:
-                    self.counters[CONFLICT] += 1
-                    return
+        # The reservation comes ahead of every judgement against the hole list, so on a
+        # full buffer a duplicate, an overlap, a conflict or a hole overflow drops the
+        # context with BUFFER_OVERFLOW.
+        need = page_span(first, last) + (1 if opening else 0)
+        if not opening and not self._reserve(number, need):
+            self.counters[BUFFER_OVERFLOW] += 1
+            self._close(ctx, number, REASON_BUFFER_OVERFLOW, "fragment")
+            return
+        job = Job(number, need, 0)
+        self.jobs.append(job)
+
+        # overlap discard, from release 1.2
+        discard = desc.ipv6 and (self.overlap >> desc.port) & 1
+        if discard and overlaps(ctx.holes, ctx.total, first, last, end, final):
+            self.counters[OVERLAP] += 1
+            self._close(ctx, number, REASON_OVERLAP, "fragment")
+            return
+
+        if conflicts(ctx.holes, ctx.total, last, end, final):
+            self.counters[CONFLICT] += 1
+            return
 
         holes = trim(ctx.holes, first, last)
         if final:
@@ -678,20 +733,9 @@
         last_wins = (self.policy >> desc.port) & 1
         written = list(range(first, last + 1)) if last_wins else fresh
 
-        if written:
-            need = page_span(first, last) + (1 if opening else 0)
-            if opening:
-                ok = True
-            else:
-                ok = self._reserve(number, need)
-            if not ok:
-                self.counters[BUFFER_OVERFLOW] += 1
-                self._close(ctx, number, REASON_BUFFER_OVERFLOW, "fragment")
-                return
-            new_pages = {u * UNIT_BYTES // PAGE_BYTES for u in written} - ctx.pages
-            used = len(new_pages)
-            ctx.pages |= new_pages
-            self.jobs.append(Job(number, need, used))
+        new_pages = {u * UNIT_BYTES // PAGE_BYTES for u in written} - ctx.pages
+        job.used = len(new_pages)
+        ctx.pages |= new_pages
 
         for unit in written:
             low = unit * UNIT_BYTES
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 15:21:51.968625453 +0000
+++ b/model/gen_cases.py	2026-12-24 15:35:35.609924392 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
-"""Write the bench's vector files into tests/cases/ from fixed seeds."""
+"""Write the bench's vector files into tests/cases/, or with --eco into eco/cases/, from fixed seeds."""
 
+import argparse
 import random
 import shutil
 import sys
@@ -13,6 +14,7 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
+ECO_CASES = ROOT / "eco" / "cases"
 
 # The release horizon stands for a block that keeps up with out_ready high. It
 # is used only by the streaming cases, whose expectation (every datagram
@@ -43,10 +45,13 @@
 
 
 class Case:
-    def __init__(self, name, seed, horizon=None):
+    root = CASES
+
+    def __init__(self, name, seed, horizon=None, counters=fru.COUNTERS_RELEASE_1_1):
         self.name = name
         self.rng = random.Random(seed)
         self.horizon = horizon
+        self.counters = counters
         self.config = []
         self.descriptors = []
         self.beats = []
@@ -156,7 +161,7 @@
         return model.run(self.descriptors, self.beats)
 
     def write_files(self, result):
-        folder = CASES / self.name
+        folder = self.root / self.name
         folder.mkdir(parents=True)
         if self.config:
             lines = [f"{address:03x} {data & fru.MASK32:08x}" for address, data in self.config]
@@ -166,7 +171,7 @@
         if self.beats:
             write_lines(folder / "pay.txt", [b.line() for b in self.beats])
         write_lines(folder / "expect.txt", fru.expect_lines(result.records))
-        write_lines(folder / "counters.txt", fru.counter_lines(result.counters))
+        write_lines(folder / "counters.txt", fru.counter_lines(result.counters[:self.counters]))
 
 
 def write_lines(path, lines):
@@ -781,6 +786,176 @@
     return build_plain("reset_both", 1212)
 
 
+# release 1.2 cases
+
+ECO_POLICY = 0xAA
+ECO_OVERLAP = 0x3C
+
+# Sequences worked through on every port setting, as (offset, length, more). With the OVERLAP
+# bit set on an IPv6 port, the fragments after an abandoning one are the two that find the
+# context closed. With the bit clear, or for IPv4, every sequence but the last completes.
+OVERLAP_SEQUENCES = (
+    ("partial", [(5, 40, 1), (3, 40, 1), (0, 40, 1), (10, 16, 0)]),
+    ("copies", [(5, 40, 1), (5, 40, 1), (6, 24, 1), (0, 40, 1), (10, 16, 0)]),
+    ("holes", [(5, 40, 1), (20, 80, 1), (0, 40, 1), (10, 80, 1), (30, 16, 0)]),
+    ("two holes", [(5, 40, 1), (20, 80, 1), (2, 88, 1), (0, 240, 1), (30, 16, 0)]),
+    ("past total", [(40, 80, 0), (50, 24, 1), (45, 64, 1), (0, 320, 1)]),
+    ("final end", [(40, 80, 0), (10, 80, 0), (30, 128, 0), (0, 320, 1)]),
+    ("final copy", [(40, 80, 0), (40, 80, 0), (0, 320, 1)]),
+    ("total unknown", [(0, 400, 1), (50, 400, 1), (90, 80, 0)]),
+    ("below open hole", [(60, 80, 1), (62, 40, 0), (60, 80, 0), (0, 480, 1)]),
+    ("past open hole", [(60, 80, 1), (40, 80, 0), (70, 16, 0), (0, 480, 1)]),
+    ("hole overflow", [(1, 8, 1), (3, 8, 1), (5, 8, 1), (7, 8, 1), (9, 8, 1), (11, 8, 1),
+                       (0, 8, 1), (2, 8, 1)]),
+)
+
+
+def overlap_walk(pieces, discard):
+    """Pieces sent of a datagram and how it ends, or None when that is not clear cut.
+
+    A datagram ends when it completes or, with discard, at its first overlapping piece.
+    One that overflows its list or is left open is refused.
+    """
+    holes = [(0, fru.UNIT_OPEN)]
+    total = None
+    conflicts = 0
+    for count, (offset, length, more, _) in enumerate(pieces, 1):
+        first, last = fru.fragment_units(offset, length)
+        end = offset * fru.UNIT_BYTES + length
+        final = not more
+        if discard and fru.overlaps(holes, total, first, last, end, final):
+            return pieces[:count], "overlap", conflicts
+        if fru.conflicts(holes, total, last, end, final):
+            conflicts += 1
+            continue
+        trial = fru.trim(holes, first, last)
+        if len(trial) > fru.HOLES:
+            return None
+        if final:
+            trial = fru.cut_at(trial, last)
+            if total is None:
+                total = end
+        holes = trial
+        if not holes:
+            return pieces[:count], "completed", conflicts
+    return None
+
+
+def overlapping_datagram(case, discard):
+    """A random split with exact copies and overlapping pieces, cut where it ends."""
+    while True:
+        total = case.rng.randint(100, 700)
+        content = case.data(total)
+        pieces = []
+        whole = total // fru.UNIT_BYTES
+        for offset, length, more in case.random_split(total, (24, 40, 64, 96, 136)):
+            start = offset * fru.UNIT_BYTES
+            piece = (offset, length, more, content[start:start + length])
+            pieces.append(piece)
+            if case.rng.random() < 0.2:
+                pieces.append(piece)
+        for _ in range(case.rng.choice((0, 1, 2, 2))):
+            offset = case.rng.randrange(whole)
+            length = 8 * case.rng.randint(1, min(12, whole - offset))
+            pieces.append((offset, length, 1, case.data(length)))
+        case.rng.shuffle(pieces)
+        walked = overlap_walk(pieces, discard)
+        if walked is not None:
+            return walked
+
+
+def build_eco_overlap():
+    case = Case("eco_overlap", 1313, counters=fru.COUNTERS)
+    case.write(fru.REG_POLICY, ECO_POLICY)
+    case.write(fru.REG_OVERLAP, ECO_OVERLAP)
+    case.phases = []
+    take = bucket_source(case)
+    expected = dict(overlap=0, hole_overflow=0, conflict=0, completed=0, closed=0)
+
+    def phase(name):
+        case.settle()
+        case.phases.append((name, len(case.descriptors), len(case.beats)))
+
+    def sequences(port, ipv6):
+        discard = ipv6 and (ECO_OVERLAP >> port) & 1
+        for name, pieces in OVERLAP_SEQUENCES:
+            key = case.key(port=port, ipv6=ipv6, bucket=take())
+            for offset, length, more in pieces:
+                case.fragment(key, offset, length, more, case.data(length))
+        overlap, conflict, completed, closed = (6, 3, 4, 10) if discard else (0, 6, 10, 2)
+        expected["overlap"] += overlap
+        expected["hole_overflow"] += 1
+        expected["conflict"] += conflict
+        expected["completed"] += completed
+        expected["closed"] += closed
+
+    # the sequences with the bit set, first-wins on port 2 and last-wins on port 3
+    for port in (2, 3):
+        phase(f"IPv6 on port {port}, bit set")
+        sequences(port, 1)
+
+    # the same with the bit clear, and IPv4 where it is set
+    for port, ipv6 in ((0, 1), (1, 1), (2, 0), (3, 0)):
+        bit = "set" if (ECO_OVERLAP >> port) & 1 else "clear"
+        phase(f"{'IPv6' if ipv6 else 'IPv4'} on port {port}, bit {bit}")
+        sequences(port, ipv6)
+
+    # random overlapping sets, two on every port, six open at once
+    phase("random sets")
+    datagrams = []
+    mix = []
+    for number in range(16):
+        port = number % 8
+        ipv6 = 0 if number in (3, 6, 9, 12) else 1
+        discard = ipv6 and (ECO_OVERLAP >> port) & 1
+        pieces, outcome, conflicts = overlapping_datagram(case, discard)
+        datagrams.append((case.key(port=port, ipv6=ipv6, bucket=take()), pieces))
+        expected[outcome] += 1
+        expected["conflict"] += conflicts
+        mix.append((discard, outcome))
+    assert mix.count((1, "overlap")) >= 3 and mix.count((1, "completed")) >= 2
+    assert mix.count((0, "completed")) >= 6
+    active = []
+    while datagrams or active:
+        while datagrams and len(active) < 6:
+            active.append(datagrams.pop(0))
+        slot = case.rng.randrange(len(active))
+        key, pieces = active[slot]
+        offset, length, more, data = pieces.pop(0)
+        case.fragment(key, offset, length, more, data)
+        if not pieces:
+            active.pop(slot)
+
+    # A conflict and an overlap on a full buffer. The fillers hold 96 pages and the two
+    # contexts under test one each, and a held fragment of a new key reserves the last 30,
+    # so both reservations fail and both contexts are dropped with BUFFER_OVERFLOW. The
+    # fillers and the held key stay open to the end. Every context here opens in page
+    # index 0, because the RTL enters an anchor at index 0 and a context opened further up
+    # takes a second page.
+    phase("full buffer")
+    conflict_key = case.key(port=2, ipv6=1, bucket=take())
+    overlap_key = case.key(port=3, ipv6=1, bucket=take())
+    case.fragment(conflict_key, 20, 80, 0, case.data(80))
+    case.fragment(overlap_key, 5, 40, 1, case.data(40))
+    case.settle()
+    for _ in range(3):
+        case.fragment(case.key(bucket=take()), 0, 8192, 1, case.data(8192))
+    case.settle()
+    case.fragment(case.key(bucket=take()), 0, 29 * fru.PAGE_BYTES, 1,
+                  case.data(29 * fru.PAGE_BYTES), pay_gap=0x1000)
+    case.fragment(conflict_key, 30, 24, 1, case.data(24))
+    case.fragment(overlap_key, 3, 40, 1, case.data(40))
+    case.phases.append(("end", len(case.descriptors), len(case.beats)))
+
+    result = case.run()
+    check(case, result, buffer_overflow=2, collision=0, no_context=0, expired=0, oversize=0,
+          malformed=0, framing=0, **expected)
+    reasons = [record.reason for record in result.records[-2:]]
+    assert reasons == [fru.REASON_BUFFER_OVERFLOW] * 2
+    case.write_files(result)
+    return case, result
+
+
 SUMMARY = {
     "workload": "The sustained workload. Fragments of 40 to 64 bytes, 2 to 8 a datagram in "
                 "random order, 16 datagrams open and GAP 0, with odd-unit starts throughout.",
@@ -936,7 +1111,178 @@
 """
 
 
-def write_readme(built):
+ECO_README = """Release 1.2 bench vectors
+=========================
+
+These cases test the IPv6 overlap discard of release 1.2, which adds the
+OVERLAP register at 0x006, drop reason 5 and the ``overlap`` counter at 0x01E.
+The files are generated from fixed seeds, so do not edit them. They come from
+model/gen_cases.py and the release 1.2 model in the ECO copy under
+build/eco1, where eco/model.patch is applied. ``make eco-cases`` refreshes the
+copy, runs ``python3 build/eco1/model/gen_cases.py --eco --out eco/cases`` to
+rewrite this folder, and copies the result beside the frozen twelve in
+build/eco1/tests/cases. Run without ``--eco``, the same generator still writes
+the frozen twelve exactly as they are.
+
+The files have the format of the frozen cases (Bench vectors, File format),
+except that counters.txt lists 15 counters, from ``accepted`` at 0x010 to
+``overlap`` at 0x01E. The frozen cases keep their 14.
+
+Cases
+-----
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 10 10 10 56
+
+   * - case
+     - descriptors
+     - payload beats
+     - egress beats
+     - contents
+{rows}
+
+The case comes to about {cycles} core_clk cycles of traffic and gaps.
+
+eco_overlap
+-----------
+
+config.txt writes POLICY 0xAA, so odd ports are last-wins, and OVERLAP 0x3C,
+so ports 2 to 5 abandon an IPv6 datagram at its first overlapping fragment.
+The case runs in phases, each starting with a settle gap. The table gives the
+first line of each phase in desc.txt and pay.txt, counted from 1.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 12 12 12 34
+
+   * - phase
+     - desc.txt
+     - pay.txt
+     - descriptors
+     - checks
+{phases}
+
+The first six phases send the same eleven sequences, each on a key of its own
+and with its fragments back to back. Units are 8 bytes and ``T`` is the
+datagram length set by the first valid final fragment.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 38 46
+
+   * - sequence
+     - fragments (units, final ones with ``E``)
+     - with the bit set on IPv6
+   * - partial
+     - 5-9, 3-7, 0-4, final 10-11 (96)
+     - 3-7 covers received 5-7 and abandons with length 40
+   * - copies
+     - 5-9, 5-9, 6-8, 0-4, final 10-11 (96)
+     - both copies are duplicates, the datagram completes
+   * - holes
+     - 5-9, 20-29, 0-4, 10-19, final 30-31 (256)
+     - each fragment lies in one hole, the datagram completes
+   * - two holes
+     - 5-9, 20-29, 2-12, 0-29, final 30-31 (256)
+     - 2-12 spans two holes and received 5-9, abandons with length 120
+   * - past total
+     - final 40-49 (400), 50-52, 45-52, 0-39
+     - 50-52 starts at ``T`` and is a conflict, 45-52 covers received
+       45-49 and abandons with length 80
+   * - final end
+     - final 40-49 (400), final 10-19 (160), final 30-45 (368), 0-39
+     - 10-19 lies in the hole and is a conflict, 30-45 covers received
+       40-45 and abandons with length 80
+   * - final copy
+     - final 40-49 (400) twice, 0-39
+     - the copy has ``E`` equal to ``T`` and is a duplicate, the datagram
+       completes
+   * - total unknown
+     - 0-49, 50-99, final 90-99 (800)
+     - 90-99 lies in received units while ``T`` is unknown and abandons
+       with length 800
+   * - below open hole
+     - 60-69, final 62-66 (536), final 60-69 (560), 0-59
+     - 62-66 ends below the open hole, a conflict that covers received
+       units, and abandons with length 80
+   * - past open hole
+     - 60-69, final 40-49 (400), final 70-71 (576), 0-59
+     - 40-49 is a conflict that covers no received unit, the context stays
+       open and completes
+   * - hole overflow
+     - 1, 3, 5, 7, 9, 11, 0, 2
+     - 11 overflows the list (HOLE_OVERFLOW, length 40) as without the bit
+
+With the bit clear, and for IPv4 on a port whose bit is set, every sequence
+but the last completes as in release 1.1. Under first-wins, for example, 3-7 of
+the partial sequence is trimmed to units 3 and 4, and the total unknown
+sequence completes an 800-byte datagram. The fragments behind an abandoning
+one, and the two behind the hole overflow, find their context closed and count
+``closed``.
+
+The random phase sends 16 datagrams, two on each port, six open at once and
+interleaved. Four of them are IPv4, on ports 1, 3, 4 and 6. Each is a random
+split of 100 to 700 bytes with exact copies of some pieces and up to two
+overlapping pieces with other data, in random order. On a port whose bit is
+set an IPv6 datagram ends at its first overlapping fragment, and nothing more
+of its key is sent.
+
+The last phase fills the buffer. Two contexts are opened, one with a final
+fragment on units 20-29 (port 2, ``T`` = 240) and one on units 5-9 (port 3).
+Three fillers of 8,192 bytes then hold 96 pages. A held fragment of a new key
+reserves the last 30 pages, and right behind it a conflict (30-32) and an
+overlap (3-7) arrive for the two contexts. Both reservations fail, so both
+contexts are dropped with BUFFER_OVERFLOW and neither OVERLAP nor a conflict
+is counted.
+The fillers and the held key stay open to the end of the case and send no
+record.
+
+Timing the case relies on
+-------------------------
+
+The case uses the settle gaps and the held payload of the frozen cases (Bench
+vectors, Timing the cases rely on). Two descriptors with GAP 0 right behind an
+abandoning fragment find its context closed. The held fragment has a payload
+GAP of 0x1000 cycles. That GAP counts from the previous payload beat, so it
+covers the settle gap of the held descriptor as well as the two descriptors
+behind it.
+
+What is predicted
+-----------------
+
+expect.txt and counters.txt are exact under these constructions, and no
+counter is written as ``-``. Every outcome of the case follows from the
+register writes in config.txt, so the case needs no register write in
+mid-traffic. The case holds no first-wins duplicate on a full buffer and no
+fragment that is at once a conflict and wholly in received units.
+
+On the RTL of release 1.1 the case must fail. It drops no context with
+OVERLAP, completes the total unknown sequence on ports 2 and 3, and its
+counters.txt has one counter more than that bench reads.
+"""
+
+ECO_SUMMARY = {
+    "eco_overlap": "The interface examples of overlapping IPv6 fragments under first-wins and "
+                   "last-wins with the bit set, the same with the bit clear and for IPv4, "
+                   "random overlapping sets on all eight ports, and a conflict and an overlap "
+                   "on a full buffer.",
+}
+
+PHASE_CHECKS = {
+    "IPv6 on port 2, bit set": "abandon under first-wins, duplicates kept, reason 5, "
+                               "closed after abandon",
+    "IPv6 on port 3, bit set": "the same under last-wins, where duplicates write",
+    "IPv6 on port 0, bit clear": "release 1.1 trimming under first-wins",
+    "IPv6 on port 1, bit clear": "release 1.1 trimming under last-wins",
+    "IPv4 on port 2, bit set": "IPv4 ignores the bit, first-wins",
+    "IPv4 on port 3, bit set": "IPv4 ignores the bit, last-wins",
+    "random sets": "abandon and trimming mixed across ports",
+    "full buffer": "reservation ahead of OVERLAP and the conflict",
+}
+
+
+def case_rows(built, summary):
     rows = []
     cycles = 0
     for case, result in built:
@@ -944,28 +1290,63 @@
                     f"     - {len(case.descriptors):,}\n"
                     f"     - {len(case.beats):,}\n"
                     f"     - {result.counters[fru.EGRESS_BEATS]:,}\n"
-                    f"     - {SUMMARY[case.name]}")
+                    f"     - {summary[case.name]}")
         gaps = sum(d.gap for d in case.descriptors) + sum(b.gap for b in case.beats)
         cycles += gaps + max(2 * len(case.descriptors), len(case.beats),
                              result.counters[fru.EGRESS_BEATS])
-    text = README.replace("{rows}", "\n".join(rows))
+    return "\n".join(rows), cycles
+
+
+def write_eco_readme(built):
+    rows, cycles = case_rows(built, ECO_SUMMARY)
+    phases = []
+    for case, _ in built:
+        for (name, desc, beat), (_, next_desc, next_beat) in zip(case.phases, case.phases[1:]):
+            phases.append(f"   * - {name}\n"
+                          f"     - {desc + 1:,}\n"
+                          f"     - {beat + 1:,}\n"
+                          f"     - {next_desc - desc:,}\n"
+                          f"     - {PHASE_CHECKS[name]}")
+    text = ECO_README.replace("{rows}", rows).replace("{phases}", "\n".join(phases))
+    text = text.replace("{cycles}", f"{-(-cycles // 1000) * 1000:,}")
+    (Case.root / "README.rst").write_text(text)
+
+
+def write_readme(built):
+    rows, cycles = case_rows(built, SUMMARY)
+    text = README.replace("{rows}", rows)
     text = text.replace("{cycles:,}", f"{cycles:,}")
-    (CASES / "README.rst").write_text(text)
+    (Case.root / "README.rst").write_text(text)
 
 
-def main():
-    if CASES.exists():
-        shutil.rmtree(CASES)
-    CASES.mkdir(parents=True)
+FROZEN_BUILDS = (build_workload, build_order, build_errors, build_overlap, build_review,
+                 build_bank_conflict, build_expiry, build_backpressure, build_ring,
+                 build_reset_core, build_reset_ring, build_reset_both)
+ECO_BUILDS = (build_eco_overlap,)
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--eco", action="store_true",
+                        help="write the cases of release 1.2 instead of the frozen twelve")
+    parser.add_argument("--out", type=Path,
+                        help="folder to empty and write, tests/cases or eco/cases by default")
+    args = parser.parse_args(argv)
+    Case.root = args.out or (ECO_CASES if args.eco else CASES)
+
+    if Case.root.exists():
+        shutil.rmtree(Case.root)
+    Case.root.mkdir(parents=True)
     built = []
-    for build in (build_workload, build_order, build_errors, build_overlap, build_review,
-                  build_bank_conflict, build_expiry, build_backpressure, build_ring,
-                  build_reset_core, build_reset_ring, build_reset_both):
+    for build in ECO_BUILDS if args.eco else FROZEN_BUILDS:
         case, result = build()
         built.append((case, result))
         print(f"{case.name:14s} {len(case.descriptors):5d} descriptors "
               f"{len(case.beats):5d} beats {result.counters[fru.EGRESS_BEATS]:5d} egress beats")
-    write_readme(built)
+    if args.eco:
+        write_eco_readme(built)
+    else:
+        write_readme(built)
     return built
 
 
diff -ruN a/model/test_fru_model.py b/model/test_fru_model.py
--- a/model/test_fru_model.py	2026-12-24 15:21:51.968823887 +0000
+++ b/model/test_fru_model.py	2026-12-24 15:33:17.881356685 +0000
@@ -437,3 +437,284 @@
     result = stimulus.run()
     assert not result.undetermined
     assert counts(result)["buffer_overflow"] == 1
+
+
+# overlap discard, from release 1.2
+
+SIX = (2, 1, (0x20010DB8 << 96) | 1, (0x20010DB8 << 96) | 2, 0xCAFE0001, 0)
+
+
+def six_key(port=2, ipv6=1, n=0):
+    return (port, ipv6, SIX[2] + n, SIX[3], SIX[4], 17 if not ipv6 else 0)
+
+
+def overlap_run(pieces, port=2, ipv6=1, overlap=0x04, policy=0, maxlen=None):
+    stimulus = Stimulus(key=six_key(port, ipv6))
+    for offset, length, more in pieces:
+        stimulus.add(offset, length, more)
+    config = [(fru.REG_OVERLAP, overlap), (fru.REG_POLICY, policy)]
+    if maxlen is not None:
+        config.append((fru.REG_MAXLEN, maxlen))
+    return stimulus.run(config=config)
+
+
+def outcome(result):
+    return [(r.reason, r.length) for r in result.records], counts(result)
+
+
+def test_overlap_register_counter_and_reason():
+    assert fru.REG_OVERLAP == 0x006
+    assert fru.REG_COUNTER_BASE + fru.OVERLAP == 0x01E
+    assert fru.COUNTER_NAMES[fru.OVERLAP] == "overlap" and fru.COUNTERS == 15
+    assert fru.COUNTERS_RELEASE_1_1 == 14
+    assert fru.REASON_OVERLAP == 5
+    model = Model()
+    assert model.overlap == 0
+    model.write_register(fru.REG_OVERLAP, 0x1A5)
+    assert model.overlap == 0xA5
+
+
+@pytest.mark.parametrize("policy", (0, 1 << 2))
+def test_fragment_over_received_units_abandons(policy):
+    # units 5 to 9 held, list [0, 4], [10, 8191]; a fragment on 3 to 7 abandons
+    result = overlap_run([(5, 40, 1), (3, 40, 1), (0, 40, 1), (10, 16, 0)], policy=policy)
+    records, tally = outcome(result)
+    assert records == [(fru.REASON_OVERLAP, 40)]
+    assert tally["overlap"] == 1 and tally["closed"] == 2
+    assert tally["conflict"] == 0 and tally["hole_overflow"] == 0
+    assert result.records[0].lines()[0].startswith("1 1 00 1 5 2 1 ")
+
+
+def test_same_fragment_with_the_bit_clear_is_trimmed():
+    result = overlap_run([(5, 40, 1), (3, 40, 1), (0, 40, 1), (10, 16, 0)], overlap=0)
+    records, tally = outcome(result)
+    assert records == [(fru.REASON_NONE, 96)] and tally["overlap"] == 0
+    data = result.records[0].data
+    # first-wins keeps units 3 and 4 of the second fragment and 0 to 2 of the third
+    assert data[24:40] == bytes((24 + n) & 0xFF for n in range(16))
+    assert data[40:80] == bytes((40 + n) & 0xFF for n in range(40))
+
+
+@pytest.mark.parametrize("policy", (0, 1 << 2))
+def test_fragments_wholly_in_received_units_are_duplicates(policy):
+    result = overlap_run([(5, 40, 1), (5, 40, 1), (6, 24, 1), (0, 40, 1), (10, 16, 0)],
+                         policy=policy)
+    records, tally = outcome(result)
+    assert records == [(fru.REASON_NONE, 96)]
+    assert tally["duplicate"] == 2 and tally["overlap"] == 0
+
+
+def test_fragment_over_two_holes_abandons():
+    # units 5 to 9 and 20 to 29 held, list [0, 4], [10, 19], [30, 8191]
+    result = overlap_run([(5, 40, 1), (20, 80, 1), (0, 40, 1), (10, 80, 1), (30, 16, 0)])
+    assert outcome(result)[0] == [(fru.REASON_NONE, 256)]
+    result = overlap_run([(5, 40, 1), (20, 80, 1), (2, 88, 1)])
+    assert outcome(result)[0] == [(fru.REASON_OVERLAP, 120)]
+
+
+def test_conflicts_with_a_known_total():
+    head = [(40, 80, 0)]
+    # non-final past T that covers units 45 to 49
+    assert outcome(overlap_run(head + [(45, 64, 1)]))[0] == [(fru.REASON_OVERLAP, 80)]
+    # non-final starting at T covers no received unit and stays a conflict
+    records, tally = outcome(overlap_run(head + [(50, 24, 1), (0, 320, 1)]))
+    assert records == [(fru.REASON_NONE, 400)] and tally["conflict"] == 1
+    # final with E = 368 covers units 40 to 45
+    assert outcome(overlap_run(head + [(30, 128, 0)]))[0] == [(fru.REASON_OVERLAP, 80)]
+    # final with E = 160 lies in the hole
+    records, tally = outcome(overlap_run(head + [(10, 80, 0), (0, 320, 1)]))
+    assert records == [(fru.REASON_NONE, 400)] and tally["conflict"] == 1
+    # a copy of the final fragment is kept
+    records, tally = outcome(overlap_run(head + [(40, 80, 0), (0, 320, 1)]))
+    assert records == [(fru.REASON_NONE, 400)] and tally["duplicate"] == 1
+
+
+def test_final_fragment_in_received_units_while_total_unknown():
+    pieces = [(0, 400, 1), (50, 400, 1), (90, 80, 0)]
+    records, tally = outcome(overlap_run(pieces))
+    assert records == [(fru.REASON_OVERLAP, 800)] and tally["duplicate"] == 0
+    # release 1.1 took it as a duplicate and completed 800 bytes
+    records, tally = outcome(overlap_run(pieces, overlap=0))
+    assert records == [(fru.REASON_NONE, 800)] and tally["duplicate"] == 1
+
+
+def test_final_fragment_below_the_open_hole():
+    # a conflict that covers received units 62 to 66 abandons
+    assert outcome(overlap_run([(60, 80, 1), (62, 40, 0)]))[0] == [(fru.REASON_OVERLAP, 80)]
+    # one in the hole below stays a conflict
+    records, tally = outcome(overlap_run([(60, 80, 1), (40, 80, 0), (70, 16, 0), (0, 480, 1)]))
+    assert records == [(fru.REASON_NONE, 576)] and tally["conflict"] == 1
+
+
+def test_conflict_wholly_in_received_units_is_no_copy():
+    # T = 397 ends inside unit 49, so a non-final on 40 to 49 (E = 400) is a conflict whose
+    # units are all received
+    pieces = [(40, 77, 0), (40, 80, 1)]
+    assert outcome(overlap_run(pieces))[0] == [(fru.REASON_OVERLAP, 77)]
+    records, tally = outcome(overlap_run(pieces, overlap=0))
+    assert records == [] and tally["conflict"] == 1
+
+
+def test_overlap_bit_is_per_port():
+    pieces = [(5, 40, 1), (3, 40, 1), (0, 40, 1), (10, 16, 0)]
+    assert outcome(overlap_run(pieces, port=2, overlap=0xFB))[0] == [(fru.REASON_NONE, 96)]
+    assert outcome(overlap_run(pieces, port=7, overlap=0x80))[0] == [(fru.REASON_OVERLAP, 40)]
+
+
+SEQUENCES = (
+    [(5, 40, 1), (3, 40, 1), (0, 40, 1), (10, 16, 0)],
+    [(5, 40, 1), (20, 80, 1), (2, 88, 1), (0, 240, 1), (30, 16, 0)],
+    [(40, 80, 0), (50, 24, 1), (45, 64, 1), (0, 320, 1)],
+    [(40, 80, 0), (10, 80, 0), (30, 128, 0), (0, 320, 1)],
+    [(0, 400, 1), (50, 400, 1), (90, 80, 0)],
+    [(60, 80, 1), (62, 40, 0), (60, 80, 0), (0, 480, 1)],
+)
+
+
+@pytest.mark.parametrize("pieces", SEQUENCES)
+@pytest.mark.parametrize("policy", (0, 1 << 2))
+def test_ipv4_and_bit_clear_keep_release_1_1(pieces, policy):
+    reference = outcome(overlap_run(pieces, overlap=0, policy=policy))
+    assert reference[1]["overlap"] == 0
+    for port, ipv6, overlap in ((2, 0, 0xFF), (2, 1, 0xFB)):
+        result = overlap_run(pieces, port=port, ipv6=ipv6, overlap=overlap, policy=policy)
+        assert outcome(result) == reference
+    plain = overlap_run(pieces, overlap=0, policy=policy)
+    assert [r.data for r in plain.records] == [
+        r.data for r in overlap_run(pieces, ipv6=0, overlap=0xFF, policy=policy).records]
+
+
+def test_hole_overflow_with_the_bit_set():
+    pieces = [(unit, 8, 1) for unit in (1, 3, 5, 7, 9, 11)]
+    records, tally = outcome(overlap_run(pieces))
+    assert records == [(fru.REASON_HOLE_OVERFLOW, 40)] and tally["overlap"] == 0
+
+
+# outcome order
+
+def test_oversize_goes_ahead_of_overlap():
+    result = overlap_run([(5, 40, 1), (3, 1024, 1)], maxlen=512)
+    records, tally = outcome(result)
+    assert records == [(fru.REASON_OVERSIZE, 40)] and tally["overlap"] == 0
+
+
+def full_buffer(pieces):
+    """Open a context with pieces, fill every other page, then send its last piece."""
+    stimulus = Stimulus(key=six_key())
+    for offset, length, more in pieces[:-1]:
+        stimulus.add(offset, length, more)
+    for n in range(7):
+        stimulus.add(0, 4096, 1, key=other_key(n), gap=0x4000)
+    stimulus.add(0, 8, 1, key=other_key(7), gap=0x4000)
+    stimulus.add(32, 14 * 256, 1, key=other_key(7), gap=0x4000)
+    offset, length, more = pieces[-1]
+    stimulus.add(offset, length, more, gap=0x4000)
+    return stimulus.run(config=[(fru.REG_OVERLAP, 0x04)])
+
+
+@pytest.mark.parametrize("pieces, reason_free", [
+    ([(5, 40, 1), (3, 40, 1)], fru.REASON_OVERLAP),
+    ([(20, 80, 0), (30, 24, 1)], None),
+    ([(20, 80, 0), (25, 64, 1)], fru.REASON_OVERLAP),
+])
+def test_failed_reservation_goes_ahead_of_overlap_and_conflict(pieces, reason_free):
+    result = full_buffer(pieces)
+    assert not result.undetermined
+    records, tally = outcome(result)
+    assert records[-1] == (fru.REASON_BUFFER_OVERFLOW, 40 if pieces[0][0] == 5 else 80)
+    assert tally["buffer_overflow"] == 1 and tally["overlap"] == 0 and tally["conflict"] == 0
+    # with a free page the same fragment meets the hole list
+    stimulus = Stimulus(key=six_key())
+    for offset, length, more in pieces:
+        stimulus.add(offset, length, more)
+    records, tally = outcome(stimulus.run(config=[(fru.REG_OVERLAP, 0x04)]))
+    if reason_free is None:
+        assert records == [] and tally["conflict"] == 1
+    else:
+        assert records == [(reason_free, 40 if pieces[0][0] == 5 else 80)]
+
+
+def test_first_wins_duplicate_reserves_its_pages():
+    result = full_buffer([(5, 40, 1), (5, 40, 1)])
+    assert outcome(result)[0][-1] == (fru.REASON_BUFFER_OVERFLOW, 40)
+
+
+# overlap rule against a brute-force set of units
+
+def brute_overlap(pieces, holes_max=fru.HOLES):
+    covered = set()
+    total = None
+    received = 0
+    for offset, length, more in pieces:
+        first, last = fru.fragment_units(offset, length)
+        end = 8 * offset + length
+        final = not more
+        span = set(range(first, last + 1))
+        held = {u for u in span & covered if total is None or 8 * u < total}
+        if total is not None:
+            conflict = end > total or (final and end != total)
+        else:
+            conflict = final and bool(covered) and max(covered) > last
+        copy = held == span and (not final or end == total) and not conflict
+        if held and not copy:
+            return (fru.REASON_OVERLAP, received)
+        if conflict:
+            continue
+        limit = last if final and total is None else (OPEN if total is None else (total - 1) // 8)
+        if len(brute_holes(covered | span, limit)) > holes_max:
+            return (fru.REASON_HOLE_OVERFLOW, received)
+        received += sum(min(8, end - 8 * u) for u in span - covered)
+        covered |= span
+        if final and total is None:
+            total = end
+        if total is not None and not brute_holes(covered, (total - 1) // 8):
+            return (fru.REASON_NONE, total)
+    return None
+
+
+@pytest.mark.parametrize("seed", range(60))
+def test_overlap_random_against_units(seed):
+    rng = random.Random(5000 + seed)
+    size = rng.choice((6, 20, 60))
+    pieces = []
+    for _ in range(rng.randint(2, 12)):
+        first = rng.randrange(size)
+        units = rng.randint(1, min(8, size - first))
+        if rng.random() < 0.2:
+            pieces.append((first, 8 * units - rng.randrange(8), 0))
+        else:
+            pieces.append((first, 8 * units, 1))
+    expected = brute_overlap(pieces)
+    records = outcome(overlap_run(pieces))[0]
+    assert records == ([] if expected is None else [expected])
+
+
+# vector files
+
+CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
+FROZEN_CASES = ("workload", "order", "errors", "overlap", "review", "bank_conflict", "expiry",
+                "backpressure", "ring", "reset_core", "reset_ring", "reset_both")
+
+
+def same_folders(written, kept, names):
+    for name in names:
+        files = sorted(path.name for path in (kept / name).iterdir())
+        assert sorted(path.name for path in (written / name).iterdir()) == files, name
+        for file in files:
+            assert (written / name / file).read_bytes() == (kept / name / file).read_bytes(), \
+                f"{name}/{file}"
+
+
+def test_generator_writes_the_frozen_cases_unchanged(tmp_path):
+    import gen_cases
+    gen_cases.main(["--out", str(tmp_path)])
+    same_folders(tmp_path, CASES, FROZEN_CASES)
+    assert all(len((tmp_path / name / "counters.txt").read_text().split()) == 15
+               for name in FROZEN_CASES)
+
+
+def test_generator_writes_the_release_1_2_cases(tmp_path):
+    import gen_cases
+    gen_cases.main(["--eco", "--out", str(tmp_path)])
+    same_folders(tmp_path, CASES, ("eco_overlap",))
+    assert len((tmp_path / "eco_overlap" / "counters.txt").read_text().split()) == 16
