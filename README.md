# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 256 datagrams in reassembly in 32 KB of SRAM, and sends every
completed datagram in offset order, or a drop record, to the flow-analysis engine. It is one
hardened level, `catmint_fru`, in ASAP7 at 900 MHz, with 13 SRAM macros.

<img src="doc/images/catmint_fru_floorplan.png" alt="floorplan of layout 7: SRAM columns A and B, standard cells, supply straps" width="150">

The picture is the routed floorplan of layout 7 (runs ir-1 and signoff-4), north up. Column A on
the west holds the context, hole-list and timer memories, column B the eight payload banks. The
standard-cell area is shaded and the M8 and M9 supply straps are drawn lightly.

## Status

**Release 1.0** is signed off. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 632859e rebuilt the layout to GDS, the sign-off command gave **SIGNOFF PASS** with the
release bars, and the project's own checks of the routed design passed (run release-1.0). The
layout is layout 7, which the flow repeats byte for byte; signoff-4 passed it first. The RTL is
frozen at commit 6e76165, and the outline with it (132.84 x 531.36 um, 0.0706 mm2). The figures
below come from release-1.0 and signoff-4, which are equal, and from the runs named; run records
are in runs/. The hand-off views are built by `make handoff` and described in
[doc/integration.rst](doc/integration.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk | 900 MHz at SS | setup slack +28.1 ps (func, SS, extracted, 5% derate); TT +195.8, FF +267.3 | signoff-4 |
| hold, both modes, SS/TT/FF | met | func +28.2 / +18.9 / +9.7 ps, shift +28.2 / +19.2 / +10.7 ps | signoff-4 |
| sustained fragments | one every two cycles | 2,000 cycles per 1,000 fragments | signoff-4 (bench) |
| sustained payload | one beat a cycle | 1,000 cycles per 1,000 beats | signoff-4 (bench) |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and on the routed netlist | make latency, release-1.0 |
| cells | about 50,000 planned, corrected to about 88,000 by the first synthesis | 87,763 after synthesis (HOLES = 6), 132,053 routed | signoff-4 |
| disallowed instances | 0 at every stage | 0 at synthesis, placement, tree, global route and route | signoff-4 |
| SLVT share | at most 32% | 3.1% synthesis, 6.8% placed, 8.1% tree, 9.0% global route, 8.7% routed | signoff-4 |
| starting utilization | 53% | 53.1% of the core; 57.9% routed | route-1, signoff-4 |
| outline | 4:1, long side north-south, fixed at RTL freeze | 132.84 x 531.36 um = 70,586 um2 (goal 70,580 to 70,590) | signoff-4 |
| clock tree | port registers near the mean | core_clk 271.0 ps at SS, skew 50.6 ps, port skew 21.1 ps | signoff-4 |
| static IR drop | at most 3% per rail, shared with the chip | 1.33% with the chip's assumed bumps, 50 um apart (0.94% over the M9 pins); 1.67% left to the chip | ir-1, signoff-4 |
| line and branch coverage | 90% | 99.4% lines, 99.3% branches | release-1.0 |
| mutants | 85% overall, 70% in control logic | 28 of 30 (93%), 19 of 20 (95%) | release-1.0, mutants-1 |
| DRC | no class of error beyond a stock block's | 0 judged markers in 411 of 756 windows (54.4%) over eight draws; every marker in the stock blocks' rules | drc-1 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass | signoff-4 |
| own checks of the routed design | pass | scan shift through 17 chains, latency, floorplan, pins and bump points, clock report, hand-off views | release-1.0 |

The planned size is the statement of work's 50,000 cells, corrected to about 88,000 by the
first synthesis (run synth-1). HOLES = 6 was taken because it is the accepted setting nearest the
planned size, though HOLES moves the count by only about 2,500. The rest of the difference is the
page table and the drain's reorder rows, which the sustained rates need and the plan had not
counted in full (doc/specification.rst, section Units).

The worst paths of layout 7 are recorded in run paths-1. Setup at SS is held by the hole-list
engine's one-cycle sum of covered units (+28.1 ps, a 22-cell adder ripple), then by the buffer
manager's edge-slot planner (+47 to +52 ps, 33 ps of it lost to a gated clock) and the ingress
ports. Hold at FF is held by the ring inputs (+9.7 ps, at the 10 ps repair margin) and the scan
links. Each group and the change that would move it are in the record.

Closed: the specification and interface documents, the reference model and its cases, the full
RTL at HOLES = 6 (frozen at commit 6e76165), the self-checking testbench with coverage,
constraints by mode, the approved-cell list and per-stage cell report, synthesis, floorplan, a
power grid sized for the chip's bump feed, scan stitching, placement, clock tree, routing with
an ECO at each corner, GDS, timing at SS, TT and FF in both modes, equivalence of the layout
netlist to the RTL, the scan shift simulation through every chain, the latency and four-state
checks, and the hand-off views (`make handoff`).

Open:

- Mutants: the bench catches 28 of 30 over the whole design and 19 of 20 in control logic (run
  mutants-1). Of the three left, 16 is proved harmless by an invariant (`make mutant-lemma`), and
  17 and 90 were undecided by the equivalence checker at 900 s each, so `make mutant-proofs`
  fails. It is listed in signoff/pending.
- DRC is sampled: eight draws of the deck covered 411 of the die's 756 windows (run drc-1). The
  other 345, most of them over the SRAMs, were not checked.
- The fakeram macros have typical-only timing views and empty GDS cells, so SRAM timing, power
  and IR drop are estimates, and the merged GDS has no SRAM contents.
- The drop of 1.33% assumes the chip's bumps 50 um apart on each rail, one feed point a bump
  (doc/integration.rst, section Power). The chip's real bump map is not known here.
- Hold buffers: the routed layout holds 26,983, of which 22,180 sit on scan links for the 10 ps
  repair margin (run paths-1). They were diagnosed, not removed.

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It runs the sign-off front end (lock, design, bench, mutants and coverage), the model's unit
tests, the four-state reset check and the latency test in one lane, and synthesis with the cell
report and placement in another. Once placement has passed, the early sign-off of the placed
design runs in a lane of its own, beside the floorplan check and the equivalence proof of the
placed netlist. It ends with a count of the checks that passed and failed. From a clean checkout with an empty HOME it took 819 s on 15 cores
(run release-1.0, commit 281b26d; 709 s in run ci-1).

Other targets: `make synth`, `make place`, `make check-floorplan`, `make bench`, `make early`,
`make equiv`, `make xcheck`, `make latency`, `make cases` (regenerates tests/cases/ from the
model), `make unit-cells`, `make pin-order` (regenerates doc/pin_order.csv), the layout stages
`make cts`, `groute`, `route`, `eco` and `final`, `make floorplan-picture`, `make scan-shift`,
`make latency-routed`, `make check-routed`, `make clock-report`, `make worst-paths`,
`make hold-buffers`, `make mutant-proofs`, `make handoff` and `make signoff`, which rebuilds the
layout from the committed files, runs the whole sign-off and then the project's own checks of
the routed design (outside CI; `make signoff SIGNOFF_FLAGS=--release` applies the release bars).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline, memories, floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, feed and time the block, with the hand-off views.
- [doc/pin_order.csv](doc/pin_order.csv): the pin order, generated by `make pin-order`.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [runs/README.rst](runs/README.rst): the runs table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what sign-off still finds open, with its figure.
