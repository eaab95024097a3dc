rev2-3: a second write stage and a lead of six plans for edge reads, and clock gates for power
================================================================================================

Release 1.5 met the sustained rates on the bench's workload cases, but on some random orders of
the workload it lost one payload slot: in_pay_ready fell for a cycle while a beat was owed, which
the bench rounds up to 1,001 cycles per 1,000 beats. Release 1.6 mends that and cuts the clock
power of the 1 GHz grade below its aim. It is laid out as layout 16 at 900 MHz and layout 17 at
1 GHz.

Cause
-----

A word of which one 8-byte unit is written is merged with its old contents, which an edge read
fetches into an edge slot before the beat is taken. The read yields to the payload writes of the
same cycle. In release 1.5 a plan was emitted about three plans ahead of its take, and its read
had to be granted at least two cycles before the take, which left it two cycles to find its bank
free.

In the 56 + 7 x 64 shape every later fragment starts half-way through a 16-byte word, and the
bank rotation is an even number of banks, so every edge word of a context lies on two banks of
one parity. A probe traced an order of that shape (from a generator outside the repository) on a
copy that already had the second write stage below but a lead of only 4 plans, and still lost a
slot. Three plans in a row put edge slots on bank 3 (cycles 2,533 to 2,536 of the run), while the
beats taken in those cycles wrote bank 3 in every other cycle. Bank 3 was free for the third slot
only in cycle 2,539, one cycle after the last cycle that its beat could use, and in_pay_ready
fell in cycle 2,540. Averaged over a datagram the bank has room, but not within a short window,
so the window has to be longer than a few cycles.

Change
------

rev2/rtl.patch, in fru_buffer:

- A beat taken in cycle h is registered at h + 1 and merged and written at h + 2 (the register
  p1 after p0). Edge reads are granted against the banks of the beat in the first stage, and a
  beat is taken once each edge word is held, arriving, or granted in the cycle before. This gives
  every read one more cycle and takes the take's own accept out of the grant logic.
- After the plan queue has run empty the take waits for PLAN_LEAD = 6 plans (3 before) or a
  cycle in which the planner emits nothing.

For power, the record, row, page and release queues of the drain, the owed queue, the page
table's 128 links and the 15 event counters have a clock gate per entry or register, like the
other queues of the block. In layout 15 their 6,000 flops were enable flops clocked every cycle
and took about 5 mW at 1 GHz (sign-off's power report by instance, run rev2-2). Release 1.6 has
641 clock gates against 292.

The first layouts of this change (the same two layouts before commit e1e16f8) stopped in
sign-off's RTL check: the page-table links and the counters were written from several gated
clocks as elements of one array, which the RTL reader took as a memory::

    ERROR rtl          0 of 1 items passed, 198 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each gated register is now a register of its own, the same reading of the copy shows no memory,
and both layouts were built again.

Bench
-----

Two cases were added (rev2/tb.patch, rev2/model.patch), written at build time by
``make rev2-copy`` since they take 57 MB: workload_mix_orders, the specification's mix in 16
random orders (seeds 2721 to 2736), and workload_56_64, one 56-byte and seven 64-byte fragments
to every datagram in 16 random orders (seeds 2741 to 2756). The testbench runs each order from a
core reset with its own window, as the workload's own run is measured. Joined into one stream
with a single window, the mix passed on release 1.5, since its losses cluster in the first few
thousand cycles after a reset.

Orders that lose a slot (1,001 cycles per 1,000 beats; every order gives 2,000 per 1,000
fragments), at 1.111 ns, on copies of the RTL. The 96 more orders are 48 of each shape from seeds
101 to 148, from a generator outside the repository that uses the bench's generator functions:

.. list-table::
   :header-rows: 1

   * - RTL
     - workload_mix_orders (16)
     - workload_56_64 (16)
     - 96 more orders
   * - release 1.5
     - 2
     - 8
     - not run
   * - second write stage, lead 3
     - 2
     - 7
     - 29
   * - second write stage, lead 4
     - 0
     - 5
     - not run
   * - second write stage, lead 5
     - 0
     - 0
     - 0
   * - release 1.6 (lead 6)
     - 0
     - 0
     - 0

The bench's twelve runs pass on release 1.6 at 1.111 and 1.000 ns, 37 workload measurements in
the last run at exactly 2,000 and 1,000. After start-up a one-cycle stall of the planner can leave
the lead one plan short, and with an edge word in every plan the eight slots hold at most five
queued plans, so the lead of 6 is in effect 5 in the 56 + 7 x 64 shape. Nothing proves that it is
enough for every legal order.

Design review
-------------

A reviewer with the statement of work, the specification and the interface, and no RTL, worked
cases through the change with a cycle model of their own (design review, findings 43 to 47). Two
serious findings were faults of the text that the RTL does not have: a write in the cycle in which
an edge read returns is taken into the slot (finding 43), and the wait for six plans ends in any
cycle in which the planner emits nothing, so a planner that lacks edge slots cannot hang the take
(finding 44). The specification now says both. Finding 45 counted banks 3 and 7 of the
56 + 7 x 64 shape as over-full when most contexts have an even rotation. Four orders of that shape
with keys chosen for an even rotation of way 0 (85% of the edge slots on banks 3 and 7 in a trace)
gave 2,000 and 1,000 on release 1.6. They come from a generator outside the repository and are
not in the bench.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - design
     - standard-cell area (um2)
     - cells
     - flops
   * - release 1.5, 900 MHz
     - 16,954.9
     - 111,717
     - 36,310
   * - release 1.6, 900 MHz
     - 16,655.9
     - 106,982
     - 36,661
   * - release 1.6, 1 GHz
     - 16,689.1
     - 107,120
     - 36,661

The second write stage adds 351 flops. The new clock gates replace the feedback multiplexers of
the enable flops, which is why the cell count falls.

Layouts 16 and 17
-----------------

Both were built with the settings of layouts 14 and 15 (``make rev2-final``,
``make rev2-1ghz-final``, side by side at 6 threads each, about 9 minutes).

.. list-table::
   :header-rows: 1

   * - flow figure (extraction of the ECO)
     - layout 16, 900 MHz
     - layout 17, 1 GHz
   * - setup, func, SS
     - +59.48 ps
     - +18.03 ps (1.000 ns)
   * - hold, FF
     - +10.07 ps
     - +10.06 ps
   * - cells routed
     - 141,522
     - 136,746
   * - SLVT: floorplan, placement, tree, route
     - 1.1, 5.8, 5.8, 5.8%
     - 1.4, 7.1, 6.6, 4.5%
   * - hold buffers (scan links)
     - 14,693 (10,745)
     - 10,433 (8,028)

Sign-off
--------

Each configuration was signed off once with ``--record``, one after the other at ``-j 12``, with
each layout's own checks beside the next run.

``signoff run signoff/catmint_fru_rev2.toml -j 12 --record`` (layout 16, 2,889 s)::

    PASS  bench        16 of 16 items passed, 189 s
    PASS  slack        36 of 36 items passed, 596 s
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 26 of 112965 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            survivor 10 (all): fru_regs.sv:108: 'rst || counter_clear[i]' stuck at 1 in
            'rst || counter_clear[i] || events[i]', in the logic of u_regs.g_counter[6].u_gate.enable
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS catmint_fru_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 12 --record`` (layout 17, 2,882 s) passed
every check but one::

    PASS  power        4 of 4 items passed, 921 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row catmint_fru_rev2_1ghz:goals:power_mw: remove the row
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL catmint_fru_rev2_1ghz (not signed off): 28 passed; failed: goals

The power goal itself passed at 103.35 mW, and the row that had listed its miss in release 1.5 was
still in signoff/pending. With the row removed, the same layout was signed off again, without
``--record``, so that its record check compared the run with the row just written
(``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 12``, 2,780 s)::

    PASS  bench        16 of 16 items passed, 252 s
    PASS  frozen       4 of 4 items passed, 319 s
    PASS  slack        36 of 36 items passed, 640 s
    PASS  power        4 of 4 items passed, 1016 s
    PASS  gatesim      24 of 24 items passed, 1312 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1627 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS catmint_fru_rev2_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout 16, 900 MHz
     - layout 17, 1 GHz
   * - setup, func, SS / TT / FF
     - +74.5 / +240.9 / +286.4 ps
     - +27.9 / +178.6 / +241.1 ps
   * - hold, func and shift, SS / TT / FF
     - +16.4 / +10.3 / +2.6 ps
     - +17.1 / +15.2 / +7.8 ps
   * - power on the workload at TT (SRAMs)
     - 98.06 mW (71.6)
     - 103.35 mW (75.5), aim 109
   * - static IR drop, VDD / VSS
     - 1.24% / 1.52%
     - 1.16% / 1.19%
   * - clock latency, skew, port skew at SS; slew
     - 422.0, 65.9, 25.0 ps; 42.2 ps
     - 336.0, 89.9, 16.4 ps; 58.3 ps
   * - cells routed, standard-cell area
     - 141,522, 22,143 um2
     - 136,746, 21,718 um2
   * - mutants caught, all and control
     - 29 of 30, 19 of 20 (survivors 10 and 91)
     - 29 of 30, 19 of 20 (survivors 10 and 91)
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.4%, 99.3%

Survivor 10 holds the clock gate of a counter open in every cycle. The counter then loads its own
value in the cycles in which no event comes, so the mutant changes only when the register is
clocked, which no test at the ports can see. ``make mutant-proofs-repaired`` (the mutant proof on
the copy under build/rev2, with every unit but fru_regs as a black box) did not prove it equal::

    rev2_survivor10_counter_gate synthesis: exit 0 after 1 s; Verdict: EQUIVALENT (exit 0)
    rev2_survivor10_counter_gate reset: exit 1 after 30 s; Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: u_dut.u_drain.rst (index 0)
    diagnosis: registers without partner (merged): golden _421_[0], golden _422_[0]
    diagnosis: registers without partner (clock gates): golden u_dut.u_regs.g_counter[6].u_gate.u_icg

The difference lies at a black box's reset input in the first frame, away from the mutated
counter, and was not looked into further, so the survivor stays undecided. Survivor 91 is
survivor 90 of run rev2-2.

Layout 16's clock latency rose from 298.3 ps (layout 14) to 422.0 ps: the tree builder hangs
each of the 641 gates off the common tree with a subtree below it.

Own checks
----------

``make rev2-TARGET`` and ``make rev2-1ghz-TARGET`` on the routed layouts: scan-shift,
scan-shift-fail, latency-routed, hold-coverage, hold-coverage-fail, scan-links, clock-report,
xcheck, handoff and scan-en-delay passed on both. check-routed failed on both, on its
utilization item only (60.6% against 53% within 2 points at the floorplan); the outline, macros,
orientation, keep-outs, pins, routing layers and scan chains (17 chains, 36,661 flops) passed.

CI
--

``.ci/run`` from a clean clone of commit 32bc996 with an empty HOME, on a machine with no other
run: 13 passed, 0 failed, 2 open (floorplan and grade-floorplan, on utilization at 60.6%, listed
in signoff/pending), in 826 s. The front end (lock, design, bench with the two new cases, mutants,
coverage) passed in 682 s, and the early sign-offs of the placed designs took 664 s and 668 s.

Not met and not checked
-----------------------

- PLAN_LEAD = 6 is supported by 32 bench orders, 96 more and 4 with keys chosen for an even
  rotation, not proved for every legal order.
- The orders with keys chosen for an even rotation and the 96 further orders are not in the bench.
- Hold buffers: layout 16 holds 14,693, 10,745 on scan links, above release 1.1's aims and
  above layout 14's 11,645 and 8,540; the new gates add scan links between gated flops.
- Mutant survivor 10 is an enable stuck at 1 that no test can see; it is not proved equal.
- The starting utilization stays above the plan (60.6% at the floorplan against 53%).
- The release bars were not run on release 1.6, and the whole sign-offs ran in the working tree,
  not in a clean clone.
- Layout 17's clock slew is 58.3 ps against the 60 ps limit, its drop 1.19% against the grade's
  1.25%, and layout 16's hold at FF +2.6 ps: all pass, with little room.
- ring_clk's latency rose to 103.1 ps (layout 16) and 167.9 ps (layout 17) from about 67 ps in
  layouts 14 and 15; the cause was not looked into.
