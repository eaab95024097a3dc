# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 127 datagrams in reassembly at once, in 256 contexts and 32 KB of
SRAM, and sends every completed datagram in offset order, or a drop record, to the
flow-analysis engine. The limit is 127 because each datagram holds at least one of the 128
pages and a new one must reserve at least two. It is one hardened level, `catmint_fru`, in
ASAP7 at 900 MHz, with 13 SRAM macros, and a 1 GHz speed grade of the same design that drops
into the same place.

<img src="doc/images/catmint_fru_floorplan.png" alt="floorplan of layout 12: SRAM columns A and B, standard cells, supply straps" width="150">

The picture is the routed floorplan of layout 12 (run release-1.4), north up. Column A on the
west holds the context, hole-list and timer memories, column B the eight payload banks. The
standard-cell area is shaded and the M8 and M9 supply straps are drawn lightly. Every layout
since layout 7 of release 1.0 has the same floorplan.

## Status

**Release 1.4** is the repaired design, the first release that meets the sustained rates. The
frozen RTL with ECO 1's patch (OVERLAP for IPv6) and the throughput repair in rev2/ is laid out
again as layout 12 at 900 MHz (configuration `catmint_fru_rev2`, layout 10's settings) and as
layout 13 at 1 GHz (`catmint_fru_rev2_1ghz`, layout 11's settings and a later clock on 30
registers of the buffer manager). Both keep the outline, pins, pin order, macro places, power
grid and scan plan of layouts 10 and 11, and layout 13's [frozen] table holds its ports, pins,
pin order and outline to layout 12. The repair is described in
[doc/specification.rst](doc/specification.rst), sections Payload writes, Jobs, records and release
and Drain and egress, and in run rev2-1.

Both layouts are signed off. `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
240061d, with an empty HOME, rebuilt layouts 12 and 13 (databases sha256 fe83d5c6... and
c6323f9f..., byte for byte as in their first sign-offs) and gave **SIGNOFF PASS** with the
release bars for `catmint_fru_rev2` (layout 12, 29 checks) and `catmint_fru_rev2_1ghz` (layout
13, 30 checks, with its [frozen] table against layout 12 and the grade's power and drop goals),
whose record checks held every figure to the rows that the first sign-offs wrote to
runs/signoff.csv. The eleven own checks of each routed design passed beside it (run
release-1.4). The figures below come from that run and from run rev2-1.

<img src="doc/images/catmint_fru_1ghz.png" alt="layout 13, M6 and M7" width="120">

Layout 13, M6 and M7 (run release-1.4).

| target | specification | layout 12, 900 MHz | layout 13, 1 GHz |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | SIGNOFF PASS with the release bars, 30 checks |
| sustained fragments | one every two cycles (at most 2,000 cycles per 1,000) | 2,000 exactly on the workload, on two fragments to every datagram and on every fragment 64 bytes (not on every legal order, see below) | same at 1.000 ns |
| sustained payload | one beat a cycle (at most 1,000 cycles per 1,000) | 1,000 exactly on the same three workloads | same |
| records back to back | no idle cycle between ready records | 16 one-fragment datagrams leave one every 2 cycles; 16 held records leave in 16 cycles | same |
| core_clk | 900 MHz at SS (1 GHz for the grade) | setup +46.9 ps (TT +230.2, FF +316.7) | setup +13.3 ps at 1.000 ns (TT +136.0, FF +205.6) |
| hold, both modes, SS/TT/FF | met | +10.9 / +7.6 / +0.4 ps | +10.7 / +9.9 / +2.3 ps |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and the routed netlist | 9 |
| disallowed instances, SLVT | 0 at every stage, at most 32% | 0; 3.2% floorplan, 6.9% placement, 6.4% tree, 4.6% route | 0; 3.8%, 8.9%, 10.7%, 12.0% |
| outline, pins, pin order | fixed at RTL freeze | 132.84 x 531.36 um, pin order equal to doc/pin_order.csv | equal to layout 12 ([frozen], 0 changes) |
| starting utilization | 53% | 54.5% of the core at the floorplan (the floorplan check holds 53% within 2 points); 57.6% routed | 58.1% routed |
| cells, standard-cell area | about 50,000 planned, corrected to about 88,000 by the first synthesis | 91,910 after synthesis, 119,739 routed; 17,432 um2 | 92,119, 123,721; 17,732 um2 |
| power, workload at TT | - (grade: at most 109 mW) | 99.6 mW, of which 72.0 mW in the SRAMs (estimate) | 106.7 mW |
| static IR drop | at most 3% per rail, shared with the chip (grade: 1.25%) | 1.19% VDD, 1.07% VSS | 1.08%, 1.03% |
| clock tree at SS | port registers near the mean, slew within 60 ps at TT | latency 292.6 ps, skew 64.9 ps, port skew 31.8 ps; slew 45.4 ps | 330.0, 96.2, 29.9 ps; 53.5 ps |
| hold buffers | release 1.1's aims: at most 10,000, 6,000 on scan links | 10,198, 6,389 on scan links (open) | 12,568, 7,264 (open) |
| line and branch coverage, mutants | 90%; 85% overall, 70% in control logic | 99.4%, 99.3%; 28 of 30, 19 of 20 | same |
| DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass (DRC: default draw of 152 of 756 windows) | pass |
| own checks of the routed design | pass | 11 of 11: scan shift through 17 chains, latency, floorplan, pins and bump points, hold checks at every scan input, scan links, clock report, four-state, hand-off views, scan_en delay | 11 of 11 |

Releases 1.0 to 1.3 miss the sustained rates. Their workload run measures 2,000.45 cycles per
1,000 fragments and 1,000.45 per 1,000 beats, which the testbench printed as 2,000 and 1,000
until it rounded up (run rates-1), and other legal workloads lose far more: two fragments to
every datagram run at 3,499 cycles per 1,000 fragments. Their front ends now read OPEN on the
workload run (run rates-1), and signoff/pending lists that run, its netlist runs and the two rate
goals for `catmint_fru`, `catmint_fru_eco1` and `catmint_fru_1ghz`.

| release | layout | configuration | sign-off when released | record |
| --- | --- | --- | --- | --- |
| 1.0 | layout 7, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.0.rst |
| 1.1 | layout 10, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.1.rst |
| 1.2 | ECO 1 on layout 10 (OVERLAP for IPv6) | `catmint_fru_eco1` | SIGNOFF PASS, release bars | runs/release-1.2.rst, runs/eco-1.rst |
| 1.3 | layout 11, 1 GHz | `catmint_fru_1ghz` | SIGNOFF PASS, release bars | runs/release-1.3.rst, runs/grade-1.rst |

A clean clone of commit d4abd71 rebuilds layout 10, the ECO 1 layout and layout 11 byte for byte
with `make signoff SIGNOFF_FLAGS=--release` and the bench of their release (run release-1.3).
Commit 69828b7 is the last whose `make signoff` builds them; with the bench that rounds up their
sign-offs would read OPEN, which was not run. The ECO 1 stages (tools/eco1_*, flow/eco1_*, the
eco1-* targets) and the GRADE targets stay in the tree, outside the build and CI from commit
6ac7681 on, since layouts 12 and 13 are laid out from the patched RTL and need no ECO.

### Closed and open

Release 1.4:

Closed: the throughput repair as patches on the ECO 1 copy (RTL, bench, case generator and three
new cases), its bench at both clocks (every run passes; the workload, two fragments to every
datagram and every fragment 64 bytes each at exactly 2,000 and 1,000; 16 one-fragment
datagrams one record every 2 cycles), the design review of the change (findings 31 to 38),
the specification and interface for the repaired design, layouts 12 and 13 to GDS, the sign-off
of each with the release bars (SIGNOFF PASS), runs/signoff.csv recorded, and the eleven own
checks of each routed design (run release-1.4). The documents' corrections of capacity (127 datagrams at once), the
ring node after its reset, transfers at a core reset, ring crossing times, tick length,
in_pay_ready's timing, the hole-list overflow rule and a write's response.

Open:

- Not every legal order of the sustained workload meets the rates. The metadata queue of 15 is
  measured on the bench's workloads, not derived: a further 64-byte seed gives 2,000.907 cycles
  per 1,000 fragments, and 16 datagrams of eight 64-byte fragments that close back to back leave
  a backlog at full egress load that costs 2,355 and 1,177. A bound for every order would need
  about 56 entries of 351 bits (rev2-legal-orders in signoff/pending). The edge-read lead of
  three plans is not shown to be enough for every order either (design review, finding 32).
- With one-fragment datagrams at the full rate and TICK near its minimum of 64, the release
  queue fills and each tick costs about 4 cycles (2,131 cycles per 1,000 fragments at TICK = 64),
  outside the sustained workload (design review, finding 37).
- Hold buffers: layout 12 holds 10,198, 6,389 on scan links, and layout 13 12,568 and 7,264,
  above release 1.1's aims of 10,000 and 6,000 (signoff/pending).
- DRC covers the default draw of 152 of the 756 windows of each layout.
- SRAM timing, power and drop rest on the macros' typical-only views.
- The equivalence check of the routed netlists rests on 20,000 random cycles for 26 of 84,032
  compare points, the release pipeline's page counts.

Releases 1.0 to 1.3 stay as released, with these items open beside the missed rates: the
scan-link hold buffers of layout 10 (6,328) and layout 11 (6,106) against the 6,000 aim; mutant
survivors 17 and 90 undecided by the equivalence proof (`make mutant-proofs`, signoff/pending);
no answer from the equivalence job of the ECO netlist against the frozen RTL (run
release-1.3); DRC draws covering 411 (layout 7), 357 (ECO layout) and 364 (layout 11) of the 756
windows; ring_clk's tree 5 levels deep in layout 11.

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It makes the repaired design's copy under build/rev2 (`make rev2-copy`: the frozen RTL, bench,
model and cases with the patches of eco/ and rev2/ applied), then runs the sign-off front end of
`catmint_fru_rev2` (lock, design, bench, mutants and coverage), the patched model's unit tests,
the four-state reset check and the latency test in one lane, and synthesis with the cell report
and placement of layout 12 in another. Once placement has passed, the early sign-off of the
placed design runs in a lane of its own, beside the floorplan check and the equivalence proof of
the placed netlist. The 1 GHz grade's synthesis, placement, early sign-off and floorplan check
take lanes of their own beside them. It ends with a count of the checks that passed and failed.
From a clean clone of commit ba9e629 with an empty HOME, `.ci/run` passed its 15 checks in
794 s on 15 cores, alone on the machine (run release-1.4).

`make signoff` rebuilds layouts 12 and 13 from the committed files, runs the whole sign-off of
each in turn and the project's own checks of each routed design beside the next sign-off
(outside CI; 4,878 s on 15 cores with the release bars in run release-1.4). `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_SIDE_BY_SIDE=1` runs the two sign-offs at once on a machine with about 100 GB.

Every layout and check target runs on the repaired design as `make rev2-TARGET` (layout 12) and
`make rev2-1ghz-TARGET` (layout 13): `rev2-synth`, `rev2-place`, `rev2-check-floorplan`,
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
