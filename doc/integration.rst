Catmint-FRU integration notes
=============================

``catmint_fru`` is one hardened block in ASAP7, 132.84 x 531.36 um, that sits between the
header parser on its west edge and the flow-analysis engine on its east edge, with the
register ring on its south edge. It runs on core_clk at 900 MHz and on the ring's own
125 MHz ring_clk, and holds 13 SRAM macros. Release 1.2 is the ECO 1 layout, layout 10 of
release 1.1 with the OVERLAP option for IPv6 added by an all-layer ECO (run eco-1), and these
notes describe it. The ECO kept layout 10's outline, pins, pin order, cell places and clock
tree, so every figure of layout 10 below holds for it unless a figure names the ECO layout.
Release 1.0 was layout 7, with the same floorplan, pins and grid.
Release 1.3 adds a 1 GHz speed grade, layout 11, which drops into the same place,
and section `1 GHz speed grade`_ gives what differs for it.
What the ports do is in the Catmint-FRU interface document.

.. image:: images/catmint_fru_floorplan.png
   :width: 150
   :alt: floorplan of layout 10, SRAMs by role

The picture shows layout 10 with north up: column A of context, hole-list and timer
memories on the west, the eight payload banks in column B, the standard-cell area in
green and the M8 and M9 supply straps in grey.

Placement and neighbours
------------------------

The die has its origin at 0 0 and was fixed at RTL freeze. The core is inset by 2.16 um
on every side. The abstract declares no symmetry, so the block is placed in orientation
N only. Any flip would also put the ingress or egress pins on the wrong side, or reverse
their order against the neighbour.

======= ====================== =============== ============================================ ======
Edge    Neighbour              Layers          Ports                                        Pins
======= ====================== =============== ============================================ ======
west    header parser          M6 526, M4 99   in_desc_*, in_pay_*, core_clk, core_rst_n    625
east    flow-analysis engine   M4 309, M6 308  out_*                                        617
south   register ring, tester  M5 135          ring_*, scan_*, ring_clk, ring_rst_n         135
north   any                                    none                                         0
======= ====================== =============== ============================================ ======

Every output is timed with 4 fF of load, which is one BUFx4 input and about 20 um of
wire, so the parser, the engine and the ring nodes must abut the block or sit within
about that distance of their pins. The abstract blocks M1 to M8 and the device layers
over the whole die. M9 carries nothing but the supply straps, which are the supply pins,
so its blockage is taken out of the abstract to let the chip grid reach them.

Pins
----

Every signal pin sits on the die edge, 0.3 um long, centred on a routing track of its
layer (0.024 um wide on M4 and M5, 0.032 um on M6), and at least 0.12 um clear of the
supply straps of the same layer. Adjacent pins of one layer are at least two tracks
apart.

The pin order is committed as ``doc/pin_order.csv``, one line for each of the 1,377
signal pins, with these columns:

============ ===============================================================================
Column       Contents
============ ===============================================================================
edge         west, east or south
order        1 to N along the edge, south to north on the west and east edges, west to east
             on the south edge
pin          port bit
layer        M4, M5 or M6
position_um  centre of the pin along the edge (y on the west and east edges, x on the
             south edge)
pitch_um     distance from the pin before it on the same edge
============ ===============================================================================

The table is generated from the floorplan code alone, without a layout, by
``make pin-order``. ``make handoff`` compares the pin order of the built layout with it and
fails if any pin differs in edge, order, layer or position (by more than 0.5 nm). For
layout 10 all 1,377 pins agree. The groups along each edge are:

===== ========== ============================================== ================== ====== ==========
Edge  Order      Ports, in order                                Position (um)      Layers Pitch (um)
===== ========== ============================================== ================== ====== ==========
west  1 to 256   in_pay_data[255] down to in_pay_data[0]        5.648 to 260.176   M6, M4 about 1.0
west  257 to 261 in_pay_last, in_pay_ready, in_pay_valid,       261.200 to 265.680 M6     0.6 to 1.5
                 core_rst_n, core_clk
west  262 to 625 in_desc_valid, in_desc_ready, then port, ipv6, 267.024 to 525.840 M6, M4 about 0.70
                 more, offset, length, proto, ident, time, src
                 and dst, each from bit 0 up
east  1 to 256   out_data[255] down to out_data[0]              5.648 to 255.372   M4, M6 about 0.98
east  257 to 266 out_empty[4] down to out_empty[0], out_drop,   256.336 to 265.164 M4, M6 about 1.0
                 out_last, out_first, out_ready, out_valid
east  267 to 617 out_meta_dst, src, time, ident, length, proto, 266.028 to 525.852 M4, M6 about 0.74
                 port, ipv6 and reason, each from bit 0 up
south 1 to 35    scan_en, then scan_in[k] and scan_out[k] for   6.012 to 64.572    M5     about 1.73
                 k = 0 to 16
south 36 to 135  ring_rst_n, ring_clk, ring_in_valid,           67.740 to 127.356  M5     about 0.58
                 ring_in_data[0] up, ring_out_valid,
                 ring_out_data[0] up
===== ========== ============================================== ================== ====== ==========

On the west edge column A of the SRAMs lies behind the edge between y = 91 and 440 um
and blocks M4 there, so west M4 pins exist only below 86.6 um and above 443.8 um. Between
them every west pin is on M6. The east edge alternates M4 and M6 over its whole length.
core_clk is at y = 265.680 um (M6) and ring_clk at x = 68.316 um (M5).

Clocks
------

========= ============================= ======== ======== =========================
Clock     Pin                           func     shift    Uncertainty (setup, hold)
========= ============================= ======== ======== =========================
core_clk  west, M6, y = 265.680 um      1.111 ns 10 ns    30 ps, 8 ps
ring_clk  south, M5, x = 68.316 um      8 ns     10 ns    250 ps, 8 ps
========= ============================= ======== ======== =========================

The 1 GHz speed grade runs core_clk at 1.000 ns and keeps the rest of the table.
The two clocks are asynchronous and cross only inside the block, so the chip needs no
phase relation between them. The SRAMs sit on the common core_clk tree, balanced with the
registers.

The insertion delays below are the arrivals of the rising edge from the clock pin, with
the extracted parasitics of layout 10 and the 5% derate of the constraints (late arrivals
with the late derate, early ones with the early derate). They come from
``make clock-report`` on layout 10 (run release-1.1), one corner a session. The skew is the
spread of the late arrivals.

======================== ====== ============== ========= ========= ==============
Registers                Corner Late (ps)      Mean (ps) Skew (ps) Early (ps)
======================== ====== ============== ========= ========= ==============
core_clk, all 25,946     SS     301.5 to 348.5 319.2     46.9      257.4 to 301.1
core_clk, all 25,946     FF     166.8 to 220.4 189.4     53.6      144.3 to 190.9
core_clk, 1,914 at ports SS     303.7 to 339.3 318.0     35.6      260.7 to 296.7
core_clk, 1,914 at ports FF     169.5 to 197.0 184.4     27.5      146.2 to 172.0
core_clk, the 13 SRAMs   SS     307.0 to 327.4 316.5     20.4      265.1 to 285.0
core_clk, the 13 SRAMs   FF     176.3 to 203.7 186.9     27.4      152.6 to 174.7
ring_clk, all 152        SS     74.6 to 75.8   75.3      1.3       62.3 to 63.5
ring_clk, all 152        FF     44.3 to 45.7   45.0      1.3       37.4 to 38.6
======================== ====== ============== ========= ========= ==============

Sign-off, which takes the arrivals without the derate, measured the core_clk latency at
295.9 ps at SS and 177.5 ps at FF, with a skew of 52.6 ps and a port skew of 20.3 ps at SS
(run release-1.1; layout 7: 271.0 ps, 50.6 ps and 21.1 ps).

Every port budget counts from the mean clock arrival at our port registers, not from the
clock pin. The top must therefore clock the parser's and the engine's boundary registers
about 318 ps (SS) or 184 ps (FF) after core_clk reaches our pin, and the ring nodes next
to us about 75 ps (SS) or 45 ps (FF) after ring_clk does. Any difference comes out of the
neighbours' budgets (see `Port budgets`_).

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized by two flops in its
own domain and then acts as a synchronous reset, so its clock must run while it is low.
A transfer at any of the first three rising edges of core_clk after core_rst_n falls can
still be taken, and is then lost in the reset. The pins have no port budget, only a bound
of one core_clk period (1,111 ps, or 1,000 ps in the 1 GHz speed grade) from the pin to
the first synchronizer flop.

=========== ================= ================================================================
Reset       Minimum low       Effect when asserted alone
=========== ================= ================================================================
core_rst_n  32 core_clk       Clears every context, page, queue and counter and returns the
                              registers to their reset values. in_desc_ready, in_pay_ready
                              and out_valid stay low through the reset and the 64-cycle clear
                              of the signature and timer SRAMs. Ring requests get retry, and
                              the ring keeps forwarding flits.
ring_rst_n  4 ring_clk        ring_out_valid is low and ring_in is ignored. Core traffic
                              carries on. A request in progress gets no response. Flits at
                              the first two rising edges of ring_clk after ring_rst_n rises
                              are ignored. From the third they are handled, except that a
                              request for us at the third or fourth edge gets retry.
=========== ================= ================================================================

The 32 core_clk cycles cover the synchronizer and are longer than 4 ring_clk cycles, so
the ring side sees the core reset even without the clear that follows. The 4 ring_clk
cycles cover the synchronizer and two more cycles in which the core side sees the
request fall and lowers its acknowledgement.

After core_rst_n rises, in_desc_ready rises after at least 64 and at most 80 core_clk
cycles, and in_pay_ready stays low until the first descriptor has been taken. As the
Catmint-FRU specification says in section Clocks, resets and modes, core_rst_n must also
reset the parser and the flow-analysis engine, so that no payload or half record is left
over from before the reset. After a ring reset the ring master must send again every
request that had no response.

Scan
----

Scan is full, with SDFH flops, 26,127 in all in the ECO layout (26,085 in layout 10), in 17
chains. Chain k runs from scan_in[k] to scan_out[k]. The ECO put its 42 new flops into the
chains whose strips they lie in, so six chains grew and three of them changed parity:

===== ========= ================= ================= ========================
Chain Clock     Flops, layout 10  Flops, ECO layout Scan-out, ECO layout
===== ========= ================= ================= ========================
0     core_clk  1,620             1,620             true
1-3   core_clk  1,621             1,621             inverted
4     core_clk  1,621             1,623             inverted
5     core_clk  1,620             1,627             inverted (was true)
6, 7  core_clk  1,621             1,623             inverted
8     core_clk  1,621             1,636             true (was inverted)
9     core_clk  1,621             1,635             inverted
10    core_clk  1,620             1,620             true
11-15 core_clk  1,621             1,621             inverted
16    ring_clk  152               152               true
===== ========= ================= ================= ========================

The longest chain grew by 15 flops (0.9%). The chains are
stitched by location after the first global placement. Each chain takes a strip of the
core and starts as a snake north along its west half and back south along its east half,
so both ends lie near the scan pins on the south edge. The order is then improved so that
neighbours share a clock gate where the wire allows: 8,772 of the 25,917 core_clk links
join flops behind two gates, and the scan wire is 41,611 um (make scan-links on layout 10).
No chain starts or ends on the first flop of a synchronizer.

Each stage takes its scan input from the previous flop's QN, so the data is inverted once
for every flop it passes. A bit shifted into chain k leaves scan_out[k] after as many
shift cycles as the chain has flops, inverted when that number is odd (chains of 1,621
flops) and unchanged when it is even. The chain list is ``catmint_fru.scan_chains.txt``
beside the routed netlist, written when the chains are stitched. It gives chain, clock,
position from scan_in and flop name, one flop a line, and must be sent with the views.

Each chain stays inside one clock domain, so no scan path crosses between clocks and no
lockup latch is needed. Within a domain every scan link is a flop-to-flop path on one
clock tree, timed for hold in the shift mode like any other path (worst shift hold slack
+2.2 ps at FF, run release-1.1).

The shift protocol:

#. Keep core_rst_n and ring_rst_n high, and run core_clk and ring_clk at 100 MHz. The
   two clocks need no phase relation.
#. Raise scan_en and hold it high for the whole shift. It selects the scan input of every
   flop and also drives the test enable of every clock gate, so gated flops shift too.
#. Change scan_in[k] and sample scan_out[k] away from the rising edge of the chain's own
   clock (the shift simulation does both on the falling edge). Every scan pin has 4.0 ns
   outside the block, counted from the mean clock arrival at the port registers, as in the
   interface document. That is the budget of the ring ports beside them on the south edge,
   and at 100 MHz it leaves 6.0 ns of the shift cycle to the block.
#. Lower scan_en before any functional cycle. In the functional mode scan_en must be tied
   low.

scan_en reaches 26,302 enable pins (the 26,085 flops and the 217 clock gates) through a
buffer tree in three levels, built by location when the chains are stitched and repaired
for slew and load after the clock tree and after global routing. The ECO's 42 flops take the
enable net of their nearest scan neighbour. scan_en is held constant in both modes, so no
mode times it. Timed on the ECO layout's routed netlist and SPEF with OpenSTA, without
derate (``make scan-en-delay`` with the ECO layout, scripts/scan_en_delay.tcl), scan_en
reaches the test enables of the clock gates, its tightest endpoints, 0.99 ns after the pin
at SS and 0.53 ns at FF, and its last flop enable 1.12 ns after it at SS. One shift cycle
between a change of scan_en and the next clock edge is therefore ample.

A shift simulation of the routed netlist passed through all 17 chains (runs release-1.0,
release-1.1 and, on the ECO layout with its chain list, eco-1). Of the test modes only shift has constraints, so capture is not timed, and
the project holds no test patterns.

Power
-----

The grid has rails on M1 and M2 and straps on M5 to M9, of which M8 and M9 carry power
only. The SRAMs' M4 supply stripes are strapped on M5. The supply pins are the M9 straps,
18 for VDD and 18 for VSS, each 2.0 um wide and running north-south over the core at a
pitch of 7.2 um for each rail. VDD centres lie at x = 7.76 + 7.2k um and VSS centres at
x = 4.16 + 7.2k um, for k = 0 to 17. The chip grid must connect to all 36.

The specification's limit is 3% static IR drop per rail, with every 256-word SRAM taken
at 3 mW and every 64-word SRAM at 1.5 mW (36 mW for the 13 macros). The drop from the
chip's supply down to our M9 pins and the drop inside the block add, so the 3% is shared
between the chip and the block.

We assume the chip's bumps on a 50 um grid for each rail over the block: VDD at
(25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um in the block's coordinates, 33 of each.
Each bump feeds one point, 1.6 um square, of the nearest M9 strap of its rail. The sign-off
drop check uses exactly these points (signoff/catmint_fru.bumps.toml, written from the
routed DEF by scripts/bump_sources.py). A chip whose bumps are denser, or whose bump pads
reach more than one strap, will see less drop in the block.

=========================== ============================================= ====================
Analysis                    Feed                                          Drop, VDD / VSS
=========================== ============================================= ====================
layout 10, sign-off drop    one point a bump, bumps 50 um apart           1.03% / 1.06%
check (run release-1.1)     on each rail (the assumption above)           (7.2 / 7.5 mV)
ECO layout, sign-off drop   one point a bump, bumps 50 um apart           1.03% / 1.07%
check (run release-1.2)     on each rail
layout 11 (1 GHz), sign-off one point a bump, bumps 50 um apart           0.985% / 0.965%
drop check (run grade-1)    on each rail
layout 7, sign-off drop     one point a bump, bumps 50 um apart           1.19% / 1.33%
check (run ir-1)            on each rail                                  (8.3 / 9.3 mV)
layout 7, sign-off drop     ideal supplies over the 36 M9 pin straps      0.79% / 0.94%
check (run ir-1)                                                          (5.6 / 6.6 mV)
=========================== ============================================= ====================

Under the bump feed layout 10 takes 1.06% of the supply on its worse rail, which leaves
the chip 1.94% between its supply and our M9 straps, and the ECO layout of release 1.2
takes 1.07% (run release-1.2), which leaves it 1.93%. The 1 GHz speed grade leaves the
chip less (see `1 GHz speed grade`_). If the chip's bumps lie elsewhere,
the block's drop must be analysed again with those points (scripts/bump_sources.py takes
the pitch). The flow's own drop analysis uses its tool's default feed and is not a figure
for the chip (run ir-1).

Sign-off put the workload power of layout 10 at TT at 98.5 mW, of which 72.0 mW is in the
SRAMs (their Liberty power and the stated macro power) and 4.9 mW in the clock tree (run
release-1.1). Layout 7 took 98.6 mW.

Port budgets
------------

================= =========== ============= ======================================================
Ports             Clock       Outside (max) What the neighbour must meet
================= =========== ============= ======================================================
in_* inputs       core_clk    450 ps        parser data at our pin by 450 ps after the edge
in_*_ready        core_clk    450 ps        parser wire, logic and setup within 450 ps
out_* outputs     core_clk    500 ps        engine wire and setup within 500 ps
out_ready         core_clk    500 ps        engine ready at our pin by 500 ps after the edge
ring_in_*         ring_clk    3.6 ns        upstream node data at our pin by 3.6 ns after the edge
ring_out_*        ring_clk    4.0 ns        downstream wire and setup within 4.0 ns
scan_in, scan_out chain's own 4.0 ns        tester side of each scan pin, in shift mode only
================= =========== ============= ======================================================

Every minimum delay outside is 0 ps, and the times count from the mean clock arrival at
our port registers (see `Clocks`_). Inputs are assumed driven by a BUFx4_ASAP7_75t_R.
Every output comes straight from a flop, in_desc_ready and in_pay_ready do not depend on
the valid inputs in the same cycle, and out_ready reaches only a flop.

Hold is where the top has least room. Our worst hold slack is +2.2 ps at FF in both the
functional and the shift mode, after the 8 ps hold uncertainty (run release-1.1),
and the input ports assume that the parser's data can change right at the mean clock
arrival. The neighbours' clock-to-output and wire delay count in our favour, but any early
skew of their clocks against our port registers must be covered at the top. We suggest
the top keep at least the 8 ps uncertainty on every path that crosses the boundary.

Registers
---------

The ring reaches these registers in core_clk. Addresses are those of the ring flit, and a
read of any other address returns 0. The fields are defined in the Catmint-FRU
specification, section Register map and counters.

========= ============ ====== ============ ============================================
Address   Name         Bits   Reset        From release
========= ============ ====== ============ ============================================
0x000     POLICY       7:0    0x00         1.0
0x001     TIMEOUT      5:0    8            1.0
0x002     TICK         23:0   0x100000     1.0
0x003     MAXLEN       14:0   0x4000       1.0
0x004     SIGMASK_LO   31:0   0xFFFFFFFF   1.0
0x005     SIGMASK_HI   31:0   0xFFFFFFFF   1.0
0x006     OVERLAP      7:0    0x00         1.2, unmapped before
0x010     counters     31:0   0            1.0, fourteen counters to 0x01D
0x01E     overlap      31:0   0            1.2, unmapped before
========= ============ ====== ============ ============================================

A core reset returns every register and counter to its reset value. A ring reset leaves
them as they are.

Parser and engine
-----------------

The parser must let descriptors run ahead of their payload by up to 12 fragments
(JOB_DEPTH + 4). It must be able to offer a new descriptor while the payload of 12
earlier descriptors is still untaken, and must never hold a descriptor back until earlier
payload has gone. We never take a payload beat before its descriptor. The parser must
also zero the address and identification bits that an IPv4 fragment does not use. The
engine may change out_ready at any time, and out_* stay unchanged while out_valid waits.
The full rules are in the Catmint-FRU interface document, sections Ingress and Egress.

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
catmint_fru_ss.spef    parasitics of the final stage, under the SS name
catmint_fru_ff.spef    the same parasitics under the FF name, since the kit has one set
                       of RC rules for both corners
catmint_fru.sdc        the functional constraints as the SS session resolved them
catmint_fru.pin_order  edge, order along the edge, layer and centre of every signal pin,
                       read from the layout
manifest.tsv           size, sha256 and origin of each file above
====================== ===================================================================

The first line of the manifest names the database that the views came from, with its
time and checksum. Views count as the signed-off block only when that database is
layout 10 (sha256 beginning 65726e7b, runs hold-1 and release-1.1), so any set made from another database
must be made again before it is sent. At the end ``make handoff`` checks the views
against each other, against the routed DEF (outline, pins and layers, FF delays below
SS) and against the committed pin order. The chain list is not among the views and must
be sent with them (see `Scan`_).

Timing views and their limits
-----------------------------

The models cover the functional mode only, with no TT or shift-mode model, although
sign-off timed both modes at SS, TT and FF. Each carries the tree delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on core_clk and ring_clk.

The functional constraints are handed off as ``catmint_fru.sdc``, written by
``write_sdc`` in the SS session. It is plain SDC: the port budgets stand as delays with
the reference pin of a port register near the mean arrival, the clocks are propagated,
and ``set_driving_cell`` is left out, as in the models. The project's own constraint
files (``constraints/catmint_fru.func.sdc`` and ``constraints/catmint_fru.shift.sdc``)
compute those reference pins with the sign-off command's SDC helper and are not views.
The shift constraints are not handed off.

With the Liberty models, the internal paths and exceptions stay inside the model. A chip
team that times the block flat from the netlist and SPEF must carry its exceptions with
it: the 1,111 ps bound (1,000 ps in the 1 GHz speed grade) without hold on the register
ring crossing and on the two resets,
the case analysis on scan_en, the 5% derate, and the 10% derate on the SRAMs. The
exceptions find the crossing flops by patterns relative to the block's top, which must
be checked against the chip's hierarchy.

Known limits:

* The SRAM macros have typical-only timing views, so every path through them is an
  estimate, timed with a 10% derate both ways at every corner. SRAM power and the IR drop
  are estimates too.
* The kit's SRAM GDS cells are empty, so the merged GDS has no SRAM contents. The kit has
  no LVS deck, so the metal was traced to the cells' pins and no device was extracted. It
  has no antenna rules either.
* The sign-off deck runs on a draw of 152 of the die's 756 windows. On layout 10 the default
  draw passed with no judged marker (run release-1.1). Eight draws on layout 7 passed with
  none either, and together they covered 411 windows (54.4%, run drc-1). Layout 10's other
  windows, most of them over the SRAMs, were not checked. Every marker found lies in
  one of the 14 rules that the kit's stock blocks break too, which the check does not judge
  (about 148,000 a draw, most of them via arrays under the supply straps).
* Equivalence holds with scan_en low, because scan is stitched in layout. In the RTL
  comparison 26 of 81,248 compare points rest on 20,000 random cycles rather than proof.

1 GHz speed grade
-----------------

Release 1.3 adds a speed grade for the chip's next revision, whose ingress pipes run at
1 GHz. It is release 1.2's design, the frozen RTL with ECO 1, synthesized, placed and
routed again as layout 11 for core_clk at 1.000 ns at SS. It is a drop-in for the 900 MHz
block. The outline (132.84 x 531.36 um), the 1,377 signal pins with their order, layers
and positions, the macro places and the power grid with its 36 M9 supply pins are those
of layout 10, and the grade's sign-off holds ports, pins, pin order and outline to layout
10's DEF. The ports behave the same in every cycle. Everything in these notes holds for
the grade, except what this section gives.

========= ======== ======== =========================
Clock     func     shift    Uncertainty (setup, hold)
========= ======== ======== =========================
core_clk  1.000 ns 10 ns    30 ps, 8 ps
ring_clk  8 ns     10 ns    250 ps, 8 ps
========= ======== ======== =========================

The port budgets are those of section `Port budgets`_, counted from the mean clock
arrival at our port registers as before. Layout 11 has a clock tree of its own, so the
times at which the top must clock the parser's, the engine's and the ring nodes' boundary
registers are layout 11's mean arrivals, 300.3 ps for core_clk and 234.1 ps for ring_clk
at SS (run grade-1), not the 318 ps and 75 ps of layout 10. The bound on the register ring crossing and on the two reset
pins is one core_clk period, 1,000 ps.

``make grade-handoff`` writes the grade's views into ``build/grade/handoff/`` from layout
11, in the same way and with the same file names as for the 900 MHz block
(``catmint_fru_ss.lib``, ``catmint_fru_ff.lib``, ``catmint_fru.lef`` and the rest of
section `Hand-off views`_). Its ``catmint_fru.sdc`` gives core_clk at 1.000 ns, and the
models are timed at that period. Because the names are the same, the first line of the
manifest tells the two sets apart, and for the grade it must name layout 11's signed-off
database, which run grade-1 names. Layout 11 keeps layout 10's scan plan, 17 chains stitched by clock
gate, but its chains are stitched again, so their lengths and scan-out polarity are those
of layout 11's own chain list, which must be sent with its views.

The grade aims at no more than 109 mW on the workload at TT. The 36 mW of stated SRAM
power does not change with the clock, and the rest of release 1.2's power grows at the
same energy per cycle, with 3% more for SLVT leakage and sizing (Catmint-FRU
specification, section 1 GHz speed grade). Its static drop under the same bump feed stays
within 1.25% on each rail. The chip therefore keeps 1.75% of the 3% between its supply and
our M9 straps for the grade, against 1.93% for the 900 MHz block of release 1.2. A chip that may take
either block at this place must hold its own drop to 1.75%. Layout 11 takes 103.9 mW on the workload
and drops 0.98% on VDD and 0.97% on VSS (run grade-1). Its scan_en tree reaches the clock gates'
test enables, its tightest endpoints, 1.09 ns after the port at SS, against 0.99 ns in the
ECO layout, and the flop enables with the least slack 1.07 to 1.08 ns after it, against
1.12 ns (run release-1.3).

TICK counts core_clk cycles, and a core reset returns it to 0x100000, which is a 1.05 ms
tick at 1 GHz against 1.17 ms at 900 MHz. Until TICK is written, the timeout after a core
reset is therefore about 10% shorter. The chip's software must write TICK after every core
reset, with 10/9 of the 900 MHz setting to keep the same tick. The longest tick is
16.8 ms, so a 900 MHz setting above 15,099,493 has no equal.

The core reset minimum stays 32 core_clk cycles, which at 1 GHz is 32 ns, exactly four
ring_clk cycles. The ring side still sees every core reset, because core_in_reset stays
high through the 64-cycle clear that follows it (Catmint-FRU specification, section 1 GHz
speed grade), so the chip needs no longer reset. ring_rst_n keeps its minimum of 4
ring_clk cycles.
