grade-1: layout 11, the 1 GHz speed grade
==========================================

Layout 11 is release 1.2's design (the frozen RTL with ECO 1's patch, as build/eco1 holds it)
synthesized and laid out again for core_clk at 1.000 ns at SS. The outline, pins, pin order,
macro places, power grid and scan plan are layout 10's. The constraint pair
(constraints/catmint_fru_1ghz.*.sdc) differs from the block's in the period and in the crossing
and reset bounds, which are one core period. The layout runs in build/grade/flow with its own
settings (flow/config_1ghz.mk, and the layout tool's own in tools/).

Three layouts were built. The first took layout 10's settings unchanged and met 1.000 ns, but
the tree builder chose slower buffers for it than for layout 10 and the hold buffers went over
their limit. The second names the tree's buffers and met every target but the drop, which rose to
1.39% on two rail ends beside the SRAM halos. The third keeps cells off such rail ends and is the
one kept, layout 11.

Synthesis
---------

Synthesis of the patched copy against the 1,000 ps constraints gave 87,911 cells (87,898 counted
by the cell report, 3.2% SLVT, none disallowed) and 12,766 um2 of standard cells. Its own layout
estimate missed the clock by 123 ps on ``u_buffer.emit_ptr`` to itself and on ``u_buffer.p0`` to
a payload bank's write data. That estimate is pessimistic here: layout 10's synthesis had met
1.111 ns by 2 ps and its routed design had +57.1 ps. Placement with timing repair reached
+35.2 ps on ideal clocks (SLVT 8.6%), so we went on with the flow's settings.

First layout: layout 10's settings
----------------------------------

The tree came out different from layout 10's. The tree builder picks one buffer family so that
the ways to the registers stay alike, and for the grade it took the RVT buffers where it had
taken LVT ones for layout 10. The tree was 70 to 80 ps later (361.8 to 401.2 ps at placement,
against 292.9 to 319.7), ring_clk's tree went from 2 levels to 5 (300 ps), and the timer put the
core_clk registers 98 ps apart against 75. Setup still met: +13.0 ps after the tree's repair,
+21.2 ps at global route and +22.5 ps after the ECO. The part-run of sign-off on it (stopped by
the machine running out of memory, below) read +29.0 ps at SS.

The routed layout held 10,281 hold buffers, 7,544 of them on scan links, against the limits of
10,000 and 6,328. The D-input buffers fell from layout 10's 2,235 to 1,375 and the scan links rose
by 1,216. The later and wider tree costs hold on the scan links, where the launching and the
capturing flop sit on different branches and nothing lies between them.

Second layout: the tree in LVT buffers
--------------------------------------

tools/pnr_settings_1ghz.mk gives the tree builder layout 10's LVT buffers (BUFx2 to BUFx24)
as its only choice. Placement is unchanged, so the layout restarted at the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - first layout
     - second layout
   * - tree at placement (core_clk, ps)
     - 361.8 to 401.2, skew 39.3
     - 291.6 to 320.3, skew 28.7
   * - ring_clk tree at placement (ps)
     - 300.0 to 307.1
     - 208.0 to 212.8
   * - setup after the tree's repair
     - +13.0 ps
     - +30.1 ps
   * - setup at global route
     - +21.2 ps
     - +27.5 ps
   * - setup at SS after the ECO (flow's extraction)
     - +22.5 ps
     - +24.7 ps
   * - hold buffers in the routed layout
     - 10,281
     - 9,062
   * - of them on scan links
     - 7,544
     - 6,632
   * - routed cells, SLVT
     - 114,391, 9.0%
     - 113,216, 7.2%

The tree is balanced in both (the tree builder kept no skew on purpose: its reserve for routing
took up the 50 ps limit). Global route left 153 and 130 tracks of overflow on single gcell edges,
with no edge short of tracks (layout 10: 273), and detailed routing ended with 0 violations and
0 antenna violations in both.

The second layout still held 304 scan-link hold buffers more than layout 10's 6,328. Its chains
joined 8,955 pairs of flops behind two clock gates, 183 more than layout 10's 8,772, since the
cells were placed anew with the same scan plan.

Its whole sign-off (``signoff run signoff/catmint_fru_1ghz.toml -j 12 --record``, about 3,800 s) passed
28 checks and failed one, the grade's own drop goal:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1848 s
   FAIL  goals        5 of 6 items passed, 0 s
         fail ir_drop_pct: 1.3871 (at most 1.25)
   SIGNOFF FAIL catmint_fru_1ghz (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup was +34.3 ps at SS and power 104.2 mW, but VSS dropped 9.71 mV (1.39%) at
``input1075`` (21.57, 173.88) and VDD 7.78 mV (1.11%). Only 30 points of the map lay above 1.25%:
25 on one VSS rail at y = 173.88 um between x = 20.9 and 26 um, and 5 at y = 110.7 um, x = 65 to
66 um. Both are rail ends that no strap via feeds. The rail at 173.88 um runs along the lower edge
of the hole-list SRAM's halo, where the M5 straps stop, so its M2-M3 vias are missing from the
record SRAM's halo at x = 20.88 um to x = 40.26 um, a 19 um stub of 18 nm rail. The rail at
110.7 um ends at payload bank 6's halo 4.3 um past its last via, and a clock leaf buffer sits at
its end. Layout 10 has the same stubs, with less current on them: 6.74 mV at the first spot.

Third layout: rail ends kept free
---------------------------------

The grid is layout 10's and stays. flow/rail_ends.tcl runs after the grid is built and puts a
placement blockage over every stretch of rail that lies farther than 2.8 um from an M2-M3 via
(the straps are 5.4 um apart, so nowhere else is farther than 2.7 um), leaving out the taps and
end caps already there. That gave 8,091 blockages over 2,058 um2, beside the SRAM halos and at the
east end of every row, where the last strap stands 4 um from the core's edge. The whole layout
was run again from the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - second layout
     - third layout (layout 11)
   * - placement, ideal clocks
     - +35.2 ps
     - +32.7 ps
   * - tree at placement (core_clk, ps)
     - 291.6 to 320.3, skew 28.7
     - 299.3 to 319.5, skew 20.2
   * - setup after the tree's repair
     - +30.1 ps
     - +36.3 ps
   * - setup at global route, overflow
     - +27.5 ps, 130 tracks
     - +28.0 ps, 116 tracks
   * - setup at SS after the ECO (flow's extraction)
     - +24.7 ps
     - +29.6 ps
   * - hold buffers, of them on scan links
     - 9,062, 6,632
     - 9,011, 6,106
   * - routed cells, SLVT
     - 113,216, 7.2%
     - 112,527, 7.6%
   * - drop at sign-off, VDD / VSS
     - 1.11% / 1.39%
     - 0.98% / 0.96%

With the rail ends free the worst drop moved into the open grid, 6.89 mV on VDD at
``rebuffer10287`` (64.48, 289.71) and 6.75 mV on VSS at payload bank 6. The scan-link hold
buffers came in under layout 10's count as well (6,106), although the chains still join 8,963
pairs of flops behind two clock gates. We did not look into which links lost their buffers.

Entry gates of the descriptor queue
-----------------------------------

The plan expected in_desc_valid to the queue's two entry gates to miss by about 60 ps at
1.000 ns, because the gates take their clock high in the tree. Layout 10 timed at 1.000 ns misses
there by 35.5 ps. In layout 11 the tree builder gave the gates a later tap and kept their flops
near the other registers (``make entry-gates``, flow's extraction, SS):

.. code-block:: text

   layout 10: core_clk registers 25946, mean clock arrival 319.1 ps
   entry 0: gate ICGx2_ASAP7_75t_R clock at 120.8 ps; 362 flops behind it at 311.7 to 325.5 ps, mean 320.6
   entry 1: gate ICGx4_ASAP7_75t_L clock at 119.9 ps; 362 flops behind it at 311.8 to 333.3 ps, mean 323.2
   layout 11: core_clk registers 25988, mean clock arrival 320.4 ps
   entry 0: gate ICGx3_ASAP7_75t_L clock at 185.6 ps; 362 flops behind it at 325.0 to 337.2 ps, mean 330.7; enable slack 89.6 ps
   entry 1: gate ICGx3_ASAP7_75t_L clock at 200.9 ps; 362 flops behind it at 338.0 to 349.3 ps, mean 344.0; enable slack 74.3 ps

The gates' clock came 65 and 81 ps later, with one buffer level fewer below them, and their flops
10 and 21 ps later than layout 10's, within the port-skew limit (sign-off below). No clone of the
gates was needed. desc_ready_q, the port register that in_pay_valid reaches through 11 cells, kept
its clock near the mean and met by placement and sizing.

Worst paths by class
--------------------

``make path-classes`` at SS, on sign-off's extraction of each layout: layout 10 timed with the
grade's constraints (before) and layout 11 (after). SRAM paths rest on the macros' typical-only
views with their 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - layout 10 at 1.000 ns
     - layout 11
     - layout 11's worst path
   * - ingress, in_desc_valid to the entry gates
     - -35.5 ps (2 ends)
     - +75.6 ps
     - in_desc_valid to g_entry[1]'s gate enable, 6 cells
   * - ingress, in_pay_valid to desc_ready_q
     - -53.9 ps
     - +62.1 ps
     - 11 cells
   * - other input ports
     - -20.6 ps (4 ends)
     - +36.4 ps
     - in_pay_valid to u_ingress.beats_owed[15], 14 cells
   * - output ports
     - +82.0 ps
     - +115.1 ps
     - u_drain.output_beat[608] to out_data[249]
   * - logic depth (covered, shape, edge slots)
     - -35.5 ps (38 ends)
     - +39.7 ps
     - u_buffer.shape[65] to edge_read[7], 34 cells
   * - trim-and-insert loop
     - +7.1 ps
     - +76.5 ps
     - u_context.d5_ctx[7] to u_holes.d5_conflict, 23 cells
   * - SRAM inputs (estimate)
     - -8.1 ps (1 end)
     - +84.1 ps
     - u_context.d5_range[1] to the timer wheel's write data, 22 cells
   * - SRAM outputs (estimate)
     - +42.2 ps
     - +148.1 ps
     - address pair read to d5_key_equal
   * - ring crossing bound
     - +119.0 ps
     - +166.3 ps
     - u_ring.cross_addr[7] to u_regs.cross_rdata[7]
   * - reset bound
     - +564.7 ps
     - +577.4 ps
     -
   * - everything else
     - -35.3 ps (47 ends)
     - +56.6 ps
     - u_context.d5_range[1] to u_buffer.u_pages.free_head[0], 22 cells

The worst path of layout 11 is an input port path, +36.4 ps, equal to the timer's worst. Every
class gained from synthesis at the new period and from sizing. None needed a later capture
clock, so none was given, and the SRAM write side needed no more than the repair gave it.

SLVT by unit
------------

``make unit-cells-routed`` on each routed netlist; cells go to the unit of the registers they
drive, clock buffers included.

.. list-table::
   :header-rows: 1

   * - unit
     - layout 10 cells, SLVT
     - layout 11 cells, SLVT
   * - drain
     - 33,871, 2.8%
     - 32,725, 3.0%
   * - buffer manager, other
     - 28,535, 13.3%
     - 27,162, 14.3%
   * - buffer manager, page table
     - 20,538, 11.4%
     - 19,715, 6.9%
   * - context
     - 12,654, 4.4%
     - 12,321, 4.4%
   * - ingress
     - 6,722, 1.4%
     - 7,096, 1.5%
   * - timer wheel
     - 4,852, 4.2%
     - 5,027, 7.4%
   * - register ring and registers
     - 3,471, 7.5%
     - 3,877, 13.7%
   * - hole list
     - 3,514, 16.2%
     - 3,725, 21.2%
   * - hash
     - 679, 1.2%
     - 634, 0.3%
   * - all standard cells
     - 115,082, 7.6%
     - 112,527, 7.6%

The register unit grew by ECO 1's counter. Disallowed instances were 0 at every stage of layout
11, and SLVT stayed within 32% (cell reports in build/grade/flow/reports: synthesis 3.2%,
placement 7.2%, tree 5.9%, global route 7.6%, route after the ECO 7.6%).

Hold buffers by class
---------------------

``scripts/hold_buffers.py`` on the routed DEFs (the buffers that hold repair named hold<N>):

.. list-table::
   :header-rows: 1

   * - class
     - layout 10
     - first layout
     - second layout
     - layout 11
   * - scan links (SI)
     - 6,328
     - 7,544
     - 6,632
     - 6,106
   * - flop data inputs (D)
     - 2,235
     - 1,375
     - 1,153
     - 1,882
   * - SRAM inputs
     - 534
     - 709
     - 349
     - 336
   * - other
     - 642
     - 653
     - 928
     - 687
   * - all
     - 9,739
     - 10,281
     - 9,062
     - 9,011

Against layout 10
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 10 (release 1.1, 1.111 ns)
     - layout 11 (1.000 ns)
   * - setup SS / TT / FF, func
     - +57.1 / +220.5 / +305.3 ps
     - +36.4 / +173.4 / +228.2 ps
   * - hold SS / TT / FF, both modes
     - +8.1 / +8.8 / +2.2 ps
     - +19.7 / +10.6 / +3.2 ps
   * - routed cells
     - 115,082
     - 112,527
   * - standard-cell area, utilization
     - 16,682 um2
     - 16,556 um2, 56.4%
   * - SLVT share, disallowed
     - 7.6%, 0
     - 7.6%, 0
   * - hold buffers (scan links)
     - 9,739 (6,328)
     - 9,011 (6,106)
   * - power at TT, workload (SRAMs, clock)
     - 98.5 mW (72.0, 4.9)
     - 103.9 mW (75.9, 5.2)
   * - drop under the bump feed, VDD / VSS
     - 1.03% / 1.06%
     - 0.98% / 0.97%
   * - core_clk latency, skew, port skew at SS
     - 295.9, 52.6, 20.3 ps
     - 300.3, 48.4, 28.9 ps
   * - ring_clk latency at SS (layout 10: the ECO layout's, same tree)
     - 68.0 ps
     - 234.1 ps
   * - clock slew at TT (layout 10: the ECO layout's)
     - 52.1 ps
     - 46.0 ps
   * - scan_en delay at SS
     - 0.99 ns
     - 1.09 ns
   * - latency, routed netlist
     - 9 cycles
     - 9 cycles

Power rose by 5.4 mW, less than the plan's 7 mW for the same energy per cycle. The SRAM share,
which sign-off counts from the macros' views and the stated macro power, rose from 72.0 to
75.9 mW. ring_clk's tree is 234 ps deep against 68 ps, which we did not look into; the ring's port budgets count from its
mean arrival, so this moves the ring nodes' clocking at the top (integration notes, section
1 GHz speed grade), and its crossings are bounded with the clock latency left out.

Sign-off
--------

``signoff run signoff/catmint_fru_1ghz.toml -j 12 --record`` on layout 11 (the layout that
commit 5fac93f builds), alone on the machine but for our own checks of the same layout, took
3,162 s. The record was empty for the grade, and the sign-off command refuses ``--record``
beside ``--release``, so this run wrote the grade's 17 rows of runs/signoff.csv.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 620 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  lvs          7 of 7 items passed, 991 s
   PASS  power        4 of 4 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 2112 s
   PASS  clocks       16 of 16 items passed, 3157 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS catmint_fru_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] table found 0 changes in ports, pins, pin order and outline against layout 10's
DEF. The goals held power at 103.91 mW (at most 109) and the drop at 0.985% (at most 1.25). The
bench ran its 16 runs with core_clk at 1 ns and ring_clk at 8.038 ns.

Our own checks of layout 11 (the grade's lane of ``make signoff``, run one by one beside the
sign-off) all passed: scan shift through the 17 chains (152 to 1,624 flops) and its failing case
on a cut link; floorplan, pins, layers, chains and bump points (8 of 8); hold checks at every scan
input in both modes, and the failing case with the kit's clock-gate view; scan links (8,963
across two gates); the clock report; the four-state check; the scan_en delay (1.09 ns at SS, to
``u_drain.u_record_meta_gate.u_icg/SE``); latency 9 cycles on the routed netlist; and the hand-off
views (1,377 pins, pin order equal to doc/pin_order.csv).

CI
--

``.ci/run`` in a clean clone of commit d7c32a7 with an empty HOME, alone on the machine, passed
its 16 checks in 1,137 s. The grade's lane took 67 s for synthesis, 121 s for placement, 924 s for
the early sign-off and 19 s for the floorplan check.
The clone's synthesized netlists and placed DEFs of layout 10 and layout 11 are byte for byte
those of the builds above (layout 10's from release 1.2's build).

.. code-block:: text

   PASS         5       67  grade-synth
   PASS        72      121  grade-place
   PASS       193      924  grade-early
   PASS      1117       19  grade-floorplan
   16 passed, 0 failed, in 1136 s

Memory
------

The part-run of sign-off on the first layout ran beside a second sign-off (layout 10's, started
by mistake) and a third sign-off's slack check, and the machine's 47 GB ran out: the kernel ended
the first run's main process after 61 minutes. One sign-off at ``-j 12`` peaks at about 37 GB
(its main process 15 to 17 GB, each timing session about 3 GB), so ``make signoff`` runs the
three sign-offs in turn.

Not checked
-----------

- The grade's DRC is the deck's default draw of 152 of 756 windows.
- Timing of SRAM paths, power and drop rest on the macros' typical-only views.
- The part-run on the first layout stopped before DRC, mutants and the record.
- The release run of release 1.3 (all three configurations with the release bars from a clean
  checkout) was not made in this run.
