release-1.4: layouts 12 and 13 of the repaired design, whole sign-off
======================================================================

Release 1.4 lays out the repaired design (the frozen RTL with ECO 1's patch and the throughput
repair of run rev2-1) as layout 12 at 900 MHz and layout 13 at 1 GHz, and signs both off. The
runs were made in a clean clone beside the project, with an empty HOME, on 15 cores.

How the run went
----------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of commit 747f6dc. Both
layouts were built side by side from synthesis to GDS, layout 12 in 393 s and layout 13 in
424 s, and the sign-off of layout 12 started. Two things then stopped it:

- The flow's own extraction put layout 13 at -15.1 ps at SS, on 14 paths from
  ``u_buffer.shape`` through the edge-slot grant to ``edge_read`` (35 cells, all SLVT already).
  ``shape`` sits behind ``u_shape_gate`` and launches 41 ps after the ungated capture. Run
  paths-1 had named this cone and its remedy, a later clock on the capture registers. Commit
  55c4fbb adds flow/late_clock.tcl, which the grade's settings use to put two RVT BUFx2 on the
  leaf nets ahead of ``edge_read``, ``edge_addr`` and ``edge_bank`` (30 registers, 2 leaf nets)
  after the tree. Layout 13 then met 1.000 ns by 19.6 ps on the flow's extraction, and by 5.7 ps
  with one buffer on ``edge_read`` and ``edge_addr`` only, when ``edge_bank`` came next.
- The record check fails a configuration that has no row in runs/signoff.csv ("run once with
  --record"), and --record is refused beside --release. The release run was stopped 29 minutes
  in, and each configuration was signed off once with --record instead, without the release
  bars.

So the clone was brought to commit 55c4fbb, layout 13 was built again (its database equal to the
working tree's, sha256 c6323f9f...), and the two sign-offs ran in turn at ``-j 12 --record``,
with each layout's own checks beside the next run. The clone's checkout changed under layout 12
after it was built: the own checks' make found the tree stage's inputs changed (flow/cts_post.tcl
now sources late_clock.tcl for the grade) and built layout 12 again from the tree on, during its
sign-off. Every stage's database came out equal to the first build (the flow's sha1 of 4_1_cts,
5_1_grt, 5_2_route, 5_3_fillcell and 6_1_fill match), so the files under build/rev2/flow/final
were rewritten with the same content at 23:59 while the sign-off ran, and that sign-off passed.
The own checks that ran during the rebuild failed on its stages and were all run again after it
(below).

Sign-off
--------

``signoff run signoff/catmint_fru_rev2.toml -j 12 --record`` (layout 12, 2,081 s)::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS catmint_fru_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 12 --record`` (layout 13, 2,100 s)::

    PASS  frozen       4 of 4 items passed (0 changes to ports, pins, pin order, outline against layout 12)
    PASS  slack        setup +13.3 ps at SS, hold +2.3 ps at FF
    PASS  goals        2000, 1000, 70586, 70586, 106.7 (at most 109), 1.0803 (at most 1.25)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS catmint_fru_rev2_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both records are the rows of catmint_fru_rev2 and catmint_fru_rev2_1ghz in runs/signoff.csv.

Release run
-----------

With both rows recorded, ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit 240061d with an empty HOME (4,878 s on 15 cores). It built layout 12 in 350 s and layout
13 in 404 s, side by side, both equal to the layouts above (6_final.odb sha256 fe83d5c6... and
c6323f9f...; DEF, netlist and SPEF byte for byte). The sign-offs took turns at ``-j 12``, layout
12 in 1,936 s and layout 13 in 2,001 s, and each layout's own checks ran beside the next::

    SIGNOFF PASS catmint_fru_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS catmint_fru_rev2_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    27 passed, 0 failed, in 4878 s
    0 open and listed in signoff/pending

The figures equal those of the first sign-offs. The largest memory in use was 35.9 GB of 47.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 12, 900 MHz
     - layout 13, 1 GHz
     - layout 10 / ECO layout / layout 11 (releases 1.1 to 1.3)
   * - setup at SS, func (TT, FF)
     - +46.9 ps (+230.2, +316.7)
     - +13.3 ps at 1.000 ns (+136.0, +205.6)
     - +57.1 / +35.7 / +36.4 ps
   * - hold SS / TT / FF, both modes
     - +10.9 / +7.6 / +0.4 ps
     - +10.7 / +9.9 / +2.3 ps
     - +8.1 / +8.8 / +2.2 (layout 10), +19.7 / +10.6 / +3.2 (layout 11)
   * - workload rates (bench)
     - 2,000 and 1,000 (exact)
     - 2,000 and 1,000 (exact)
     - 2,001 and 1,001 (2,000.45 and 1,000.45)
   * - power, workload at TT
     - 99.6 mW (SRAMs 72.0)
     - 106.7 mW (SRAMs 75.7)
     - 98.5 / 98.5 / 103.9 mW
   * - static IR drop, VDD / VSS
     - 1.19% / 1.07%
     - 1.08% / 1.03%
     - 1.03% / 1.06%, 1.03% / 1.07%, 0.985% / 0.965%
   * - clock tree at SS: latency, skew, port skew; slew at TT
     - 292.6 ps, 64.9 ps, 31.8 ps; 45.4 ps
     - 330.0 ps, 96.2 ps, 29.9 ps; 53.5 ps
     - 295.9, 52.6, 20.3 ps (layout 10); 300.3, 48.4, 28.9 ps (layout 11)
   * - cells synthesized, routed; standard-cell area
     - 91,910, 119,739; 17,432 um2 (57.6% of the core)
     - 92,119, 123,721; 17,732 um2 (58.1%)
     - 87,763, 115,082; 16,682 um2 (layout 10)
   * - flops, scan chains
     - 27,012 in 17 chains, longest 1,679
     - 27,012 in 17 chains, longest 1,679
     - 26,085 / 26,127 / 26,127, longest 1,621 / 1,636
   * - SLVT share: floorplan, placement, tree, route; disallowed
     - 3.2%, 6.9%, 6.4%, 4.6%; 0
     - 3.8%, 8.9%, 10.7%, 12.0%; 0
     - 7.6% routed (layout 10), 7.6% (layout 11); 0
   * - hold buffers, on scan links
     - 10,198, 6,389
     - 12,568, 7,264
     - 9,739, 6,328 (layout 10); 9,011, 6,106 (layout 11)
   * - coverage, mutants
     - 99.4% lines, 99.3% branches; 28 of 30, 19 of 20
     - same
     - same
   * - DRC
     - 0 judged markers, default draw of 152 of 756 windows
     - same
     - same draw; more windows in earlier draws
   * - database sha256 (6_final.odb)
     - fe83d5c6...
     - c6323f9f...
     - 65726e7b... / 0ba8cd8f... / ee697a60...

Own checks
----------

Layout 12 (scripts/run_checks.py with the eleven own checks of ``make signoff``, 497 s): scan
shift through 17 chains and its failing case, latency 9 cycles on the routed netlist, floorplan,
pins, layers and bump points, hold checks at every scan input in both modes and its failing
case, scan links, clock report, four-state, hand-off views with the pin order equal to
doc/pin_order.csv, and the scan_en delay: 11 of 11 pass.

Layout 13, the same eleven checks after its sign-off had started (568 s): 11 of 11 pass.

CI
--

``.ci/run`` from a clean clone of commit d8449bd with an empty HOME: 15 checks in 673 s, 14
passed. The floorplan check failed layout 12's placed design: its chain trace followed BUF, HB
and INV cells but not the CKINVDCx20 that the repair after placement had put on chain 0 after 291
flops. Commit 240061d adds CKINV to the trace, and ``make rev2-check-floorplan`` on the same
placed design then gave 8 of 8 (17 chains, 27,012 flops). The front end there (lock, design,
bench, mutants, coverage of catmint_fru_rev2) passed in 543 s.

``.ci/run`` from a clean clone of commit ba9e629 with an empty HOME, alone on the machine: 15
passed, 0 failed, in 794 s.

Not met and not checked
-----------------------

- Hold buffers: layout 12 holds 10,198 (6,389 on scan links), layout 13 12,568 (7,264), against
  the release 1.1 aims of 10,000 and 6,000 (scripts/hold_buffers.py on the routed DEFs; listed in
  signoff/pending). The design has 27,012 flops against 26,127, and neither layout was tuned for
  hold.
- Hold at FF is +0.4 ps in layout 12, within the bar but below the 2.2 ps of layout 10.
- DRC ran on the default draw of 152 of 756 windows for each layout.
- SRAM timing, power and drop rest on the macros' typical-only views.
- Not every legal order of the sustained workload meets the rates (run rev2-1, rev2-legal-orders
  in signoff/pending).
