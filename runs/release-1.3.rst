release-1.3: the release run
============================

Release 1.3 is layout 11, the 1 GHz speed grade (run grade-1), beside layout 10 (release 1.1)
and the ECO layout (release 1.2), which stay as they were. The run below started from a fresh
clone of commit dc9e1be with an empty HOME and nothing built, placed beside the project so that
the lock check had the locked files to compare with:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The three layouts were built side by side, and the three sign-offs took turns at ``-j 12``
(the grade first, then the ECO layout, then layout 10), since two at once had run the machine
out of memory in run grade-1. Nothing else ran beside it until layout 10's sign-off had ended
(11,148 s); from then, two DRC draws of layout 11 at ``-j 2`` each (below) ran beside its last
checks. Its peak memory, sampled once a minute, was 42.4 GB of 47.

Layouts rebuilt byte for byte
-----------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - built in
     - database sha256
     - equal to
   * - layout 10 (catmint_fru)
     - 604 s
     - 65726e7b...
     - releases 1.1 and 1.2 (database); the DEF, routed netlist and SPEF are equal to those of
       the build of the same database kept here from 2026-12-25 04:50 UTC
   * - ECO layout (catmint_fru_eco1)
     - 465 s, after layout 10
     - 0ba8cd8f...
     - run 6 of eco-1 (the database of 2026-12-24 19:25 UTC kept here): database, DEF, routed
       netlist and the ECO target netlist
   * - layout 11 (catmint_fru_1ghz)
     - 573 s
     - ee697a60...
     - run grade-1: database, DEF, routed netlist and every hand-off view but the GDS

The GDS of layout 11 differs from grade-1's in 2,172 bytes, the time stamps of its 364 cells'
streams, and a KLayout comparison of the two (``LayoutDiff``) found them equal.
Since the layouts are the same, the pictures of run grade-1 (doc/images/catmint_fru_1ghz.png)
and of runs hold-1 and eco-1 show them.

.. image:: ../doc/images/catmint_fru_1ghz.png
   :width: 120

Sign-off with the release bars
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` took 12,437 s (3 h 27 min) on 15 cores and passed 42
checks, with one open item that signoff/pending lists. The lanes overlapped, as the table of own
checks below shows by its start times: the three layouts were built from 8 s to 1,077 s (layout
10 in 604 s, layout 11 in 573 s beside it, then the ECO layout in 465 s), the sign-off of
layout 11 ran from 612 s to 4,035 s (3,423 s), that of the ECO layout from 4,035 s to 7,769 s
(3,734 s) and that of layout 10 from 7,769 s to 11,148 s (3,379 s). Each layout's own checks ran
beside the next sign-off: 1,134 s for layout 11's, 1,216 s for the ECO layout's and 806 s for
layout 10's, and the ECO's two equivalence jobs took the last 1,289 s.

Layout 11, configuration catmint_fru_1ghz:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 653 s
   PASS  slack        36 of 36 items passed, 767 s
         setup/func/SS 0.036399 ns, in_pay_valid to u_ingress.beats_owed[15]$_SDFF_PP0_/D
         hold/func/FF 0.003154 ns, u_drain.g_meta[6].entry[300]$_DFF_P_/QN to u_drain.output_beat[327]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed, 3387 s
         slew/func/TT 46.015 ps (at most 60); port_skew/func/SS/core_clk 0.028857 ns (at most 0.05)
   PASS  ir           2 of 2 items passed, 1784 s
         drop/VDD 0.98471 %, drop/VSS 0.965 % (at most 3)
   PASS  drc          3 of 3 items passed, 2353 s
         note: the deck ran on 152 of the die's 756 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
         power_mw 103.91 (at most 109), ir_drop_pct 0.98471 (at most 1.25)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO layout, configuration catmint_fru_eco1:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 730 s
         note: placement: frozen.except allows 53 changes
         note: clock_tree: frozen.except allows 42 changes
   PASS  slack        36 of 36 items passed, 859 s
         setup/func/SS 0.035725 ns, u_regs.counter[14][3]$_SDFF_PP0_/QN to u_regs.counter[14][31]$_SDFF_PP0_/D
   PASS  clocks       16 of 16 items passed, 3695 s
         slew/func/TT 52.107 ps (at most 60)
   PASS  ir           2 of 2 items passed, 1871 s
         drop/VDD 1.033 %, drop/VSS 1.0686 % (at most 3)
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  goals        8 of 8 items passed, 0 s
         cells_added 1016 (at most 1150), cells_removed 54 (at most 60), cells_moved 0 (at most 0),
         nets_rerouted 2433 (at most 2627)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layout 10, configuration catmint_fru:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 781 s
         setup/func/SS 0.057056 ns, in_pay_valid to u_ingress.desc_ready_q$_SDFF_PP0_/D
         hold/func/FF 0.002165 ns
   PASS  clocks       16 of 16 items passed, 3350 s
         slew/func/TT 44.876 ps (at most 60)
   PASS  ir           2 of 2 items passed, 1410 s
         drop/VDD 1.0334 %, drop/VSS 1.0649 % (at most 3)
   PASS  drc          3 of 3 items passed, 2289 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (scripts/run_checks.py):

.. code-block:: text

   verdict  start  seconds  check
   PASS         0        8  layout-inputs
   PASS         8      604  layout
   PASS       612      465  eco1-layout
   PASS         8      573  grade-layout
   PASS       612     3423  grade-signoff
   PASS      4035        6  grade-scan-shift
   PASS      4041        6  grade-scan-shift-fail
   PASS      4047        3  grade-latency-routed
   PASS      4050       39  grade-check-routed
   PASS      4089      354  grade-hold-coverage
   PASS      4443      312  grade-hold-coverage-fail
   PASS      4755       27  grade-scan-links
   PASS      4782       28  grade-clock-report
   PASS      4810        0  grade-xcheck
   PASS      4810      156  grade-handoff
   PASS      4967      202  grade-scan-en-delay
   PASS      4035     3734  eco1-signoff
   PASS      7769        6  eco1-scan-shift
   PASS      7775        5  eco1-scan-shift-fail
   PASS      7780        2  eco1-latency-routed
   PASS      7781       36  eco1-check-routed
   PASS      7818      370  eco1-hold-coverage
   PASS      8188      316  eco1-hold-coverage-fail
   PASS      8504       28  eco1-scan-links
   PASS      8532       26  eco1-clock-report
   PASS      8558        1  eco1-xcheck
   PASS      8558      195  eco1-handoff
   PASS      8753      199  eco1-scan-en-delay
   PASS      8952       11  eco1-frozen-table
   PASS      8963       22  eco1-cones-fail
   PASS      7769     3379  signoff
   PASS     11148        5  scan-shift
   PASS     11154        6  scan-shift-fail
   PASS     11159        2  latency-routed
   PASS     11162       31  check-routed
   PASS     11193      291  hold-coverage
   PASS     11484      314  hold-coverage-fail
   PASS     11797       25  scan-links
   PASS     11823       25  clock-report
   PASS     11848        0  xcheck
   PASS     11848      106  handoff
   PASS     11148       76  eco1-equiv
   OPEN     11224     1213  eco1-equiv-frozen
   1 open and listed in signoff/pending
   42 passed, 0 failed, in 12437 s

The record checks of the three configurations held every figure to runs/signoff.csv, so
nothing was recorded again: layout 10's rows are those of release 1.1, the ECO layout's those
of run 6 of eco-1 and layout 11's those of run grade-1. The command refuses ``--record`` beside
``--release``; no figure moved, so no record run was needed.

Layout 11's own checks
----------------------

The scan shift passed through all 17 chains (16 of core_clk, 1,623 or 1,624 flops each, and
ring_clk's 152) and failed, as it must, on a cut link. The routed netlist met the 10-cycle
latency with 9. The floorplan, pins (1,379), layers (M2 to M7), chains (26,127 flops) and bump
points held. Every scan input had a hold check in both modes (290 D inputs untimed in func and
1,271 in shift, the same as grade-1), and with the kit's clock-gate view 20,844 of 26,127 had
none in shift, so the failing case failed. The scan links: 8,963 of 25,959 core_clk links join
flops behind two clock gates, 40,295 um of scan wire. The four-state check passed. The hand-off
views were built and checked: 1,377 pins in the netlist, LEF and both Liberty models, each model
written in a session with its corner alone, and the pin order equal to doc/pin_order.csv. The
views are byte-equal to run grade-1's but for the GDS (above). The scan_en tree reaches its
tightest endpoint, the test enable ``u_drain.u_record_meta_gate.u_icg/SE``, 1.09 ns after the
port at SS. ``make scan-en-delay`` lists endpoints by slack, so the flop enables do not appear
in its list for layout 11; a session of the same script limited to the 26,127 flop enables
(run by hand after the release run, not committed) put those with the least slack at 1.07 to
1.08 ns. In the ECO layout the list shows both: 0.99 ns to the same clock gate and 1.12 ns to
the flop enable ``u_drain.row_write[4]$_SDFFE_PP0P_/SE``. The integration notes' grade section
had called the 1.09 ns the last pin, and it is corrected to these figures.

The ECO layout and layout 10
----------------------------

Their own checks gave what release 1.2 recorded. The ECO layout's scan shift passed through all
17 chains with the ECO's chain list and failed on a cut link; its latency on the routed netlist
is 9 cycles; every scan input had a hold check in both modes, and the failing case failed with
20,891 of 26,127 untimed; the hand-off views passed with the pin order unchanged; the scan_en
delay is 0.99 ns at SS (to ``u_drain.u_record_meta_gate.u_icg/SE``); the [frozen] table is the
one that scripts/eco_frozen.py derives from the two DEFs; the cone check failed, as it must,
with the counter taken out of the allowed list; and the ECO netlist is equal to the patched RTL
(exit 0, 58 s in the job). Layout 10's own checks passed likewise (the failing hold case with
20,885 of 26,085 untimed).

The ECO netlist against the frozen RTL again gave no answer: exit 2 after 1,194 s, the search
at the end of its wall budget with no relation found between the registers, where a failure at
the changed registers is expected. It stays listed in signoff/pending, as in run release-1.2.

Counted after the run with scripts/hold_buffers.py on the ECO layout's DEF: 9,742 hold buffers,
6,331 of them on scan links, 3 more than layout 10's 6,328; which links took the three was not
looked at.
signoff/pending now gives that figure beside layout 10's and layout 11's.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 9a143de (the release commit with the pending list's
reason text renewed; later commits change only documents and records) with an empty HOME passed
its 16 checks in 1,358 s, beside the two DRC draws below:

.. code-block:: text

   verdict  start  seconds  check
   PASS         0      758  front
   PASS       758        2  model-tests
   PASS       759        0  xcheck
   PASS       760        0  latency
   PASS       760      130  eco1-front
   PASS       890        4  eco1-model-tests
   PASS         0        7  cells
   PASS         7       98  synth
   PASS       105      155  place
   PASS       260     1075  early
   PASS       260       10  floorplan
   PASS       270      105  equiv-placed
   PASS         7       96  grade-synth
   PASS       102      156  grade-place
   PASS       258     1083  grade-early
   PASS      1341       16  grade-floorplan
   0 open and listed in signoff/pending
   16 passed, 0 failed, in 1358 s

DRC of layout 11
----------------

The deck draws 152 of the die's 756 windows, and the release run drew the default ones. Four
more draws of layout 11 (``signoff run signoff/catmint_fru_1ghz.toml --only drc --seed N -v
--out build/signoff/grade-drc-N``, seeds 3 and 4 at ``-j 2`` from 11,148 s of the release run
on, seeds 5 and 6 at ``-j 4`` after CI) each passed with no judged marker
(drc_violations = 0); their stock markers, which the check counts but does not judge, were
152,061, 145,102, 153,296 and 145,698. scripts/drc_windows.py places each run's windows on the
grid:

.. code-block:: text

   release run (default draw): 152 windows, 152 new, union 152 of 756
   seed 3:                     152 windows,  93 new, union 245 of 756
   seed 4:                     152 windows,  63 new, union 308 of 756
   seed 5:                     152 windows,  27 new, union 335 of 756
   seed 6:                     152 windows,  29 new, union 364 of 756
   union: 364 of 756 windows (48.1%)

Of the 392 windows left out, 293 lie in columns 0 to 3 (over SRAM column A) and 7 to 10 (over
the payload banks), where the macros are black boxes with empty GDS cells; by column from west
to east 45, 46, 39, 23, 7, 8, 9, 29, 41, 42, 28, 19, 21 and 35 of the 54 windows were left out.

Memory
------

The machine's used memory, sampled once a minute with ``free``, peaked at 42.4 GB of 47 at
10:23 UTC (about 7,900 s), when layout 10's sign-off had started beside the ECO layout's hold
checks. GNU time gave 20.4 GB as the largest single process. Two whole sign-offs side by side at
``-j 5`` each, which the make target still offers (``SIGNOFF_SIDE_BY_SIDE=1``), were not tried
again.

Figures of release 1.3
----------------------

The grade's figures are those of run grade-1, which this run repeated:

.. list-table::
   :header-rows: 1

   * - figure
     - layout 11 (1 GHz, release 1.3)
     - ECO layout (900 MHz, release 1.2)
     - layout 10 (900 MHz, release 1.1)
   * - period
     - 1.000 ns
     - 1.111 ns
     - 1.111 ns
   * - setup, func, SS / TT / FF
     - +36.4 / +173.4 / +228.2 ps
     - +35.7 / +220.2 / +305.4 ps
     - +57.1 / +220.5 / +305.3 ps
   * - hold, func and shift, SS / TT / FF
     - +19.7 / +10.6 / +3.2 ps
     - +8.4 / +8.8 / +2.2 ps
     - +8.1 / +8.8 / +2.2 ps
   * - routed cells, standard-cell area
     - 112,527, 16,556 um2
     - 116,045, 16,773 um2
     - 115,082, 16,682 um2
   * - SLVT share, routed
     - 7.6%
     - 7.8%
     - 7.6%
   * - power at TT on the workload
     - 103.91 mW
     - 98.51 mW
     - 98.49 mW
   * - drop under the bump feed, VDD / VSS
     - 0.985% / 0.965%
     - 1.03% / 1.07%
     - 1.03% / 1.06%
   * - hold buffers, of them on scan links
     - 9,011, 6,106
     - 9,742, 6,331
     - 9,739, 6,328
   * - core_clk latency, skew, port skew at SS
     - 300.3, 48.4, 28.9 ps
     - 296.0, 52.6, 20.1 ps
     - 295.9, 52.6, 20.3 ps
   * - clock slew at TT
     - 46.0 ps
     - 52.1 ps
     - 44.9 ps
   * - latency, routed netlist
     - 9 cycles
     - 9 cycles
     - 9 cycles

ring_clk's tree
---------------

Run grade-1 left open why ring_clk's tree is 234 ps deep in layout 11 against 68 ps in layout
10. The tree step's log of each layout shows it: in layout 10 the tree builder, free to choose,
kept to the BUFx10 and CKINVDCx10 families and drove the 152 ring registers with 7 buffers in 2
levels (75 ps at placement, 190 um of tree wire); in layout 11, with the buffer list of
tools/pnr_settings_1ghz.mk (BUFx2 to BUFx24 in LVT), it built 18 buffers in 5 levels (fanouts 3
to 22; 223 to 228 ps at placement, 1,261 um). The ring tree's skew stays small (5.8 ps at
placement, 22.7 ps routed at SS), and its port budgets count from its own mean arrival, so the
depth changes the ring nodes' clocking at the top (integration notes, section 1 GHz speed
grade) and nothing in the block. Why the list leads the builder to the deeper ring tree was not
looked into further.

Not checked
-----------

DRC of layout 11 covers 364 of the 756 windows in five draws; the other 392 were not checked. SRAM timing, power
and drop rest on typical-only views and are estimates. In the equivalence of RTL and netlist,
26 of 81,374 compare points rest on 20,000 random cycles, not a proof (the sign-off note of its
rtl check). The ECO netlist against the frozen RTL gave no answer (listed). The mutant proofs of
survivors 17 and 90 were not run again.
