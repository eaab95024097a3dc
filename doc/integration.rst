Catmint-FRU integration notes
=============================

``catmint_fru`` is one hardened block in ASAP7, 132.84 x 531.36 um, that sits between the
header parser on its west edge and the flow-analysis engine on its east edge, with the
register ring on its south edge. It runs on core_clk at 900 MHz and on the ring's own
125 MHz ring_clk, and holds 13 SRAM macros. ``make signoff`` from a clean checkout
passed (run signoff-3) on layout 6 of run route-1, and these notes describe that layout.
What the ports do is in the Catmint-FRU interface document.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed database. The
router opens the database twice, once with only the SS cell libraries loaded and once
with only the FF ones, because with both corners in one session the fast model took the
slow clock-to-output. Each session reads the functional constraints with propagated
clocks and without ``set_driving_cell``, so that no driver delay ends up in the model's
arcs, and reads the final SPEF.

====================== ===================================================================
File                   Contents
====================== ===================================================================
catmint_fru.gds        merged layout from the final stage
catmint_fru.lef        abstract, written in the SS session
catmint_fru_ss.lib     timing model at SS (0.63 V, 100 C), functional mode
catmint_fru_ff.lib     timing model at FF (0.77 V, 0 C), functional mode
catmint_fru.v          netlist without taps, fillers and decaps, written in the SS session
catmint_fru.spef       parasitics of the final stage, read for both corners
catmint_fru.sdc        the functional constraints as the SS session resolved them
catmint_fru.pin_order  edge, rank along the edge, layer and centre of every signal pin
manifest.tsv           size, sha256 and origin of each file above
====================== ===================================================================

The first line of the manifest names the database that the views came from, with its
time and checksum. Views count as the signed-off block only when that database is
layout 6 of route-1, so any set made from another database must be made again before it
is sent. At the end ``make handoff`` checks the views against each other and against the
routed DEF (outline, pins and layers, FF delays below SS, pin order).

The models cover the functional mode only, with no TT or shift-mode model, although
sign-off timed both modes at SS, TT and FF. Each carries the tree delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on core_clk and ring_clk. The scan
chain list is not among the views and must be sent with them (see `Scan`_).

Outline and pins
----------------

The die (origin 0 0, fixed at RTL freeze) is 132.84 x 531.36 um, and the core is inset
by 2.16 um. The abstract blocks M1 to M8 and the device layers over the whole die. M9
carries nothing but the supply straps, which are the supply pins, so its blockage is taken
out of the abstract to let the chip grid reach them. Signal pins are 0.3 um long and sit on
the die edge. The north edge has no pins.

======= =============== ====== ============================================ =====================
Edge    Layers          Pins   Ports                                        Neighbour
======= =============== ====== ============================================ =====================
west    M6 526, M4 99   625    in_desc_*, in_pay_*, core_clk, core_rst_n    header parser
east    M4 309, M6 308  617    out_*                                        flow-analysis engine
south   M5              135    ring_*, scan_*, ring_clk, ring_rst_n         register ring, tester
======= =============== ====== ============================================ =====================

On the west edge the payload pins run from y = 5.6 um up to mid-height, then come
in_pay_last, in_pay_ready, in_pay_valid, core_rst_n (y = 264.144 um) and core_clk
(y = 265.680 um), and the descriptor fields run on north to y = 525.8 um. Column A of
the SRAMs lies behind this edge between y = 91 and 440 um and blocks M4 there, so west
M4 pins exist only below 86.6 um and above 443.8 um. On the east edge out_data and the
handshake take the south half and out_meta_* the north half, alternating M4 and M6. On
the south edge scan_en and the scan pins take x = 6.0 to 64.6 um, and the ring pins,
ring_rst_n and ring_clk (x = 68.316 um) take x = 67.7 to 127.4 um.

The pin order file is tab-separated, one line for each of the 1,377 signal pins: edge,
rank along the edge (south to north, or west to east), layer, x and y of the centre in um,
and pin name.

Power
-----

The grid has rails on M1 and M2 and straps on M5 to M9, of which M8 and M9 carry power
only. The SRAMs' M4 supply stripes are strapped on M5. The supply pins are the M9 straps,
six for VDD and six for VSS, each 1.6 um wide and running north-south from y = 2.151 to
529.209 um at a pitch of 21.6 um. VDD centres lie at
x = 7.36 + 21.6k um and VSS centres at x = 4.16 + 21.6k um, for k = 0 to 5. The chip grid
must connect to all twelve.

The specification's limit is 3% static IR drop per rail, with every 256-word SRAM taken
at 3 mW and every 64-word SRAM at 1.5 mW (36 mW for the 13 macros). That limit is the
block's share, and the chip's drop down to our M9 pins adds to it.

=========================================== =============================================
Analysis                                    Drop
=========================================== =============================================
sign-off, fed at the 12 M9 pin shapes       0.82% (5.8 mV)
the flow's own analysis of layout 6         3.8% on VDD, 3.9% on VSS
=========================================== =============================================

The sign-off figure is static, with ideal supplies on the M9 pins. The same run puts the
workload power at TT at 98.5 mW, of which 71.9 mW is in the SRAMs (their Liberty power
and the stated macro power). The flow's own analysis feeds the grid from other sources,
which the run record does not describe. The chip's bump positions, and so the real feed
points and the drop above our pins, are not known here. The drop of the block must be
analysed again with the chip's real feeds, and we cannot promise 3% before that.

Clocks
------

========= ============================= ======== ======== =====================
Clock     Pin                           func     shift    uncertainty (setup, hold)
========= ============================= ======== ======== =====================
core_clk  west, M6, y = 265.680 um      1.111 ns 10 ns    30 ps, 8 ps
ring_clk  south, M5, x = 68.316 um      8 ns     10 ns    250 ps, 8 ps
========= ============================= ======== ======== =====================

The two clocks are asynchronous and cross only inside the block, so the chip needs no
phase relation between them. The SRAMs sit on the common core_clk tree.

================================================ ====================================
Figure (layout 6, rising edge)                   Value
================================================ ====================================
core_clk insertion, SS                           298.6 to 338.1 ps, mean 317.0 ps
core_clk insertion, FF                           172.3 to 212.0 ps, mean 187.4 ps
core_clk at the port registers, SS               298.9 to 337.8 ps, mean 317.9 ps
core_clk at the port registers, FF               173.0 to 204.2 ps, mean 190.8 ps
core_clk latency and skew at SS, sign-off        297.0 ps, skew 43.5 ps, port skew 22.7 ps
ring_clk insertion, SS                           74.1 to 76.3 ps
================================================ ====================================

The sign-off row comes from signoff-2 and the others from route-1 (late arrival). No FF
figure for ring_clk was recorded.

Every port budget counts from the mean clock arrival at our port registers, not from the
clock pin. The top must therefore clock the parser's and the engine's boundary registers
about 318 ps (SS) or 191 ps (FF) after core_clk reaches our pin, and the ring nodes next
to us about 75 ps (SS) after ring_clk does. Any difference comes out of the neighbours'
budgets below.

Port budgets
------------

============== ======== ============== =====================================================
Ports          Clock    Outside (max)  What the neighbour must meet
============== ======== ============== =====================================================
in_* inputs    core_clk 450 ps         parser data at our pin by 450 ps after the edge
in_*_ready     core_clk 450 ps         parser wire, logic and setup within 450 ps
out_* outputs  core_clk 500 ps         engine wire and setup within 500 ps
out_ready      core_clk 500 ps         engine ready at our pin by 500 ps after the edge
ring_in_*      ring_clk 3.6 ns         upstream node data at our pin by 3.6 ns after the edge
ring_out_*     ring_clk 4.0 ns         downstream wire and setup within 4.0 ns
============== ======== ============== =====================================================

Every minimum delay outside is 0 ps. Inputs are assumed driven by a BUFx4_ASAP7_75t_R, and
every output is loaded with 4 fF, which is one BUFx4 input and about 20 um of wire. The
neighbours must therefore abut the block or sit within about that distance. Every output
comes straight from a flop, in_desc_ready and in_pay_ready do not depend on the valid
inputs in the same cycle, and out_ready reaches only a flop.

Hold is where the top has least room. Our worst hold slack is +10.0 ps at FF in the
functional mode and +11.0 ps in shift, after the 8 ps hold uncertainty, and the input
ports assume that the parser's data can change right at the mean clock arrival. The
neighbours' clock-to-output and wire delay count in our favour, but any early skew of
their clocks against our port registers must be covered at the top. We suggest the top
keep at least the 8 ps uncertainty on every path that crosses the boundary.

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronised by two flops in its
own domain and then acts as a synchronous reset, so its clock must run while it is low.
A transfer in the two cycles after a pin falls can still be taken, and is then lost. The
pins have no port budget, only a 1,111 ps bound from pin to first synchroniser flop.

=========== ================= ================================================================
Reset       Minimum low       Effect when asserted alone
=========== ================= ================================================================
core_rst_n  32 core_clk       Clears every context, page, queue and counter and returns the
                              registers to reset values. in_desc_ready, in_pay_ready and
                              out_valid stay low through the reset and the 64-cycle clear of
                              the signature and timer SRAMs. Ring requests get retry, and the
                              ring keeps forwarding flits.
ring_rst_n  4 ring_clk        ring_out_valid is low and ring_in is ignored. Core traffic
                              carries on. A request in progress gets no response.
=========== ================= ================================================================

After core_rst_n rises, in_desc_ready rises after at least 64 and at most 80 core_clk
cycles, and in_pay_ready stays low until the first descriptor has been taken. As the
Catmint-FRU specification says in section Clocks, resets and modes, core_rst_n must also
reset the parser and the flow-analysis engine, so that no payload or half record is left
over from before the reset. After a ring reset the ring master must send again every request that
had no response.

Parser and engine
-----------------

The parser must let descriptors run ahead of their payload by up to 12 fragments
(JOB_DEPTH + 4). It must be able to offer a new descriptor while the payload of 12 earlier
descriptors is still untaken, and must never hold a descriptor back until earlier payload
has gone. We never take a payload beat before its descriptor. The parser must also zero
the address and identification bits that an IPv4 fragment does not use. The engine may
change out_ready at any time, and out_* stay unchanged while out_valid waits. The full
rules are in the Catmint-FRU interface document, sections Ingress and Egress.

Scan
----

=========== ========= ===================== ======================================
Chains      Clock     Flops                 Ports
=========== ========= ===================== ======================================
0 to 15     core_clk  1,620 or 1,621 each   scan_in[15:0], scan_out[15:0]
16          ring_clk  152                   scan_in[16], scan_out[16]
=========== ========= ===================== ======================================

Scan is full, with SDFH flops, 26,085 in all. Each chain stays inside one clock domain, so
there are no lockup latches. scan_en high selects shift and also drives the test enable of
every clock gate, so gated flops shift. Shift runs at 100 MHz on both clocks, and the
tester side gets 4.0 ns of the 10 ns cycle at each scan pin. In the functional mode
scan_en must be tied low. Each stage takes its scan input from the previous flop's QN, so
the data is inverted once for every flop it passes.

The chain list is ``catmint_fru.scan_chains.txt`` beside the routed netlist, written when
the chains are stitched. It gives chain, clock, position from scan_in and flop name, one
flop a line. A shift simulation of the routed netlist passed through all 17 chains in
route-1. Of the test modes only shift has constraints, so capture is not timed, and the
project holds no test patterns.

Modes and constraints at the top
--------------------------------

The block has two modes, func and shift. The functional constraints are handed off as
``catmint_fru.sdc``, written by ``write_sdc`` in the SS session. It is plain SDC: the port
budgets stand as delays with the reference pin of a port register near the mean arrival,
the clocks are propagated, and ``set_driving_cell`` is left out, as in the models. The
project's own constraint files (``constraints/catmint_fru.func.sdc`` and
``constraints/catmint_fru.shift.sdc``) compute those reference pins with the sign-off
command's SDC helper and are not views. The shift constraints are not handed off.

With the Liberty models, the internal paths and exceptions stay inside the model. A chip
team that times the block flat from the netlist and SPEF must carry its exceptions
with it: the 1,111 ps bound without hold on the register ring crossing and on the two
resets, the case analysis on scan_en, the 5% derate, and the 10% derate on the SRAMs. The
exceptions find the crossing flops by patterns relative to the block's top, which must be
checked against the chip's hierarchy.

Known limits
------------

* The SRAM macros have typical-only timing views, so every path through them is an
  estimate, timed with a 10% derate both ways. SRAM power and the IR drop are estimates
  too.
* The kit's SRAM GDS cells are empty, so the merged GDS has no SRAM contents. The kit has
  no LVS deck, so the metal was traced to the cells' pins and no device was extracted. It
  has no antenna rules either.
* DRC ran on 152 of the die's 756 windows of 10 um in signoff-2, and a second draw of 152
  windows also passed. The draws share about 65 windows, so about 235 were checked and the
  rest were not. The markers in rules that the kit's stock blocks also break (106,732 in
  signoff-2) were not judged.
* Equivalence holds with scan_en low, because scan is stitched in layout. In the RTL
  comparison 26 of 81,248 compare points rest on 20,000 random cycles rather than proof.
