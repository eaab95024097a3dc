# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 127 datagrams in reassembly at once, in 256 contexts and 32 KB of
SRAM, and sends every completed datagram in offset order, or a drop record, to the
flow-analysis engine. The limit is 127 because each datagram holds at least one of the 128
pages and a new one must reserve at least two. It is one hardened level, `catmint_fru`, in
ASAP7 at 900 MHz, with 13 SRAM macros, and a 1 GHz speed grade of the same design that drops
into the same place.

<img src="doc/images/catmint_fru_floorplan.png" alt="floorplan of layout 10: SRAM columns A and B, standard cells, supply straps" width="150">

The picture is the routed floorplan of layout 10 (runs hold-1 and release-1.1), north up.
Column A on the west holds the context, hole-list and timer memories, column B the eight
payload banks. The standard-cell area is shaded and the M8 and M9 supply straps are drawn
lightly. Layout 7 of release 1.0 has the same floorplan.

## Status

**Release 1.3**, the 1 GHz speed grade, is signed off. Layout 11 is release 1.2's design laid
out again for core_clk at 1.000 ns at SS, with layout 10's outline, pins, pin order, macro
places, power grid and scan plan. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit dc9e1be, with an empty HOME, rebuilt layout 10, the ECO layout and layout 11 to GDS byte
for byte (the GDS files but for their time stamps), gave **SIGNOFF PASS** with the release bars
for all three configurations, `catmint_fru_1ghz` (30 checks), `catmint_fru_eco1` (30) and
`catmint_fru` (29), and ran our own checks of the three routed designs: 42 passed and one is open
and listed below (run release-1.3, 12,437 s). The record checks held every figure to
runs/signoff.csv, so nothing was recorded again. The grade's figures below come from that run,
which repeated those of run grade-1 (layout of commit 5fac93f; commit d7c32a7 added the record);
the release commit dc9e1be changes no input of any layout since then.

The grade has its own configuration, `catmint_fru_1ghz` (signoff/catmint_fru_1ghz.toml with the
locked signoff/catmint_fru_1ghz.limits.toml), constraint pair constraints/catmint_fru_1ghz.*.sdc,
design description grade/design.json (the locked bench with its ring clock at 8.038 ns, so that
its edges walk across the 1 ns core period), flow settings flow/config_1ghz.mk and build folder
build/grade. Every layout and check target runs on it as `make grade-TARGET`. The RTL, patches,
model and bench are those of release 1.2; only synthesis, placement, the tree and sizing differ.
Two choices depart from layout 10's settings, both in run grade-1: the tree is held to the LVT
buffers that layout 10's tree took (left to choose, the tree builder took RVT for the grade, and
the hold buffers went over 10,000), and placement keeps off the rail ends that no strap via feeds
(the second layout dropped 1.39% on two of them).

<img src="doc/images/catmint_fru_1ghz.png" alt="layout 11, M6 and M7" width="120">

Layout 11, M6 and M7 (run grade-1).

| 1 GHz target | aim | layout 11 (runs release-1.3 and grade-1) | layout 10 at 900 MHz (release 1.1) |ECO layout at 900 MHz (release 1.2) |
| --- | --- | --- | --- | --- |
| sign-off of `catmint_fru_1ghz` | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 30 checks (release-1.3) | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars |
| setup at SS, func | met at 1.000 ns | +36.4 ps (TT +173.4, FF +228.2) | +57.1 ps at 1.111 ns | +35.7 ps at 1.111 ns |
| hold SS / TT / FF, both modes | met | +19.7 / +10.6 / +3.2 ps | +8.1 / +8.8 / +2.2 ps | +8.4 / +8.8 / +2.2 ps |
| [frozen] ports, pins, pin order, outline | equal to layout 10 | 0 changes each | - | equal to layout 10 |
| disallowed instances, SLVT | 0 at every stage, at most 32% | 0; 3.2% synthesis, 7.2% placement, 5.9% tree, 7.6% global route and route | 0, 7.6% | 0, 7.8% |
| power, workload at TT | at most 109 mW | 103.9 mW | 98.5 mW | 98.5 mW |
| static IR drop under the bump feed | within 1.25% on each rail | 0.98% VDD, 0.97% VSS | 1.03% / 1.06% | 1.03% / 1.07% |
| hold buffers | at most 10,000, at most 6,328 on scan links | 9,011, 6,106 on scan links (grade-1) | 9,739, 6,328 | 9,742, 6,331 (release-1.3) |
| clock tree at SS | slew within 60 ps at TT | latency 300.3 ps, skew 48.4 ps, port skew 28.9 ps; slew 46.0 ps at TT | 295.9, 52.6, 20.3 ps | 296.0, 52.6, 20.1 ps; slew 52.1 ps |
| latency, routed netlist | at most 10 cycles | 9 cycles | 9 cycles | 9 cycles |
| routed cells, standard-cell area | - | 112,527, 16,556 um2 | 115,082, 16,682 um2 | 116,045, 16,773 um2 |
| bench, mutants, coverage (patched copy) | pass, 85% and 70%, 90% | 16 of 16 runs at core 1 ns and ring 8.038 ns in release-1.3; the workload run now fails at 2,001 and 1,001 cycles (rates-1, open); 28 of 30, 19 of 20; 99.4% lines, 99.3% branches | same at 1.111 ns | same at 1.111 ns |
| DRC, LVS, equivalence | pass | pass (DRC: 364 of 756 windows in five draws, release-1.3) | pass | pass |
| own checks of the routed design | pass | the 11 of the grade's lane of `make signoff` pass (release-1.3, listed under Closed and open) | pass | pass |

**Release 1.2** is signed off. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 8e840bf, with an empty HOME, rebuilt layout 10 and the ECO 1 layout to GDS, gave
**SIGNOFF PASS** with the release bars for both configurations, `catmint_fru` and
`catmint_fru_eco1`, and ran our own checks of both routed designs, which passed but for one item
listed below (run release-1.2). The figures of this section come from that run, whose record
checks held them to runs/signoff.csv, and from the runs named; run records are in runs/.

Release 1.2 adds the OVERLAP option for IPv6: with a port's bit set in register 0x006, an IPv6
datagram is abandoned at its first overlapping fragment, with drop reason 5 and counter 0x01E
(Catmint-FRU interface, section Overlapping IPv6 fragments). It is ECO 1, an all-layer ECO on
layout 10's routed database. The RTL, model and bench changes are patches in eco/ that make
applies to a copy under build/eco1, and the ECO has its own sign-off configuration,
signoff/catmint_fru_eco1.toml, with a [frozen] table against layout 10. The ECO layout repeats
byte for byte (database, DEF and netlist; the GDS but for its time stamps). The hand-off views of
each layout are built by `make handoff` (the ECO layout's with the variables of the `ECO_LAYOUT`
line of the Makefile) and described in [doc/integration.rst](doc/integration.rst).

Release 1.1 is layout 10, which the flow still repeats byte for byte (database sha256
65726e7b...). The RTL is frozen at commit 6e76165, and the outline with it (132.84 x 531.36 um,
0.0706 mm2).

<img src="doc/images/catmint_fru_eco1.png" alt="ECO 1 layout: M6 and M7 in grey, the cells that the ECO added in red" width="120">

The ECO layout with the cells that ECO 1 added marked in red (run eco-1): the register unit
and the new counter in the south, the abandon logic beside the hole-list engine.

| ECO 1 target | aim | release 1.2 (ECO layout) | release 1.1 (layout 10) |
| --- | --- | --- | --- |
| sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| cells added, moved | at most 1,150, 0 moved | 1,016 added, 54 removed, 0 moved, 0 resized, 2,433 nets rerouted | - |
| setup at SS | no more than 10 ps below +57.1 ps, or the path named | +35.7 ps: the new counter's carry chain and one mended path in u_buffer, named in eco-1 | +57.1 ps |
| hold, both modes, SS/TT/FF | met | +8.4 / +8.8 / +2.2 ps | +8.1 / +8.8 / +2.2 ps |
| disallowed instances, SLVT | 0, at most 32% | 0, 7.8% | 0, 7.6% |
| static IR drop | at most 3% | 1.07% | 1.06% |
| power, workload at TT | - | 98.51 mW | 98.49 mW |
| scan chains | longest grows at most 2% | 1,636 against 1,621 (+0.9%) | 1,621 |
| own checks of the routed design | pass | scan shift through 17 chains with the new flops, latency 9, floorplan and pins, hold checks at every scan input, four-state, hand-off views with the pin order unchanged | pass |
| equivalence | ECO netlist equal to the patched RTL; the frozen RTL fails | proved equal (exit 0); against the frozen RTL no answer (open) | - |
| DRC windows with added cells | each drawn, or listed | 56 of 66 in five draws, 0 judged markers; 10 listed in release-1.2 | - |

Layout 10 against the statement of work (release 1.1; release 1.2 leaves it unchanged):

| target | specification | measured (release 1.1, layout 10) | release 1.0 (layout 7) | run |
| --- | --- | --- | --- | --- |
| core_clk | 900 MHz at SS | setup slack +57.1 ps (func, SS, extracted, 5% derate); TT +220.5, FF +305.3 | +28.1 ps | release-1.1 |
| hold, both modes, SS/TT/FF | met | func and shift +8.1 / +8.8 / +2.2 ps | func +28.2 / +18.9 / +9.7 ps | release-1.1 |
| hold buffers | at most 10,000, of which at most 6,000 on scan links | 9,739, of which 6,328 on scan links (open, see below) | 26,983, 22,180 | hold-1 |
| sustained fragments | one every two cycles | missed: 2,001 cycles per 1,000 fragments, rounded up (2,000.45 over the window), open | same | rates-1 (bench) |
| sustained payload | one beat a cycle | missed: 1,001 cycles per 1,000 beats, rounded up (1,000.45), open | same | rates-1 (bench) |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and on the routed netlist | same | make latency, release-1.1 |
| cells | about 50,000 planned, corrected to about 88,000 by the first synthesis | 87,763 after synthesis (HOLES = 6), 115,082 routed | 132,053 routed | release-1.1 |
| standard-cell area | below release 1.0 | 16,682 um2 | 17,637 um2 | release-1.1, signoff-4 |
| power, workload at TT | below release 1.0 | 98.5 mW, of which 72.0 mW in the SRAMs | 98.6 mW | release-1.1 |
| disallowed instances | 0 at every stage | 0 at synthesis, placement, tree, global route and route | same | release-1.1 |
| SLVT share | at most 32% | 7.6% routed | 8.7% | release-1.1 |
| starting utilization | 53% | 53.1% of the core; 56.5% routed | 57.9% routed | route-1, release-1.1 |
| outline | 4:1, long side north-south, fixed at RTL freeze | 132.84 x 531.36 um = 70,586 um2 (goal 70,580 to 70,590) | same | release-1.1 |
| clock tree | port registers near the mean | core_clk 295.9 ps at SS, skew 52.6 ps, port skew 20.3 ps | 271.0, 50.6, 21.1 ps | release-1.1 |
| static IR drop | at most 3% per rail, shared with the chip | 1.06% with the chip's assumed bumps, 50 um apart; 1.94% left to the chip | 1.33% | release-1.1 |
| line and branch coverage | 90% | 99.4% lines, 99.3% branches | same | release-1.1 |
| mutants | 85% overall, 70% in control logic | 28 of 30 (93%), 19 of 20 (95%) | same | release-1.1, mutants-1 |
| DRC | no class of error beyond a stock block's | 0 judged markers in the default draw of 152 windows | 0 in 411 of 756 windows over eight draws | release-1.1, drc-1 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass | pass | release-1.1 |
| own checks of the routed design | pass | scan shift through 17 chains, latency, floorplan, pins and bump points, hold checks at every scan input, scan links, clock report, hand-off views | pass | release-1.1 |

The planned size is the statement of work's 50,000 cells, corrected to about 88,000 by the
first synthesis (run synth-1). HOLES = 6 was taken because it is the accepted setting nearest the
planned size, though HOLES moves the count by only about 2,500. The rest of the difference is the
page table and the drain's reorder rows, which the sustained rates need and the plan had not
counted in full (doc/specification.rst, section Units).

### What changed from release 1.0

Release 1.1 removes hold buffers at their causes, with the RTL, outline, limits and
testbench unchanged (runs margin-1 and hold-1):

- The scan chains keep neighbours behind one clock gate where the wire allows. Links across
  two gates fell from 16,329 to 8,772 of 25,917, for 5.4% more routed scan wire.
- The hold repair margin is 5 ps instead of 10, from the measured movement between the
  repair stages' estimates and sign-off (p90 of the loss), and the repair no longer pads
  ends that meet it narrowly. The ECO on the extracted design repairs the rest.
- The func repairs time the port paths again. Reading the shift constraints had left their
  false paths on the functional ports in the session.
- Every flow session reads the clock-gate Liberty copy that sign-off reads, and each
  repair stage checks that every scan input has a hold check in both modes.
- The scan ports' 4.0 ns outside the block now stands in the interface document as in the
  constraints.

Hold buffers fell from 26,983 to 9,739 and routed cells from 132,053 to 115,082. Setup at SS
rose from +28.1 to +57.1 ps. Hold at FF fell from +9.7 to +2.2 ps, which the ECO's 5 ps
margin sets. The SRAMs stay on the balanced register tree: clocking them a stage early saved
260 buffers at their inputs but unbalanced the flop tree (run hold-1).

Release 1.0 can still be built: check out commit 632859e (release 1.0) in a clean clone beside
the project and run `make signoff SIGNOFF_FLAGS=--release`. Its flow gives layout 7 byte for
byte (database sha256 df366c24...), as run release-1.0 records.

### Closed and open

The sustained rates are missed by releases 1.0 to 1.3, which the sign-offs above counted as met:
the testbench's workload run measures 2,000.45 cycles per 1,000 fragments and 1,000.45 per 1,000
beats, and prints 2,001 and 1,001 now that it rounds up (run rates-1). In about one cycle in
2,200 in_pay_ready falls for a cycle, and releases of finished contexts take about 7 cycles each,
which on other legal workloads costs far more. The workload run, its netlist runs and the two
goals are listed in signoff/pending for `catmint_fru`, `catmint_fru_eco1` and `catmint_fru_1ghz`.

Release 1.3 (1 GHz speed grade):

Closed: the grade's constraint pair, settings, synthesis and layout 11 to GDS, its sign-off with
the release bars (SIGNOFF PASS, 30 checks), the [frozen] table against layout 10's DEF (ports,
pins, pin order, outline), its own checks on the routed design (scan shift through 17 chains and
its failing case, floorplan, pins, layers and bump points, hold checks at every scan input in
both modes and the failing case, scan links, clock report, scan_en delay, latency 9 cycles on
the routed netlist, four-state, hand-off views with the pin order equal to doc/pin_order.csv),
and the release run of all three configurations from a clean checkout with layouts 10 and ECO 1
rebuilt byte for byte beside it (run release-1.3); the worst paths by class, the entry gates'
clock structure, SLVT by unit and hold buffers by class (run grade-1); and the documents for the
grade (specification section 1 GHz speed grade, the interface's timeouts, the integration notes'
section 1 GHz speed grade, review findings 25 to 30).

Open:

- The scan-link hold buffers of layout 11 are 6,106, within layout 10's 6,328 but above the
  6,000 aim of release 1.1, which stays listed in signoff/pending.
- DRC of layout 11 covers 364 of the 756 windows in five draws with no judged marker (run
  release-1.3); the other 392, most of them over the SRAMs, were not checked.
- SRAM timing, power and drop of the grade rest on the macros' typical-only views, as for
  layout 10.
- ring_clk's tree is 5 levels and 234 ps deep in layout 11 against 2 levels and 68 ps in layout
  10, since the tree's buffer list changes how the tree builder builds it (run release-1.3). Its
  skew is small and its port budgets count from its own arrival, but it moves the ring nodes'
  clocking at the top.
- Run grade-1 did not look into why the third layout's scan links took fewer hold buffers than
  the second's with as many links across two clock gates.
- Two whole sign-offs side by side ran this machine out of memory in run grade-1, so the release
  run takes turns at `-j 12` (3 h 27 min); the side-by-side form at `-j 5` each
  (`SIGNOFF_SIDE_BY_SIDE=1`) was not run to its end.

Release 1.2 (ECO 1):

Closed: the interface and specification for OVERLAP, the RTL, model and bench patches with the
new vector case (bench 16 of 16 runs, mutants 28 of 30 and 19 of 20, lines 99.4%, branches
99.3% on the patched copy), the ECO stages from the cone check to GDS, the [frozen] table, the
release run of both configurations with the ECO's own checks (scan shift through every chain
with the new flops, latency, floorplan and pins, hold checks at every scan input, four-state,
equivalence with the patched RTL, hand-off views), all in run release-1.2.

Open:

- Setup at SS is +35.7 ps, 21.4 ps below layout 10, on the new counter's carry chain and one
  mended path in u_buffer (run eco-1). The ECO's setup target allows this with the path named.
- The equivalence job against the frozen RTL gives no answer (exit 2 after 1,194 s in run
  release-1.2) where a failure at the changed registers is expected. Four forms were tried (runs
  eco-1 and release-1.2), and it is listed in signoff/pending. The ECO netlist is proved equal to the patched RTL.
- DRC: ten of the 66 windows that hold added cells were in none of the five draws made (run
  release-1.2, which names them).
- The cone list is structural. The netlist update counts 131 register inputs with another signal
  and does not list them.
- The reference model counts the anchor page as the first page written, so it predicts one free
  page too many for each open context that started at byte 256 or above. The benches pass with it
  (the ECO bench's fill test keeps a margin of five pages), and the model was not changed.
- Found while the specification was corrected to the RTL (reservation, anchor page, latency),
  and left as they are: the RTL reserves pages for a fragment's whole range, not its kept range,
  so on a nearly full buffer a first-wins duplicate drops its datagram as BUFFER_OVERFLOW; the
  third of three descriptors taken in consecutive cycles reaches its hole-list write after 10 or
  11 cycles, which the specification counts as contention; a comment in the ECO bench patch
  counts one page for contexts that hold two. The interface document now states the page
  reservation and the burst of three or four descriptors that the block takes from idle, which
  its release 1.1 text left out or gave as two; the reservation text was not simulated.

Release 1.1:

Closed: the specification and interface documents, the reference model and its cases, the full
RTL at HOLES = 6 (frozen at commit 6e76165), the self-checking testbench with coverage,
constraints by mode, the approved-cell list and per-stage cell report, synthesis, floorplan, a
power grid sized for the chip's bump feed, scan stitching by clock gate, placement, clock tree,
routing with an ECO at each corner, GDS, timing at SS, TT and FF in both modes, equivalence of the
layout netlist to the RTL, the scan shift simulation through every chain, the latency and
four-state checks, and the hand-off views (`make handoff`).

Open:

- Scan-link hold buffers: 6,328 on layout 10 against the aim of at most 6,000. Three attempts
  missed it (run hold-1): the best was 6,283. It is limited by the 8,772 links that still join
  flops behind two clock gates within the 10% scan wire allowance, whose clock paths share
  little of the tree. It is listed in signoff/pending.
- Mutants: the bench catches 28 of 30 over the whole design and 19 of 20 in control logic (run
  mutants-1). Of the three left, 16 is proved harmless by an invariant (`make mutant-lemma`), and
  17 and 90 were undecided by the equivalence checker at 900 s each, so `make mutant-proofs`
  fails. It is listed in signoff/pending.
- DRC is sampled: the deck draws 152 of the die's 756 windows. Eight draws of layout 7 covered
  411 (run drc-1); layout 10 had its default draw only. The windows left, most of them over the
  SRAMs, were not checked.
- The fakeram macros have typical-only timing views and empty GDS cells, so SRAM timing, power
  and IR drop are estimates, and the merged GDS has no SRAM contents.
- The drop of 1.06% assumes the chip's bumps 50 um apart on each rail, one feed point a bump
  (doc/integration.rst, section Power). The chip's real bump map is not known here.
- Hold at FF is +2.2 ps. The ECO repairs to 5 ps on its own extraction, and sign-off read
  1.3 to 3.7 ps less than that on layouts 7 to 10.

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It runs the sign-off front end (lock, design, bench, mutants and coverage), the model's unit
tests, the four-state reset check, the latency test and the ECO 1 front end on the patched copy
(lock, design and bench, and the patched model's tests) in one lane, and synthesis with the cell
report and placement in another. Once placement has passed, the early sign-off of the placed
design runs in a lane of its own, beside the floorplan check and the equivalence proof of the
placed netlist. The 1 GHz grade's synthesis, placement, early sign-off and floorplan check take
lanes of their own beside them. It ends with a count of the checks that passed and failed. From a clean
checkout with an empty HOME it took 687 s on 15 cores (run release-1.1, commit 56757a5; 819 s
in run release-1.0). With the ECO 1 front end added, `.ci/run` from a clean checkout of commit
b15e671 with an empty HOME passed its 11 checks in 1,131 s on an otherwise idle machine (run
release-1.2; 1,212 s in run eco-1, beside a whole sign-off). With the grade's lanes added,
`.ci/run` from a clean clone of commit d7c32a7 with an empty HOME passed its 16 checks in
1,137 s, alone on the machine (run grade-1). In run release-1.3 it passed the same 16 checks in 1,358 s
from a clean clone of commit 9a143de, beside two DRC draws.

Other targets: `make synth`, `make place`, `make check-floorplan`, `make bench`, `make early`,
`make equiv`, `make xcheck`, `make latency`, `make cases` (regenerates tests/cases/ from the
model), `make unit-cells`, `make pin-order` (regenerates doc/pin_order.csv), the layout stages
`make cts`, `groute`, `route`, `eco` and `final`, `make floorplan-picture`, `make scan-shift`,
`make latency-routed`, `make check-routed`, `make clock-report`, `make worst-paths`,
`make hold-buffers`, `make hold-movement` (hold slack from the repair stages to sign-off),
`make hold-coverage` and `make hold-coverage-fail`, `make scan-links`, `make mutant-proofs`,
`make handoff` and `make signoff`, which rebuilds layout 10, the ECO 1 layout and layout 11 from
the committed files, runs the whole sign-off of each in turn and the project's own checks of each
routed design beside the next sign-off (outside CI; 3 h 27 min on 15 cores in run release-1.3;
`make signoff SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_SIDE_BY_SIDE=1`
runs the three sign-offs at once on a machine with about 100 GB).
ECO 1: `make eco-copy` (the patched copy under build/eco1), `make eco-cases`, `make eco-bench`,
`make eco-front`, `make eco-model-test`, `make eco-synth`, the ECO stages `make eco1-target`,
`eco1-cones`, `eco1-update`, `eco1-timing` and `eco1-final`, `make eco1-frozen`,
`make eco1-picture`, `make eco1-equiv`, `make eco1-equiv-frozen` and `make eco1-cones-fail`.
The own checks take another layout with `LAYOUT_FINAL=build/eco1/final` and the variables that
the `ECO_LAYOUT` line of the Makefile sets. The 1 GHz grade: `make grade-synth`, and any layout or
check target as `make grade-TARGET` (`grade-place`, `grade-final`, `grade-early`,
`grade-scan-shift`, `grade-handoff` and so on, with the variables of the `GRADE` line), `make
path-classes` (worst paths by class), `make entry-gates`, `make unit-cells-routed` and `make
picture-1ghz`.

Releases 1.2 and 1.1 are rebuilt by `make signoff` as it stands: in run release-1.3 a clean
clone of commit dc9e1be rebuilt layout 10 (database sha256 65726e7b..., as in releases 1.1 and
1.2) and the ECO layout (database, DEF and routed netlist equal to run 6 of eco-1) byte for byte
and signed both off again with the release bars. Each is also built alone by `make eco1-final`
(the ECO layout) and `make build/flow/final/catmint_fru.def` (layout 10), since their RTL,
patches, scripts and settings are unchanged: the grade's recipes are the same ones with other
folders, settings and constraints, and the ECO stages only read layout 10's database. A clean
clone of commit dc9e1be (release 1.3), 8e840bf (release 1.2) or cf79f53 (release 1.1) gives them too, with their own
release runs. Release 1.0 is commit 632859e, rebuilt the same way in a clean clone beside the
project.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline, memories, floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, feed and time the block, with the hand-off views.
- [doc/pin_order.csv](doc/pin_order.csv): the pin order, generated by `make pin-order`.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [runs/README.rst](runs/README.rst): the runs table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what sign-off still finds open, with its figure.
