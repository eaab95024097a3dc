rev2-5: deeper drain lanes against egress cycles lost to busy banks
===================================================================

Release 1.7 dropped datagrams (BUFFER_OVERFLOW) within the sustained workload's rules when every
datagram needs the egress in every cycle. Release 1.8 gives the drain's four lanes 8 rows each
instead of 4, a reorder buffer of 32 rows. It is laid out as layout 20 at 900 MHz and layout 21
at 1 GHz. The change cures the bench's orders of the failing construction but not longer ones,
and the fault stays open.

Cause
-----

The construction: datagrams of one 56-byte fragment at offset 0 and four 64-byte fragments (312
bytes, ten beats for five fragments), opened 16 at a time, the fragments at even places in offset
order of all 16 first and those at odd places after them, each group in random order, out_ready
high. The egress must send a beat in every cycle.

The drain gets a bank only in a cycle in which no payload write and no edge read takes it, and it
reads a row only once the row is handed to its lane. A fragment at an odd place finds both
neighbours written and reads both edge words ahead, and both lie on one pair of odd banks (3 and
7 for a context of even rotation, 1 and 5 for odd), which its payload writes also use. A run of
such fragments on contexts of one rotation class takes those two banks in every cycle. Release
1.7's lanes of 4 rows kept the drain 10 to 16 rows ahead of the egress (the lead), so a run of
more than about 12 cycles left the head row without its word, the egress idle, and the beat
behind for good, since the egress cannot catch up at full load. The waiting records then held
two pages each until the 128 pages ran out.

A probe (a testbench outside the repository that drives a case's descriptors and beats at the
full rate into the RTL, with out_ready high, and counts the cycles in which the head row waits,
the lead, drops and the longest run of taken cycles of each bank, at 1.000 ns) on the 4 orders
of the new bench case:

.. list-table::
   :header-rows: 1

   * - RTL
     - egress cycles lost (6,400 fragments)
     - lead, most cycles
     - drop records
   * - release 1.7, lanes of 4
     - 431 to 572
     - 10 to 12
     - 4 to 16 in every order
   * - release 1.8, lanes of 8
     - 38 to 106
     - 24
     - 0

Change
------

rev2/rtl.patch: fru_drain's LANE_DEPTH rises from 4 to 8, and the row queue is sized from it
(LANES x LANE_DEPTH = 32 rows). Nothing else changes. The lead holds while records wait, grows by
one in each cycle that the egress waits, and falls only while the next row's lane is full. A
record of ten rows gives three rows to two lanes and two to the others, so lanes of 8 keep a lead
of 24 to 32 rows.

Bench
-----

workload_even_first (rev2/model.patch): 4 orders of 6,400 fragments of the construction above,
seeds 3701 to 3704, each with keys from its own seed, written at build time by ``make
rev2-copy`` and joined to the last bench run. Release 1.7 fails all 4 at 1.111 and at 1.000 ns.
The bench stops at the first drop record in 3 of them, and in the fourth at a datagram missing
from the egress, which the probe shows to be followed by 9 drop records::

    ERROR [workload_even_first/3701] core cycle 11088: workload: drop record: first 1 last 1
      empty 0 drop 1 reason 3 ...

Release 1.8 passes all 12 bench runs at both clocks. The last run takes 628,341 core cycles at
1.000 ns, under its watchdog of 700,000, and its 74 workload measurements give 2,000 and 1,000.

Where the mend stops
--------------------

The same probe on longer and harder orders (generators outside the repository that use the
bench's generator functions, without the model's expectations). Keys that favour even rotations
come from buckets whose rotation is even for the way that the generator expects the key to take.
It fell back to an ordinary key for 7 to 10% of the datagrams, and the ways were not checked
against the block.

.. list-table::
   :header-rows: 1

   * - stimulus
     - release 1.7
     - release 1.8
     - lanes of 32 rows (trial)
   * - construction above, random keys, 64,000 fragments, seeds 4801 to 4804
     - 115 drops from cycle 10,832 (seed 4801)
     - drops in all 4 from cycle 78,917 to 106,948, 483 to 570 cycles lost over the whole order
     - no drop, 53 to 66 cycles lost, none after cycle 72,180, lead at most 52
   * - same with keys that favour even rotations, 32,000 fragments, seed 4901
     - 66 drops from cycle 4,250
     - 53 drops from cycle 11,111
     - no drop, 92 lost, lead at most 67
   * - 56 + 7 x 64 in random order, keys that favour even rotations (design review, finding 50),
       64,000 fragments, seed 4951
     - 1 drop at cycle 127,427, 687 lost
     - no drop, 72 lost, all before cycle 13,308
     - no drop, 72 lost
   * - construction above, keys that favour even rotations, 6,400 fragments, seeds 5101 to 5104
     - 32 to 40 drops from cycle 3,921 to 4,564
     - 2 to 10 drops from cycle 9,039 to 12,073, 423 to 506 lost
     - no drop, 64 to 82 lost, none after cycle 5,935

The workload's rules do not bound the run of taken cycles. With every context on an even
rotation, the 32 fragments at odd places of a group take banks 3 and 7 in all 64 of their cycles
while half of the 64 rows sent meanwhile need one of them, which needs a lead of at least 64
rows, and datagrams of eight fragments in the same order need about 100. So the depth rests on
measurement, and the specification (Drain and egress) says so.

A trial with lanes of 16 rows (64 in all), in a copy outside the repository with the settings of
layout 20, shows the cost of the next step. After the release had landed it was also routed and
its timing signed (``signoff run ... --only slack`` on the copy), and nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - lanes of 8 (layout 20)
     - lanes of 16 (trial)
   * - flops, cells after synthesis
     - 41,546, 119,207
     - 51,268, 133,571
   * - effective utilization at the floorplan
     - 59.0%
     - 63.9%
   * - placement area
     - 23,028 um2
     - 27,322 um2
   * - setup at placement, ideal clocks
     - +26.6 ps
     - -10.8 ps, repair left violations
   * - utilization at the floorplan (floorplan check)
     - 64.0%
     - 70.0%
   * - cells routed, hold buffers (scan links)
     - 161,124, 19,471 (15,245)
     - 191,150, 32,156 (25,812)
   * - sign-off setup, func, SS / hold, FF
     - +45.8 / +11.7 ps
     - -5.2 / +3.3 ps, 3 endpoints miss::

           fail setup/func/SS: -0.005243 ns (at least 0), u_drain.row_read[4]$_SDFFE_PP0P_/QN
           to u_drain.u_output_gate.u_icg/ENA; 3 of 105235 endpoints miss

With lanes of 16 the probe's random-key orders of 64,000 fragments and the 4 orders with keys
that favour even rotations of 6,400 behaved as with lanes of 32 (no drop), but the order of
32,000 fragments with such keys still lost 321 cycles, spread over the whole order, with no drop
within it.

Synthesis and layouts 20 and 21
-------------------------------

The change adds 4,874 flops: release 1.8 has 41,546 (36,672 in release 1.7) and 119,207 cells
after synthesis at 900 MHz (107,227), 116,160 at 1 GHz (107,276). Both layouts were built with
the settings of layouts 18 and 19 (``make rev2-final``, ``make rev2-1ghz-final``, side by side at
6 threads each, about 25 minutes with synthesis), and neither needed a second run.

.. list-table::
   :header-rows: 1

   * - flow figure (extraction of the ECO)
     - layout 20, 900 MHz
     - layout 21, 1 GHz
   * - setup, func, SS
     - +40.39 ps
     - +12.73 ps (1.000 ns)
   * - hold, func, FF
     - +15.05 ps
     - +15.05 ps
   * - cells routed
     - 161,124 (148,342 in layout 18)
     - 159,924 (141,906 in layout 19)
   * - SLVT: floorplan, placement, tree, route
     - 1.4, 6.0, 7.5, 7.1%
     - 1.3, 7.9, 8.5, 9.4%
   * - hold buffers (scan links), scripts/hold_buffers.py
     - 19,471 (15,245)
     - 20,423 (16,075)

Sign-off
--------

Each configuration was signed off once with ``--record``, one after the other at ``-j 12``, with
the own checks of layout 20 beside the second run.

``signoff run signoff/catmint_fru_rev2.toml -j 12 --record`` (layout 20, 3,474 s)::

    PASS  bench        16 of 16 items passed, 265 s
    PASS  slack        36 of 36 items passed, 995 s
    PASS  power        4 of 4 items passed, 1600 s
    PASS  ir           2 of 2 items passed, 2062 s
    PASS  gatesim      24 of 24 items passed, 2411 s
    PASS  mutants      2 of 2 items passed, 2737 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS catmint_fru_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 12 --record`` (layout 21, 4,199 s)::

    PASS  bench        16 of 16 items passed, 257 s
    PASS  frozen       4 of 4 items passed, 544 s
    PASS  slack        36 of 36 items passed, 972 s
    PASS  power        4 of 4 items passed, 1472 s
    PASS  ir           2 of 2 items passed, 2019 s
    PASS  gatesim      24 of 24 items passed, 2340 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS catmint_fru_rev2_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's goals read ``power_mw: 108.16 (at most 109)`` and ``ir_drop_pct: 1.2393 (at most
1.25)``, both with little room left.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout 20, 900 MHz
     - layout 21, 1 GHz
   * - setup, func, SS / TT / FF
     - +45.8 / +247.5 / +315.0 ps
     - +18.0 / +174.4 / +231.7 ps
   * - hold, func and shift, SS / TT / FF
     - +29.2 / +22.1 / +11.7 ps
     - +28.7 / +19.3 / +9.1 ps
   * - power on the workload at TT (SRAMs)
     - 100.75 mW (71.7)
     - 108.16 mW (75.3), aim 109
   * - static IR drop, VDD / VSS
     - 1.25% / 1.34%
     - 1.18% / 1.24%, aim 1.25%
   * - clock latency, skew, port skew at SS; slew
     - 338.0, 38.3, 12.4 ps; 45.0 ps
     - 355.4, 79.1, 19.0 ps; 49.0 ps
   * - cells routed, standard-cell area
     - 161,124, 24,770 um2
     - 159,924, 24,792 um2
   * - mutants caught, all and control
     - 28 of 30, 19 of 20 (survivors 10, 16 and 91)
     - same
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - equivalence compare points on random cycles
     - 26 of 127,620
     - 26 of 127,620

Against layouts 18 and 19 (run rev2-4), power rose by 2.2 and 4.3 mW and the grade's setup fell
from +39.8 to +18.0 ps. The bench's runs took 89 s in all, against the sign-off's advice of 40 s.

Own checks
----------

``make rev2-TARGET`` and ``make rev2-1ghz-TARGET`` on the routed layouts: scan-shift (17 chains,
41,546 flops), scan-shift-fail, latency-routed (9 cycles), hold-coverage, hold-coverage-fail,
scan-links, clock-report, xcheck, handoff and scan-en-delay passed on both. check-routed failed on
both on its utilization item only (64.0% and 63.8% against 53% within 2 points at the floorplan;
60.6% in release 1.7).

CI
--

``.ci/run`` from a clean clone of commit a20d744 with an empty HOME, on a machine with no other
run: 13 passed, 0 failed, 2 open (floorplan and grade-floorplan, on utilization, listed in
signoff/pending), in 1,385 s, over the 20-minute aim. The front end (lock, design, bench with
workload_even_first in its last run, mutants, coverage) passed in 1,093 s, 300 s more than in
run rev2-4, and the early sign-offs of the placed designs took 1,137 s and 1,132 s. Later commits
change documents only.

Not met and not checked
-----------------------

- Datagram drops on longer orders of the construction (after about 40,000 fragments with random
  keys) and on orders whose keys favour even rotations; the rules allow runs of taken cycles that
  no buffer of a size that fits covers. Only the 4 orders of 6,400 fragments are in the bench.
- The probe's figures come from a testbench outside the repository.
- Sign-off reads layout 20's ring_clk latency at 214.7 ps at SS, against 86.6 ps in layout 18,
  for the same 152 flops; the cause was not looked into, and the integration notes give the new
  arrivals.
- The grade's power (108.16 mW against 109) and drop (1.24% against 1.25%) pass with little
  room, and its setup fell to +18.0 ps.
- Hold buffers: 19,471 and 20,423, above release 1.1's aims.
- Mutant survivors 10, 16 and 91 are not proved equal.
- The starting utilization rose to 64.0% and 63.8% at the floorplan against the plan's 53%.
- The release bars were not run on release 1.8, and the whole sign-offs ran in the working tree,
  not in a clean clone.
