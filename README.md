# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 127 datagrams in reassembly at once, in 256 contexts and 32 KB of
SRAM, and sends every completed datagram in offset order, or a drop record, to the
flow-analysis engine. The limit is 127 because each datagram holds at least one of the 128
pages and a new one must reserve at least two. It is one hardened level, `catmint_fru`, in
ASAP7 at 900 MHz, with 13 SRAM macros, and a 1 GHz speed grade of the same design that drops
into the same place.

<img src="doc/images/catmint_fru_floorplan.png" alt="floorplan of layout 14: SRAM columns A and B, standard cells, supply straps" width="150">

The picture is the routed floorplan of layout 14 (run rev2-2), north up. Column A on the west
holds the context, hole-list and timer memories, column B the eight payload banks. The
standard-cell area is shaded and the M8 and M9 supply straps are drawn lightly. Every layout
since layout 7 of release 1.0 has the same floorplan.

## Status

**Release 1.5** is the repaired design with the address read-back, the first release that meets
the sustained rates on every order that the sustained workload's rules allow. The frozen RTL
with ECO 1's patch (OVERLAP for IPv6), the throughput repair of release 1.4 and the address
read-back, all in rev2/, is laid out as layout 14 at 900 MHz (configuration `catmint_fru_rev2`,
layout 10's settings with an ECO hold margin of 10 ps) and as layout 15 at 1 GHz
(`catmint_fru_rev2_1ghz`, layout 11's settings, the same margin and a later clock on 30
registers of the buffer manager). Both keep the outline, pins, pin order, macro places, power
grid and scan plan of layouts 10 to 13, and layout 15's [frozen] table holds its ports, pins,
pin order and outline to layout 14. The read-back is described in
[doc/specification.rst](doc/specification.rst), sections Slot parity, Jobs, records and release
and Drain and egress, and in run rev2-2; the repair it completes in run rev2-1.

Layout 14 is signed off: its whole sign-off with `--record` gave **SIGNOFF PASS** for
`catmint_fru_rev2` (28 checks, run rev2-2). Layout 15 is not: the whole sign-off of
`catmint_fru_rev2_1ghz` passed 28 checks, its [frozen] table against layout 14 among them, and
failed only the grade's power goal, 112.12 mW on the workload at TT against the aim of 109 mW
(signoff/pending). runs/signoff.csv holds the rows of both runs. These runs used the testbench before its two scenarios for
design review findings 39 and 40; the bench with them then passed 16 of 16 items for each
configuration (`signoff run CONFIG --only bench`). The project's own checks of each routed
design: scan shift through 17 chains, latency, hold checks at every scan input, scan links, clock report, four-state, hand-off views and scan_en delay passed on both, and the floorplan check failed on both on its utilization item only (listed in signoff/pending). The release bars have not been run on release 1.5: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone is the next step. The figures below come from run
rev2-2, from the RTL and settings of commit 3d0f1ed.

<img src="doc/images/catmint_fru_1ghz.png" alt="layout 15, M6 and M7" width="120">

Layout 15, M6 and M7 (run rev2-2).

| target | specification | layout 14, 900 MHz | layout 15, 1 GHz |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`--record`) | not signed off: 28 checks pass, the power goal fails (open) |
| sustained fragments | one every two cycles (at most 2,000 cycles per 1,000) | 2,000 on every workload case of the bench, including 16 datagrams of eight 64-byte fragments closing back to back; META_DEPTH = 72 is a bound for every legal order | same at 1.000 ns |
| sustained payload | one beat a cycle (at most 1,000 cycles per 1,000) | 1,000 on the same six cases | same |
| records back to back | no idle cycle between ready records | 16 one-fragment datagrams leave one every 2 cycles; 16 held records leave in 16 cycles; 71 one-beat records behind a 256-beat record leave with no idle cycle | same |
| core_clk | 900 MHz at SS (1 GHz for the grade) | setup +20.6 ps (TT +207.5, FF +282.8) | setup +41.1 ps (TT +145.3, FF +178.0) at 1.000 ns |
| hold, both modes, SS/TT/FF | met | +19.6 / +12.6 / +3.7 ps | +19.7 / +15.9 / +5.2 ps func, +25.6 / +17.2 / +5.2 ps shift |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and the routed netlist | 9 |
| disallowed instances, SLVT | 0 at every stage, at most 32% | 0; 0.9% floorplan, 7.0% placement, 7.9% tree, 9.3% route | 0; 1.2%, 7.2%, 6.9%, 8.5% |
| outline, pins, pin order | fixed at RTL freeze | 132.84 x 531.36 um, pin order equal to doc/pin_order.csv | equal to layout 14 ([frozen], 0 changes) |
| starting utilization | 53% | 61.0% of the core at the floorplan (open: the floorplan check holds 53% within 2 points) | 61.0% |
| cells, standard-cell area | about 50,000 planned, corrected to about 88,000 by the first synthesis | 111,717 after synthesis, 144,229 routed; 21,975 um2 | 112,179, 144,028; 22,061 um2 |
| power, workload at TT | - (grade: at most 109 mW) | 104.9 mW, of which 71.8 mW in the SRAMs (estimate) | 112.1 mW, above the aim of 109 (open), of which 75.5 mW in the SRAMs |
| static IR drop | at most 3% per rail, shared with the chip (grade: 1.25%) | 1.17% VDD, 1.56% VSS | 1.02%, 0.99% |
| clock tree at SS | port registers near the mean, slew within 60 ps at TT | latency 298.3 ps, skew 50.0 ps, port skew 22.0 ps; slew 44.9 ps | 322.7, 88.2, 17.3 ps; 55.5 ps |
| hold buffers | release 1.1's aims: at most 10,000, 6,000 on scan links | 11,645, 8,540 on scan links (open) | 11,352, 7,633 (open) |
| line and branch coverage, mutants | 90%; 85% overall, 70% in control logic | 99.4%, 99.3%; 28 of 30, 19 of 20 | same |
| DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass (DRC: default draw of 152 of 756 windows) | pass |
| own checks of the routed design | pass | 10 of 11: the floorplan check misses utilization (open) | 10 of 11 (same) |

Releases 1.0 to 1.3 miss the sustained rates. Their workload run measures 2,000.45 cycles per
1,000 fragments and 1,000.45 per 1,000 beats, which the testbench printed as 2,000 and 1,000
until it rounded up (run rates-1), and other legal workloads lose far more: two fragments to
every datagram run at 3,499 cycles per 1,000 fragments. Their front ends now read OPEN on the
workload run (run rates-1), and signoff/pending lists that run, its netlist runs and the two rate
goals for `catmint_fru`, `catmint_fru_eco1` and `catmint_fru_1ghz`. Release 1.4 meets them on
the bench's first three workload cases but not on every legal order: it runs workload_close16 at
2,785 and 1,393 (run rev2-2).

| release | layout | configuration | sign-off when released | record |
| --- | --- | --- | --- | --- |
| 1.0 | layout 7, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.0.rst |
| 1.1 | layout 10, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.1.rst |
| 1.2 | ECO 1 on layout 10 (OVERLAP for IPv6) | `catmint_fru_eco1` | SIGNOFF PASS, release bars | runs/release-1.2.rst, runs/eco-1.rst |
| 1.3 | layout 11, 1 GHz | `catmint_fru_1ghz` | SIGNOFF PASS, release bars | runs/release-1.3.rst, runs/grade-1.rst |
| 1.4 | layouts 12 (900 MHz) and 13 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | SIGNOFF PASS, release bars | runs/release-1.4.rst, runs/rev2-1.rst |

A clean clone of commit d4abd71 rebuilds layout 10, the ECO 1 layout and layout 11 byte for byte
with `make signoff SIGNOFF_FLAGS=--release` and the bench of their release (run release-1.3).
Commit 69828b7 is the last whose `make signoff` builds them; with the bench that rounds up their
sign-offs would read OPEN, which was not run. Commit cae649d is the last whose `make signoff`
builds layouts 12 and 13 (run release-1.4); with the bench of release 1.5 their bench fails the
three new workload cases. The ECO 1 stages (tools/eco1_*, flow/eco1_*, the eco1-* targets) and
the GRADE targets stay in the tree, outside the build and CI from commit 6ac7681 on, since the
layouts since 12 are laid out from the patched RTL and need no ECO.

### Closed and open

Release 1.5:

Closed: the address read-back as a change of rev2/rtl.patch, with the metadata queue sized by a
bound for every order of the sustained workload; three more workload cases for the worst orders
(each at exactly 2,000 and 1,000 at both clocks, and failing on release 1.4's RTL); the design
review of the change (findings 39 to 42) and its two RTL faults fixed, with a bench scenario for
each; the specification and interface for it; layouts 14 and 15 to GDS; the whole sign-off of
layout 14 with SIGNOFF PASS; the whole sign-off of layout 15 with every check but the power goal
passing; both rows recorded; the own checks of each routed design (run rev2-2).

Open:

- Layout 15 takes 112.12 mW on the workload at TT against the grade's aim of 109 mW, so it is not
  signed off (signoff/pending). Layout 13 of release 1.4 took 106.7 mW; the read-back's flops and
  the ECO's extra hold buffers account for the rise.
- The release bars have not been run on release 1.5 (`make signoff SIGNOFF_FLAGS=--release` from
  a clean clone).
- Starting utilization: the read-back added about 9,300 flops on the outline fixed at RTL
  freeze, and the design stands at 61.0% of the core at the floorplan against the plan's 53%
  (floorplan check; signoff/pending).
- Hold buffers: layout 14 holds 11,645, 8,540 on scan links, and layout 15 11,352 and 7,633,
  above release 1.1's aims of 10,000 and 6,000 (signoff/pending). The ECO's hold margin went from
  5 to 10 ps after the first sign-off of layout 14 missed FF hold by 1.66 ps on 4 scan links.
- The scenario for finding 39 (the urgent read-back flag) passes, but it also passed on the RTL
  without the fix, so no test shows that fault. No bench case makes the urgent flag act.
- A scenario tried beside it, two-fragment datagrams behind a burst of one-beat records, leaves
  1 or 2 idle egress cycles between ready records on release 1.5 (and on the RTL before the
  review's fixes): payload writes take banks 0 and 1, which every one-beat record reads, ahead
  of the drain. It is outside the sustained workload and is not in the bench.
- META_DEPTH = 72 rests on the drain sending a beat every cycle while records wait, and the
  reorder buffer's depth is not derived from a worst case. The edge-read lead of three plans is
  not shown to be enough for every order either (design review, finding 32).
- With one-fragment datagrams at the full rate and TICK near its minimum of 64, the release
  queue fills and each tick costs about 4 cycles, outside the sustained workload (design review,
  finding 37); with 39 entries this was not simulated again.
- DRC covers the default draw of 152 of the 756 windows of each layout.
- Mutant survivors 16, 17 and 90: 16 is settled by `make mutant-lemma`, 17 and 90 are undecided
  by the equivalence proof (signoff/pending).
- SRAM timing, power and drop rest on the macros' typical-only views.
- The equivalence check of the routed netlists rests on 20,000 random cycles for 26 of 111,926 compare
  points, the release pipeline's page counts.

Release 1.4 stays as released (run release-1.4), with its orders of the sustained workload that
miss the rates (above) and its hold-buffer counts (10,198 and 6,389 on scan links for layout 12,
12,568 and 7,264 for layout 13). Releases 1.0 to 1.3 stay as released, with these items open
beside the missed rates: the scan-link hold buffers of layout 10 (6,328) and layout 11 (6,106)
against the 6,000 aim; mutant survivors 17 and 90 undecided by the equivalence proof (`make
mutant-proofs`, signoff/pending); no answer from the equivalence job of the ECO netlist against
the frozen RTL (run release-1.3); DRC draws covering 411 (layout 7), 357 (ECO layout) and 364
(layout 11) of the 756 windows; ring_clk's tree 5 levels deep in layout 11.

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It makes the repaired design's copy under build/rev2 (`make rev2-copy`: the frozen RTL, bench,
model and cases with the patches of eco/ and rev2/ applied), then runs the sign-off front end of
`catmint_fru_rev2` (lock, design, bench, mutants and coverage), the patched model's unit tests,
the four-state reset check and the latency test in one lane, and synthesis with the cell report
and placement of layout 14 in another. Once placement has passed, the early sign-off of the
placed design runs in a lane of its own, beside the floorplan check and the equivalence proof of
the placed netlist. The 1 GHz grade's synthesis, placement, early sign-off and floorplan check
take lanes of their own beside them. It ends with a count of the checks that passed and failed.
From a clean clone of commit e088fa3 with an empty HOME, `.ci/run` passed 13 of its 15 checks
and left 2 open (the floorplan check of each layout, on utilization, listed in signoff/pending) in
1,560 s on 15 cores, above the 20-minute aim, while the last sign-off of run rev2-2 was ending on
the same machine (run rev2-2). The early sign-offs of the two placed designs took 1,203 s and
1,205 s of it.

`make signoff` rebuilds layouts 14 and 15 from the committed files, runs the whole sign-off of
each in turn and the project's own checks of each routed design beside the next sign-off
(outside CI; release 1.4's layouts took 4,878 s on 15 cores with the release bars in run
release-1.4, and the sign-offs of layouts 14 and 15 took 2,455 s and 5,471 s in run rev2-2). `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_SIDE_BY_SIDE=1` runs the two sign-offs at once on a machine with about 100 GB.

Every layout and check target runs on the repaired design as `make rev2-TARGET` (layout 14) and
`make rev2-1ghz-TARGET` (layout 15): `rev2-synth`, `rev2-place`, `rev2-check-floorplan`,
`rev2-early`, `rev2-equiv-placed`, the layout stages `rev2-cts`, `rev2-groute`, `rev2-route`,
`rev2-eco` and `rev2-final`, `rev2-scan-shift`, `rev2-latency-routed`, `rev2-check-routed`,
`rev2-clock-report`, `rev2-scan-links`, `rev2-hold-coverage`, `rev2-scan-en-delay`,
`rev2-handoff` and so on, and the same with `rev2-1ghz-`; `make rev2-model-test`,
`make rev2-cases` (regenerates rev2/cases from the patched generator) and `make path-classes`
(worst paths by class, with the variables of a layout). The targets without a prefix (`make
synth`, `make place`, `make final`, `make bench`, `make cases` and the rest) still build and
check the frozen RTL and layout 10, `make eco-copy`, `eco-bench` and the eco1-* stages the ECO 1
layout, and `make grade-TARGET` layout 11.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline, memories, floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, feed and time the block, with the hand-off views.
- [doc/pin_order.csv](doc/pin_order.csv): the pin order, generated by `make pin-order`.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [runs/README.rst](runs/README.rst): the runs table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what sign-off still finds open, with its figure.
