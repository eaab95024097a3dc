# Catmint-FRU

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe of a network
monitoring ASIC. It takes each fragment from the header parser as a descriptor and a 256-bit
payload stream, keeps up to 256 datagrams in reassembly in 32 KB of SRAM, and sends every
completed datagram in offset order, or a drop record, to the flow-analysis engine. It is one
hardened level, `catmint_fru`, in ASAP7 at 900 MHz, with 13 SRAM macros.

<img src="doc/images/catmint_fru_placed.png" alt="placed layout" width="130">

The picture is the placed design of run place-3 (column A of context macros on the west, the
eight payload banks in column B, power grid over all).

## Status

The RTL, testbench, reference model, constraints and the flow through placement are in place.
The block is **not signed off**: it has not yet been taken through the clock tree, routing and
GDS, so only the front-end and early sign-off checks have run. The figures below come from the
RTL and flow of commit 3172c1a and the testbench of commit 659d1be; each row names its run, and
the run records are in runs/.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk | 900 MHz at SS | placed WNS +34.0 ps at 1.111 ns (estimate: ideal clocks, typical-only SRAM views) | place-3 |
| sustained fragments | at most 2,000 cycles per 1,000 | 2,000 | bench, test=workload |
| sustained payload | at most 1,000 cycles per 1,000 beats | 1,000 | bench, test=workload |
| fragment accepted to hole list written | at most 10 cycles | 9 cycles from the port handshake (6 from D0) | make latency |
| cells | about 50,000 planned, 100,000 ceiling | 87,776 after synthesis, HOLES = 6 | place-3 |
| disallowed instances | 0 at every stage | 0 after synthesis and placement | place-3 |
| SLVT share | at most 32% | 1.2% at the floorplan, 5.5% after placement | place-3 |
| starting utilization | 53% | 53.6% with taps | place-3 |
| outline | 4:1, long side north-south | 132.84 x 531.36 um (not frozen yet) | place-3 |
| static IR drop | at most 3% per rail | not run | |
| hold at FF, clock tree, routing, DRC, LVS | met | not run | |

Closed: the specification and interface documents, the reference model and its cases, the full
RTL at HOLES = 6, the self-checking testbench, constraints by mode, the approved-cell
list and per-stage cell report, synthesis, floorplan, scan stitching and placement with timing
repair, equivalence of the placed netlist to the RTL, and the project's latency and four-state
reset checks.

Open:

- Clock trees, routing, GDS, hand-off views and the whole sign-off (gate-level simulation,
  coverage, equivalence of the final netlist, crossings, timing at SS and FF with extracted
  parasitics, IR drop, DRC and LVS) have not run, so their targets are unmeasured. All timing
  above rests on the fakeram macros' typical-only views and on ideal clocks.
- The equivalence proof of the placed netlist is inconclusive (listed in signoff/pending).
  The HOLES = 8 netlist was proved in under a minute; since the throughput changes the proof
  finds no register relation around the ingress payload path.
- Mutants pass (26 of 30 over all modules, 16 of 20 in control logic); eight survivors are
  listed in runs/front-1.rst, one of them a weakness of the expiry tests.
- The cell count, 87,776, is 75% over the planned 50,000 (breakdown in runs/synth-1.rst and
  runs/place-3.rst). The drain's reorder rows, the metadata FIFO and the page table in flops make
  up most of the excess.
- The scan shift simulation through every chain is not written yet. Chains are checked
  structurally by the floorplan check.
- The outline follows the synthesized area and is not frozen; the RTL is not frozen.
- CI takes about an hour rather than the 20 minutes aimed at, mostly the early sign-off (about
  16 minutes on 4 cores), the mutants (about 10 minutes) and the equivalence proof (bounded at
  20 minutes).

## Using it

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block
off. The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the sign-off front end (lock, design, bench and mutants), the
four-state reset check, the latency test, synthesis with the cell report, placement with the
floorplan check, the early sign-off of the placed design and the equivalence proof of the placed
netlist, and ends with a count of the checks that passed and failed. Other targets: `make synth`,
`make place`, `make check-floorplan`, `make bench`, `make early`, `make equiv`, `make xcheck`,
`make latency`, `make cases` (regenerates tests/cases/ from the model), `make picture` and
`make signoff` (the whole sign-off, outside CI).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline, memories, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [runs/README.rst](runs/README.rst): the runs table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what sign-off still finds open, with its figure.
