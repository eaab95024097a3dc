# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 127 datagrams in reassembly at once, in 256 contexts and 32 KB of
SRAM, and sends every completed datagram in offset order, or a drop record, to the
flow-analysis engine. The limit is 127 because each datagram holds at least one of the 128
pages and a new one must reserve at least two. It is one hardened level, `catmint_fru`, in
ASAP7 at 900 MHz, with 13 SRAM macros, and a 1 GHz speed grade of the same design that drops
into the same place.

<img src="doc/images/catmint_fru_floorplan.png" alt="floorplan of layout 20: SRAM columns A and B, standard cells, supply straps" width="150">

The picture is the routed floorplan of layout 20 (run rev2-5), north up. Column A on the west
holds the context, hole-list and timer memories, column B the eight payload banks. The
standard-cell area is shaded and the M8 and M9 supply straps are drawn lightly. Every layout
since layout 7 of release 1.0 has the same floorplan.

## Status

**Release 1.8** is the repaired design whose drain holds 32 rows in its reorder buffer, eight to
each bank pair's lane instead of four, so that its bank reads run further ahead of the egress.
Release 1.7 dropped datagrams within the sustained workload's rules when every datagram needs the
egress in every cycle and long runs of fragments keep the banks of their edge words taken. Release
1.8 drops none on the bench's orders of that kind, but longer orders and keys that favour one bank
pair still drop, so the fault stays open (below). The frozen RTL with ECO 1's patch (OVERLAP for
IPv6), the throughput repair of release 1.4, the address read-back of release 1.5, the second
write stage and clock gates of release 1.6, the take's wait of release 1.7 and this change, all in
rev2/, is laid out as layout 20 at 900 MHz (configuration `catmint_fru_rev2`, layout 10's settings
with an ECO hold margin of 15 ps) and as layout 21 at 1 GHz (`catmint_fru_rev2_1ghz`, layout 11's
settings, the same margin and a later clock on 30 registers of the buffer manager). Both keep the
outline, pins, pin order, macro places, power grid and scan plan of layouts 10 to 19, and layout
21's [frozen] table holds its ports, pins, pin order and outline to layout 20. The change and its
limits are described in [doc/specification.rst](doc/specification.rst), section Drain and egress,
and in run rev2-5.

Both layouts are signed off: the whole sign-off of `catmint_fru_rev2` with `--record` gave
**SIGNOFF PASS** (28 checks), and the whole sign-off of `catmint_fru_rev2_1ghz` with `--record`
gave **SIGNOFF PASS** (29 checks, its [frozen] table against layout 20 among them), in run rev2-5.
runs/signoff.csv holds the rows of both. The project's own checks of each routed design: scan
shift through 17 chains, latency, hold checks at every scan input, scan links, clock report,
four-state, hand-off views and scan_en delay passed on both, and the floorplan check failed on
both on its utilization item only (listed in signoff/pending). The release bars have not been run
on release 1.8. The figures below come from run rev2-5, from the RTL and settings of commit
00285b3.

<img src="doc/images/catmint_fru_1ghz.png" alt="layout 21, M6 and M7" width="120">

Layout 21, M6 and M7 (run rev2-5).

| target | specification | layout 20, 900 MHz | layout 21, 1 GHz |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`--record`) | SIGNOFF PASS, 29 checks (`--record`) |
| sustained fragments | one every two cycles (at most 2,000 cycles per 1,000) | 2,000 on all 74 workload measurements of the bench, among them 64 random orders of the mix, of one 56-byte and seven 64-byte fragments and of the same with the 56-byte one first, and 4 orders of one 56-byte and four 64-byte fragments with even places first, each from a core reset | same at 1.000 ns |
| sustained payload | one beat a cycle (at most 1,000 cycles per 1,000) | 1,000 on the same 74 | same |
| every datagram delivered | no drop record in the workload | none in the bench's cases; orders longer than the bench's, or with keys that favour one bank pair, still drop (open) | same |
| records back to back | no idle cycle between ready records, except while payload writes and edge reads take the banks of a record's first row | 16 one-fragment datagrams leave one every 2 cycles; 16 held records leave in 16 cycles; 71 one-beat records behind a 256-beat record leave with no idle cycle | same |
| core_clk | 900 MHz at SS (1 GHz for the grade) | setup +45.8 ps (TT +247.5, FF +315.0) | setup +18.0 ps (TT +174.4, FF +231.7) at 1.000 ns |
| hold, both modes, SS/TT/FF | met | +29.2 / +22.1 / +11.7 ps | +28.7 / +19.3 / +9.1 ps |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and the routed netlist | 9 |
| disallowed instances, SLVT | 0 at every stage, at most 32% | 0; 1.4% floorplan, 6.0% placement, 7.5% tree, 7.1% route | 0; 1.3%, 7.9%, 8.5%, 9.4% |
| outline, pins, pin order | fixed at RTL freeze | 132.84 x 531.36 um, pin order equal to doc/pin_order.csv | equal to layout 20 ([frozen]) |
| starting utilization | 53% | 64.0% of the core at the floorplan (open: the floorplan check holds 53% within 2 points) | 63.8% |
| cells, standard-cell area | about 50,000 planned, corrected to about 88,000 by the first synthesis | 119,207 after synthesis, 161,124 routed; 24,770 um2 | 116,147, 159,924; 24,792 um2 |
| power, workload at TT | - (grade: at most 109 mW) | 100.75 mW, of which 71.7 mW in the SRAMs (estimate) | 108.16 mW, under the aim of 109, of which 75.3 mW in the SRAMs |
| static IR drop | at most 3% per rail, shared with the chip (grade: 1.25%) | 1.25% VDD, 1.34% VSS | 1.18%, 1.24% (under 1.25%) |
| clock tree at SS | port registers near the mean, slew within 60 ps at TT | latency 338.0 ps, skew 38.3 ps, port skew 12.4 ps; slew 45.0 ps | 355.4, 79.1, 19.0 ps; 49.0 ps |
| hold buffers | release 1.1's aims: at most 10,000, 6,000 on scan links | 19,471, 15,245 on scan links (open) | 20,423, 16,075 (open) |
| line and branch coverage, mutants | 90%; 85% overall, 70% in control logic | 99.4%, 99.3%; 28 of 30, 19 of 20 | 99.4%, 99.3%; 28 of 30, 19 of 20 |
| DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass (DRC: default draw of 152 of 756 windows) | pass |
| own checks of the routed design | pass | 10 of 11: the floorplan check misses utilization (open) | 10 of 11 (same) |

Releases 1.0 to 1.3 miss the sustained rates. Their workload run measures 2,000.45 cycles per
1,000 fragments and 1,000.45 per 1,000 beats, which the testbench printed as 2,000 and 1,000
until it rounded up (run rates-1), and other legal workloads lose far more: two fragments to
every datagram run at 3,499 cycles per 1,000 fragments. Their front ends now read OPEN on the
workload run (run rates-1), and signoff/pending lists that run, its netlist runs and the two rate
goals for `catmint_fru`, `catmint_fru_eco1` and `catmint_fru_1ghz`. Release 1.4 meets them on
the bench's first three workload cases but not on every legal order: it runs workload_close16 at
2,785 and 1,393 (run rev2-2). Release 1.5 loses a payload slot on 2 of the 16 orders of
workload_mix_orders and on 8 of the 16 of workload_56_64 (1,001 cycles per 1,000 beats, run
rev2-3). Release 1.6 loses one on 20 of the 32 orders of workload_mix_starts and
workload_56_first (run rev2-4). Release 1.7 drops datagrams on all 4 orders of
workload_even_first (run rev2-5).

| release | layout | configuration | sign-off when released | record |
| --- | --- | --- | --- | --- |
| 1.0 | layout 7, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.0.rst |
| 1.1 | layout 10, 900 MHz | `catmint_fru` | SIGNOFF PASS, release bars | runs/release-1.1.rst |
| 1.2 | ECO 1 on layout 10 (OVERLAP for IPv6) | `catmint_fru_eco1` | SIGNOFF PASS, release bars | runs/release-1.2.rst, runs/eco-1.rst |
| 1.3 | layout 11, 1 GHz | `catmint_fru_1ghz` | SIGNOFF PASS, release bars | runs/release-1.3.rst, runs/grade-1.rst |
| 1.4 | layouts 12 (900 MHz) and 13 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | SIGNOFF PASS, release bars | runs/release-1.4.rst, runs/rev2-1.rst |
| 1.5 | layouts 14 (900 MHz) and 15 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | layout 14 SIGNOFF PASS; layout 15 failed the grade's power goal (112.12 mW against 109); no release bars | runs/rev2-2.rst |
| 1.6 | layouts 16 (900 MHz) and 17 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | SIGNOFF PASS for both; no release bars | runs/rev2-3.rst |
| 1.7 | layouts 18 (900 MHz) and 19 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | SIGNOFF PASS for both; no release bars | runs/rev2-4.rst |
| 1.8 | layouts 20 (900 MHz) and 21 (1 GHz) | `catmint_fru_rev2`, `catmint_fru_rev2_1ghz` | SIGNOFF PASS for both; no release bars; datagram drops still open | runs/rev2-5.rst |

A clean clone of commit d4abd71 rebuilds layout 10, the ECO 1 layout and layout 11 byte for byte
with `make signoff SIGNOFF_FLAGS=--release` and the bench of their release (run release-1.3).
Commit 69828b7 is the last whose `make signoff` builds them; with the bench that rounds up their
sign-offs would read OPEN, which was not run. Commit cae649d is the last whose `make signoff`
builds layouts 12 and 13 (run release-1.4), commit 4dc2259 the last that builds layouts 14
and 15 (run rev2-2), commit 2f91922 the last that builds layouts 16 and 17 (run rev2-3), and
commit 0f6dc3b the last that builds layouts 18 and 19 (run rev2-4); with the bench of release
1.8 the bench of each fails the workload cases that its release misses. The ECO 1 stages (tools/eco1_*, flow/eco1_*, the eco1-* targets) and
the GRADE targets stay in the tree, outside the build and CI from commit 6ac7681 on, since the
layouts since 12 are laid out from the patched RTL and need no ECO.

### Closed and open

Release 1.8:

Closed: the datagram drops of release 1.7 on the orders of its kind that the bench holds. The
cause is traced: drain reads have last claim on a bank, a run of fragments that read both edge
words ahead on one pair of odd banks takes those banks for longer than the drain's 16 rows ran
ahead of the egress, each lost egress cycle leaves a beat waiting for good at full egress load,
and the waiting records fill the pages. The drain's lanes now hold 8 rows each, a reorder
buffer of 32 rows (rev2/rtl.patch); a bench case of 4 orders of 6,400 fragments,
workload_even_first, that release 1.7 fails at both clocks and release 1.8 passes; the
specification (Drain and egress, Jobs, records and release), interface (Metadata and handshake)
and design review (finding 50) state the cause, the depth's basis and what stays open; layouts
20 and 21 to GDS; the whole sign-off of each with its row recorded; the own checks of each routed
design (run rev2-5).

Open:

- Datagram drops within the workload's rules. With every datagram needing the egress in every
  cycle, release 1.8 still loses egress cycles wherever a bank stays taken for longer than the
  drain runs ahead (24 to 32 rows), and the workload's rules do not bound that run: a probe
  dropped datagrams on all 4 orders of 64,000 fragments of the workload_even_first kind after
  about 40,000 fragments, and within about 5,000 with keys that favour even rotations (run rev2-5;
  specification, Drain and egress; design review, finding 50). With every context on an even
  rotation such orders need a lead of 64 rows or more. In trials on copies, lanes of 32 rows (128
  in all) held every such order that the probe ran, and lanes of 16 held the random-key ones;
  lanes of 16 routed at 70.0% utilization with 32,156 hold buffers and missed setup by 5.2 ps at
  sign-off on the drain's output clock gate. Only the 4 orders of 6,400 fragments are in the
  bench.
- PLAN_LEAD = 8 is supported by the 64 orders of the bench, 384 more random orders, the 4 orders
  with keys chosen for an even bank rotation and a probe's 380 adversarial streams (run rev2-4),
  not proved for every legal order. The 384 orders and the probe's streams are not in the bench.
- Outside the workload's rules, a one-beat fragment at the start of a stream, or after a gap in
  the descriptors, ends the take's wait at once, and the stream then runs with a short lead and
  loses payload slots (up to 1,032 cycles per 1,000 beats after 8-cycle gaps, as in release 1.6;
  run rev2-4).
- The release bars have not been run on releases 1.5 to 1.8 (`make signoff
  SIGNOFF_FLAGS=--release` from a clean clone).
- Starting utilization: the design stands at 64.0% (layout 20) and 63.8% (layout 21) of the core at the floorplan against the
  plan's 53% on the outline fixed at RTL freeze (floorplan check; signoff/pending). The deeper
  lanes add 4,874 flops.
- Hold buffers: layout 20 holds 19,471, 15,245 on scan links, and layout 21 20,423 and 16,075,
  above release 1.1's aims of 10,000 and 6,000 (signoff/pending). The ECO's hold margin is 15 ps,
  since sign-off read layout 18's FF hold 11 ps below the ECO's own extraction, and the clock
  gates add scan links between gated flops (design review, finding 47).
- META_DEPTH = 72 rests on the drain sending a beat every cycle while records wait, which the
  design does not guarantee (the drops above; specification, Jobs, records and release).
- The scenario for finding 39 (the urgent read-back flag) passes, but it also passed on the RTL
  without the fix, so no test shows that fault. No bench case makes the urgent flag act.
- With one-fragment datagrams at the full rate and TICK near its minimum of 64, the release
  queue fills and each tick costs about 4 cycles, outside the sustained workload (design review,
  finding 37); with 39 entries this was not simulated again.
- DRC covers the default draw of 152 of the 756 windows of each layout.
- Mutant survivors of release 1.8, as of release 1.7: 10 holds a counter's clock gate open, which changes only the
  cycles in which the counter is clocked; 16 holds the context unit's init-done flag high in the
  ingress's run enable, where the timer's longer clear decides; 91 is in the expiry logic. None
  is proved equal, and the proof of 10 (`make mutant-proofs-repaired`) reported a difference at
  a black box's reset input in the first frame that was not settled (signoff/pending, runs
  rev2-3 to rev2-5).
- SRAM timing, power and drop rest on the macros' typical-only views.
- The equivalence check of the routed netlists rests on 20,000 random cycles for some
  compare points, the release pipeline's page counts (26 of 127,620 in layout 20).

Release 1.7 stays as released (run rev2-4): both layouts signed off, with its datagram drops on
the orders of workload_even_first (above). Release 1.6 stays as released (run rev2-3): both
layouts signed off, with its lost payload slots on some random orders (above). Release 1.5 stays as released (run rev2-2): layout 14 signed off, layout 15 not (power), with its
lost payload slots on some random orders (above). Release 1.4 stays as released (run
release-1.4), with its orders of the sustained workload that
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
and placement of layout 20 in another. Once placement has passed, the early sign-off of the
placed design runs in a lane of its own, beside the floorplan check and the equivalence proof of
the placed netlist. The 1 GHz grade's synthesis, placement, early sign-off and floorplan check
take lanes of their own beside them. It ends with a count of the checks that passed and failed.
From a clean clone of commit a20d744 with an empty HOME, `.ci/run` passed 13 of its 15 checks
and left 2 open (the floorplan check of each layout, on utilization, listed in signoff/pending) in
1,385 s on 15 cores (run rev2-5), over the 20-minute aim: the front end took 1,093 s of it, 300 s
more than in run rev2-4, since the mutants rerun the bench, whose last run now holds the 4 long
orders of workload_even_first. The early sign-offs of the two placed designs took 1,137 s and
1,132 s beside it.

`make signoff` rebuilds layouts 20 and 21 from the committed files, runs the whole sign-off of
each in turn and the project's own checks of each routed design beside the next sign-off
(outside CI; release 1.4's layouts took 4,878 s on 15 cores with the release bars in run
release-1.4, and the sign-offs of layouts 20 and 21 took 3,474 s and 4,199 s at `-j 12` in run
rev2-5). `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_SIDE_BY_SIDE=1` runs the two sign-offs at once on a machine with about 100 GB.

Every layout and check target runs on the repaired design as `make rev2-TARGET` (layout 20) and
`make rev2-1ghz-TARGET` (layout 21): `rev2-synth`, `rev2-place`, `rev2-check-floorplan`,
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
