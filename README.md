# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 256 datagrams in reassembly in 32 KB of SRAM, and sends every
completed datagram in offset order, or a drop record, to the flow-analysis engine. It is one
hardened level, `catmint_fru`, in ASAP7 at 900 MHz, with 13 SRAM macros.

<img src="doc/images/catmint_fru_routed.png" alt="routed layout, M5 and M6" width="130">

The picture is the routed design of run route-1, layout 6 (M5 and M6 only): column A of
context macros on the west, the eight payload banks in column B, the drain in the east strip.

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit d36ab29 rebuilt the
layout to GDS, the sign-off command gave **SIGNOFF PASS**, and the project's own checks of the
routed design passed (run signoff-3). The layout is route-1's layout 6, which the flow repeats
byte for byte. The RTL is **frozen at commit 6e76165**, and the outline with it (132.84 x
531.36 um, 0.0706 mm2). The figures below come from signoff-2 and signoff-3, which are equal,
and from route-1; the testbench figures come from commit 09e06aa. Run records are in runs/.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk | 900 MHz at SS | setup slack +45.7 ps (func, SS, extracted, 5% derate) | signoff-2 |
| hold, both modes, SS/TT/FF | met | func +31.4 / +18.8 / +10.0 ps, shift +31.4 / +19.8 / +11.0 ps | signoff-2 |
| sustained fragments | at most 2,000 cycles per 1,000 | 2,000 | signoff-2, bench |
| sustained payload | at most 1,000 cycles per 1,000 beats | 1,000 | signoff-2, bench |
| fragment accepted to hole list written | at most 10 cycles | 9, on the RTL and on the routed netlist | make latency, latency-routed |
| cells | about 50,000 planned, 100,000 ceiling | 87,763 after synthesis (HOLES = 6), 131,610 routed | signoff-2 |
| disallowed instances | 0 at every stage | 0 at synthesis, placement, tree, global route and route | route-1 |
| SLVT share | at most 32% | 7.1% placed, 6.9% tree, 7.0% global route, 6.7% routed | route-1 |
| starting utilization | 53% | 53.1% of the core | route-1 |
| outline | 4:1, long side north-south | 132.84 x 531.36 um, frozen | route-1 |
| clock tree | port registers near the mean | core_clk 297.0 ps at SS, skew 43.5 ps, port skew 22.7 ps | signoff-2 |
| static IR drop | at most 3% | 0.82% in sign-off, fed at the M9 pins; the flow's own analysis reads 3.9% | signoff-2 |
| line and branch coverage | 90% | 99.4% lines, 99.3% branches | signoff-3 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | signoff-3 |
| DRC | no class of error beyond a stock block's | 0 judged (152 of 756 windows), 106,732 markers in stock rules | signoff-2 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass | signoff-2, signoff-3 |
| own checks of the routed design | pass | scan shift through 17 chains, latency, floorplan and pins, clock report, hand-off views: pass | signoff-3 |

Closed: the specification and interface documents, the reference model and its cases, the full
RTL at HOLES = 6 (frozen), the self-checking testbench with coverage, constraints by mode, the
approved-cell list and per-stage cell report, synthesis, floorplan, scan stitching, placement,
clock tree, routing with an ECO at each corner, GDS, timing at SS, TT and FF in both modes,
equivalence of the layout netlist to the RTL, the scan shift simulation through every chain,
the latency and four-state checks, and the hand-off views (``make handoff``).

Open:

- Mutants: the bench catches 28 of 30 over the whole design and 18 of 20 in control logic
  (signoff-3; signoff-2 had 26 and 16). Of the four left, three change no output under any
  input by our reasoning (16, 17 and 90 in runs/signoff-3.rst), which the command did not
  prove, and one (102) delays a payload beat by a cycle in a way that no rule
  of the specification covers, so no test from the specification can catch it.
- DRC is sampled: the deck ran on 152 of the die's 756 windows of 10 um in signoff-2, and a
  second draw (`--seed 2`, drc alone) of 152 windows also passed. The two draws share about 65
  windows, so about 235 were checked and the rest were not.
- The fakeram macros have typical-only timing views and empty GDS cells, so SRAM timing, power
  and IR drop are estimates and the merged GDS has no SRAM contents.
- The cell count, 87,763 after synthesis, is 75% over the planned 50,000 (runs/synth-1.rst,
  runs/place-3.rst); hold repair on the scan links adds about 17,000 buffers in layout.
- A whole sign-off run takes about 85 minutes on 8 cores and needs the machine to itself: the
  func SS timing audit alone takes about 55 minutes (signoff/catmint_fru.toml doubles the
  time-outs).
- CI takes 23 minutes against the 20 aimed at; the early sign-off of the placed design (about
  18 minutes) is the longest step.
- Sign-off's IR analysis feeds the grid at the block's M9 pins. The chip's bump positions are not
  known here, and the flow's own analysis, with other sources, reads 3.9%.

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It runs two lanes side by side: the sign-off front end (lock, design, bench, mutants and
coverage), the model's unit tests, the four-state reset check and the latency test in one, and
synthesis with the cell report, placement with the floorplan check, the early sign-off of the
placed design and the equivalence proof of the placed netlist in the other. It ends with a count
of the checks that passed and failed. It needs about 13 cores, and took 23 minutes on 15 (commit
f070b6a, from a clean checkout).

Other targets: `make synth`, `make place`, `make check-floorplan`, `make bench`, `make early`, `make equiv`, `make xcheck`,
`make latency`, `make cases` (regenerates tests/cases/ from the model), `make picture`, the layout
stages `make cts`, `groute`, `route`, `eco` and `final`, `make scan-shift`, `make latency-routed`,
`make check-routed`, `make clock-report`, `make handoff` and `make signoff`, which rebuilds the layout
from the committed files, runs the whole sign-off and then the project's own checks of the routed
design (outside CI).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline, memories, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, feed and time the block, with the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [runs/README.rst](runs/README.rst): the runs table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what sign-off still finds open, with its figure.
