Catmint-FRU integration notes
=============================

``catmint_fru`` is one hardened block in ASAP7, 132.84 x 531.36 um, that sits between the
header parser on its west edge and the flow-analysis engine on its east edge, with the
register ring on its south edge. It runs on core_clk at 900 MHz and on the ring's own
125 MHz ring_clk, and holds 13 SRAM macros. Release 1.8 is the repaired revision of the
design. It meets the sustained rates that releases 1.0 to 1.3 miss (runs rates-1 and
rev2-1), also on the orders of the workload that release 1.4 misses (run rev2-2), on the
random orders on which release 1.5 loses a payload slot (run rev2-3) and on those on which
release 1.6 still loses one (run rev2-4). Its drain's reorder buffer holds 32 rows instead
of 16, so the bench's orders on which release 1.7 drops datagrams pass (run rev2-5). Longer
orders of that kind still drop some, which is an open fault (Catmint-FRU specification,
section Drain and egress). It comes as two layouts that drop into the same place: layout 20
for a chip whose ingress pipes run at 900 MHz, and layout 21 for one whose pipes run at
1 GHz. These notes describe layout 20, and section `1 GHz speed grade`_ gives what differs
for layout 21. Both keep the outline, pins, pin order, macro places, power grid and scan
plan of layout 10. Release 1.8 replaces release 1.7, and a chip that integrated release
1.7, or one of releases 1.2 to 1.6 before it, finds what changes in section
`Changes from releases 1.2 to 1.7`_.
What the ports do is in the Catmint-FRU interface document.

.. image:: images/catmint_fru_floorplan.png
   :width: 150
   :alt: floorplan of layouts 20 and 21, SRAMs by role

The picture shows the floorplan of layouts 20 and 21, which is that of layout 10, with north
up: column A of context, hole-list and timer memories on the west, the eight payload banks
in column B, the standard-cell area in green and the M8 and M9 supply straps in grey.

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
layouts 20 and 21 all 1,377 pins agree (run rev2-5). The groups along each edge are:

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
the extracted parasitics of layout 20 and the 5% derate of the constraints (late arrivals
with the late derate, early ones with the early derate). They come from
``make rev2-clock-report`` on layout 20 (run rev2-5), one corner a session. The skew is
the spread of the late arrivals. Port registers are those whose data comes from an input or
reaches an output of the clock's own interface.

======================== ====== ============== ========= ========= ==============
Registers                Corner Late (ps)      Mean (ps) Skew (ps) Early (ps)
======================== ====== ============== ========= ========= ==============
core_clk, all 41,407     SS     341.2 to 380.1 361.3     38.9      295.6 to 335.4
core_clk, all 41,407     FF     208.3 to 243.3 225.8     35.0      181.9 to 212.8
core_clk, 1,920 at ports SS     347.8 to 371.8 361.9     24.0      302.1 to 324.6
core_clk, 1,920 at ports FF     211.0 to 239.8 227.9     28.8      183.3 to 212.0
core_clk, the 13 SRAMs   SS     352.9 to 378.9 364.7     26.0      309.1 to 335.4
core_clk, the 13 SRAMs   FF     221.4 to 236.4 227.3     15.0      194.9 to 209.4
ring_clk, all 152        SS     216.0 to 228.1 223.2     12.1      192.0 to 202.5
ring_clk, all 152        FF     146.8 to 154.1 150.8     7.3       130.5 to 137.1
ring_clk, 96 at ports    SS     216.0 to 228.1 223.3     12.1      192.0 to 202.5
ring_clk, 96 at ports    FF     146.8 to 154.1 150.8     7.3       130.5 to 137.1
======================== ====== ============== ========= ========= ==============

Sign-off, which takes the arrivals without the derate, measured the core_clk latency of
layout 20 at 338.0 ps at SS and 213.2 ps at FF, with a skew of 38.3 ps and a port skew of
12.4 ps at SS (17.1 ps at FF), and the ring_clk latency at 214.7 ps at SS (run rev2-5).

Every port budget counts from the mean clock arrival at our port registers, not from the
clock pin. The top must therefore clock the parser's and the engine's boundary registers
about 362 ps (SS) or 228 ps (FF) after core_clk reaches our pin, and the ring nodes next
to us about 223 ps (SS) or 151 ps (FF) after ring_clk does. Any difference comes out of the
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

Scan is full, with SDFH flops, 41,546 in all in layout 20, in 17 chains. Chain k runs from
scan_in[k] to scan_out[k]. The lengths come from layout 20's chain list (run rev2-5):

============================== ========= ====== ========
Chain                          Clock     Flops  Scan-out
============================== ========= ====== ========
0 to 6, 8 to 14                core_clk  2,587  inverted
7, 15                          core_clk  2,588  true
16                             ring_clk  152    true
============================== ========= ====== ========

The chains are stitched by location after the first global placement. Each chain takes a
strip of the core and starts as a snake north along its west half and back south along its
east half, so both ends lie near the scan pins on the south edge. The order is then improved
so that neighbours share a clock gate where the wire allows: 16,906 of the 41,378 core_clk
links join flops behind two gates, and the scan wire of the routed layout is 61,935 um
(``make rev2-scan-links``, run rev2-5).
No chain starts or ends on the first flop of a synchronizer.

Each stage takes its scan input from the previous flop's QN, so the data is inverted once
for every flop it passes. A bit shifted into chain k leaves scan_out[k] after as many
shift cycles as the chain has flops, inverted when that number is odd (the 14 core_clk
chains of 2,587 flops) and unchanged when it is even. The chain list is
``catmint_fru.scan_chains.txt`` beside the routed netlist, written when the chains are stitched. It gives chain, clock,
position from scan_in and flop name, one flop a line, and must be sent with the views.

Each chain stays inside one clock domain, so no scan path crosses between clocks and no
lockup latch is needed. Within a domain every scan link is a flop-to-flop path on one
clock tree, timed for hold in the shift mode like any other path (worst shift hold slack
+11.7 ps at FF on layout 20, run rev2-5).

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

scan_en reaches 42,235 enable pins (the 41,546 flops and the 689 clock gates) through a
buffer tree in three levels, built by location when the chains are stitched and repaired
for slew and load after the clock tree and after global routing. scan_en is held constant
in both modes, so no mode times it. Timed on layout 20's routed netlist and SPEF with
OpenSTA, without derate (``make rev2-scan-en-delay``, scripts/scan_en_delay.tcl), scan_en
reaches the test enables of the clock gates, its tightest core_clk endpoints at both
corners, 1.42 ns after the pin at SS and 0.73 ns at FF (run rev2-5). The report lists only
the endpoints with the least slack, so for layout 20 the delay to the core_clk flop enables
was not measured. The ring_clk flop enables are reached 1.32 ns after the pin at SS. One
shift cycle between a change of scan_en and the next clock edge is therefore ample for
every endpoint that was measured.

A shift simulation of layout 20's routed netlist with its chain list passed through all 17
chains and failed, as it must, with one link cut (run rev2-5). Of the test modes only
shift has constraints, so capture is not timed, and the project holds no test patterns.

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

============================= ============================================= ====================
Analysis                      Feed                                          Drop, VDD / VSS
============================= ============================================= ====================
layout 20, sign-off drop      one point a bump, bumps 50 um apart           1.25% / 1.34%
check (run rev2-5)            on each rail (the assumption above)           (8.7 / 9.4 mV)
layout 21 (1 GHz), sign-off   one point a bump, bumps 50 um apart           1.18% / 1.24%
drop check (run rev2-5)       on each rail                                  (8.3 / 8.7 mV)
layout 7, sign-off drop       one point a bump, bumps 50 um apart           1.19% / 1.33%
check (run ir-1)              on each rail                                  (8.3 / 9.3 mV)
layout 7, sign-off drop       ideal supplies over the 36 M9 pin straps      0.79% / 0.94%
check (run ir-1)                                                            (5.6 / 6.6 mV)
============================= ============================================= ====================

Under the bump feed layout 20 takes 1.34% of the supply on its worse rail (VSS, at a
logic gate just west of payload bank 6 of column B, x = 65.3 um, y = 112.3 um), which
leaves the chip 1.66% between its supply and our M9 straps. Layout 21 drops less
(see `1 GHz speed grade`_). If the chip's bumps lie elsewhere, the block's drop
must be analysed again with those points (scripts/bump_sources.py takes the pitch). The
flow's own drop analysis uses its tool's default feed and is not a figure for the chip (run
ir-1).

Sign-off put the workload power of layout 20 at TT at 100.75 mW, of which 71.7 mW is in the
SRAMs (their Liberty power and the stated macro power) and 6.1 mW in the clock tree (run
rev2-5).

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

Hold is where the top has least room. Our worst hold slack in layout 20 is +11.7 ps at FF in
both the functional and the shift mode, after the 8 ps hold uncertainty (run rev2-5),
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

``make rev2-handoff`` writes the views of layout 20 into ``build/rev2/handoff/`` from its
routed database, and ``make rev2-1ghz-handoff`` those of layout 21 into
``build/rev2_1ghz/handoff/`` (see `1 GHz speed grade`_). The router opens the database
twice, once with only the SS cell libraries loaded and once with only the FF ones, because
with both corners in one session the fast model took the slow clock-to-output. Each session reads the functional constraints with propagated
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
time and checksum. Views count as the released block only when that database is one of
these two (run rev2-5):

========= ===================================================================
Layout    sha256 of 6_final.odb
========= ===================================================================
layout 20 a887187dd1c62baca675b83ccfe427d345e392c57e83a8c1952bb1dd22eebad0
layout 21 41c5d1e036638ba8bdb440181db1830ee08fd21a584685c17df242abe815a4a5
========= ===================================================================

Layouts 20 and 21 are both signed off (run rev2-5).

Any set made from another database must be made again before it is sent. At the end the
hand-off target checks the views against each other, against the routed DEF (outline, pins
and layers, FF delays below SS) and against the committed pin order. For both layouts all
1,377 pins are in the netlist, the LEF and both models, the FF delays are 0.50 to 0.71 of
SS, and the GDS among the views is the one that sign-off checked (run rev2-5). The chain
list is not among the views and must be sent with them (see `Scan`_).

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
* The sign-off deck runs on a draw of 152 of the die's 756 windows. On layouts 20 and 21
  the default draw passed with no judged marker (run rev2-5), and the other 604 windows of
  each, most of them over the SRAMs, were not checked. Eight draws on layout 7 passed with
  none either, and together they covered 411 windows (54.4%, run drc-1). Every marker found
  lies in a rule that the kit's stock blocks break too, which the check does not judge
  (155,991 markers in 13 rules in layout 20's draw and 147,840 in 15 rules in layout 21's,
  most of them via arrays under the supply straps).
* Equivalence holds with scan_en low, because scan is stitched in layout. In the RTL
  comparison of layout 20, 26 of 127,620 compare points rest on 20,000 random cycles rather
  than proof (run rev2-5), and 26 of 127,620 in that of layout 21.

1 GHz speed grade
-----------------

Layout 21 is release 1.8's block for a chip whose ingress pipes run at 1 GHz. It is layout
20's design, the repaired RTL of release 1.8, synthesized, placed and routed again for
core_clk at 1.000 ns at SS with the flow settings of layout 11, and 30 registers of the
buffer manager's edge-slot planner (``u_buffer.edge_read``, ``edge_addr`` and
``edge_bank``) take their clock two buffers later. It is a drop-in for the 900 MHz block.
The outline (132.84 x 531.36 um), the 1,377 signal pins with their order, layers and
positions, the macro places and the power grid with its 36 M9 supply pins are those of
layout 20, and the grade's sign-off holds ports, pins, pin order and outline to layout 20's
DEF. The ports behave the same in every cycle. Everything in these notes holds for layout
21, except what this section gives. Layout 21 replaces layout 19 of release 1.7.

========= ======== ======== =========================
Clock     func     shift    Uncertainty (setup, hold)
========= ======== ======== =========================
core_clk  1.000 ns 10 ns    30 ps, 8 ps
ring_clk  8 ns     10 ns    250 ps, 8 ps
========= ======== ======== =========================

The port budgets are those of section `Port budgets`_, counted from the mean clock
arrival at our port registers as before. Layout 21 has a clock tree of its own, so the
top must clock the parser's, the engine's and the ring nodes' boundary registers at layout
21's mean arrivals, not at layout 20's. ``make rev2-1ghz-clock-report`` gives them in the
same way as for layout 20 (run rev2-5):

======================== ====== ============== ========= ========= ==============
Registers                Corner Late (ps)      Mean (ps) Skew (ps) Early (ps)
======================== ====== ============== ========= ========= ==============
core_clk, all 41,407     SS     358.0 to 449.0 381.5     90.9      309.7 to 386.8
core_clk, all 41,407     FF     212.4 to 267.9 230.6     55.5      184.4 to 232.3
core_clk, 1,920 at ports SS     359.8 to 397.8 383.6     37.9      311.7 to 347.1
core_clk, 1,920 at ports FF     217.3 to 242.4 232.5     25.1      189.5 to 213.0
core_clk, the 13 SRAMs   SS     378.6 to 408.5 391.4     29.9      328.6 to 358.1
core_clk, the 13 SRAMs   FF     225.5 to 245.5 234.4     20.1      198.3 to 215.3
ring_clk, all 152        SS     214.3 to 227.8 221.1     13.5      187.0 to 199.7
ring_clk, all 152        FF     130.0 to 143.1 137.6     13.1      114.3 to 125.4
ring_clk, 95 at ports    SS     214.4 to 227.8 221.1     13.3      187.0 to 199.7
ring_clk, 95 at ports    FF     130.0 to 143.1 137.5     13.1      114.3 to 125.4
======================== ====== ============== ========= ========= ==============

The top must therefore clock the parser's and the engine's boundary registers about 384 ps
(SS) or 233 ps (FF) after core_clk reaches our pin, and the ring nodes about 221 ps (SS) or
138 ps (FF) after ring_clk does. Sign-off, without the derate, measured layout 21's
core_clk latency at 355.4 ps at SS and 216.7 ps at FF, with a skew of 79.1 ps and a port
skew of 19.0 ps at SS, and the ring_clk latency at 209.0 ps at SS. Its worst hold slack is
+9.1 ps at FF in both modes (run rev2-5). The bound on the register ring crossing and on
the two reset pins is one core_clk period, 1,000 ps.

``make rev2-1ghz-handoff`` writes the grade's views into ``build/rev2_1ghz/handoff/`` from
layout 21, in the same way and with the same file names as for the 900 MHz block
(``catmint_fru_ss.lib``, ``catmint_fru_ff.lib``, ``catmint_fru.lef`` and the rest of
section `Hand-off views`_). Its ``catmint_fru.sdc`` gives core_clk at 1.000 ns, and the
models are timed at that period. Because the names are the same, the first line of the
manifest tells the two sets apart, and for the grade it must name layout 21's database
(see `Hand-off views`_).

Layout 21 keeps the scan plan, and its chains have the lengths and scan-out polarity of
layout 20's in section `Scan`_ (41,546 flops, run rev2-5). They are stitched again,
so the order of the flops is that of layout 21's own chain list, which must be sent with
its views. A shift simulation of layout 21's routed netlist with that list passed through
all 17 chains and failed, as it must, with one link cut. Of its 41,378 core_clk links,
16,684 join flops behind two gates, and its routed scan wire is 62,097 um. Its scan_en tree
reaches the test enables of the clock gates 1.84 ns after the pin at SS (1.42 ns in layout
20) and 0.93 ns at FF. The ring_clk flop enables are reached 1.62 ns after the pin at SS,
against 1.32 ns in layout 20. All of these are well within a shift cycle. The report lists
only the endpoints with the least slack, so the delay to the core_clk flop enables was not
measured for layout 21 (run rev2-5).

The grade aims at no more than 109 mW on the workload at TT, and its static drop under the
same bump feed stays within 1.25% on each rail (Catmint-FRU specification, section 1 GHz
speed grade). Layout 21 takes 108.16 mW on the workload, of which 75.3 mW is in the SRAMs
and 6.9 mW in the clock tree, and drops 1.18% on VDD and 1.24% on VSS (8.3 and 8.7 mV), the
latter at a buffer just west of payload bank 6 (x = 64.5 um, y = 136.6 um), so it meets
both aims, with little to spare (run rev2-5). The chip keeps 1.75% of the 3% between its
supply and our M9 straps for the grade, but only 1.66% for layout 20 (see `Power`_), so a
chip that may take either block at this place must hold its own drop to 1.66%.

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

Changes from releases 1.2 to 1.7
--------------------------------

A chip that integrated release 1.7 takes layout 20 in the place of layout 18 and layout 21
in the place of layout 19. One that integrated layout 16 or 17 of release 1.6, layout 14 or
15 of release 1.5, layout 12 or 13 of release 1.4, the ECO layout of release 1.2 or layout
11 of release 1.3 takes layout 20 or layout 21 in the same way. The ports, pins, pin order,
outline, supply pins and power grid, registers, resets and port budgets do not change, so
the chip's floorplan, connections and constraints stay as they are.

For a chip that integrated release 1.7, the only change at the ports is in the cycles in
which beats leave the egress, as the next paragraph says. The views, the database checksums
of section `Hand-off views`_ and the chain list must be replaced. Each layout has a clock
tree of its own, so the mean arrivals at our port registers move and the top must balance
its boundary registers again. It must clock the parser's and the engine's boundary
registers about 362 ps (SS) after core_clk reaches our pin rather than about 441 ps, and
the ring nodes about 223 ps after ring_clk rather than about 95 ps (see `Clocks`_). For
layout 21 against layout 19 these become about 384 ps rather than 355 ps and about 221 ps
rather than 159 ps (see `1 GHz speed grade`_). Layout 20 drops 1.34% on its worse rail,
against 1.27% for layout 18, so the chip's share of the 3% shrinks from 1.73% to 1.66% (see
`Power`_), while for layout 21 it stays at 1.75%. Release 1.8 has 4,874 more flops, 4,096
of them in the added rows of the drain's reorder buffer, so the core_clk chains now hold
2,587 or 2,588 flops, against 2,282 or 2,283, and chains 0 to 6 and 8 to 14 invert their
scan-out where the odd-numbered chains did. Test patterns must therefore be made again.

Release 1.8 changes only the cycles in which beats leave the egress. The drain's reorder
buffer holds 32 rows instead of 16, so its bank reads run further ahead of the egress, and
while payload writes and edge reads keep a bank taken the egress waits in fewer cycles
(Catmint-FRU specification, section Drain and egress). On the four bench orders of
datagrams of one 56-byte and four 64-byte fragments, with the fragments at even places sent
first, the egress loses 38 to 106 cycles at 1.000 ns where release 1.7 lost 431 to 572 and
dropped datagrams (run rev2-5). None of the rules change. The interface document now gives
the wait for taken banks for every row of a record, not only for its first, and sets no
bound on it (Catmint-FRU interface, section Metadata and handshake). An engine that keeps
to the valid/ready rules needs no change. Longer orders of the same kind can still lose
egress cycles until datagrams are dropped with reason BUFFER_OVERFLOW, so that fault stays
open.

For a chip that integrated release 1.6, the ports change in the cycles in which payload
beats are taken and in which beats leave the egress, as the paragraphs on releases 1.7 and
1.8 say. The views, the checksums and the chain list must be replaced here too. The top
must clock the parser's and the engine's boundary registers about 362 ps (SS) after
core_clk reaches our pin rather than about 454 ps, and the ring nodes about 223 ps after
ring_clk rather than about 110 ps. For layout 21 against layout 17 these become about
384 ps rather than 364 ps and about 221 ps rather than 177 ps. Layout 20 drops 1.34% on its
worse rail, against 1.52% for layout 16, so the chip's share of the 3% grows from 1.48% to
1.66%. The core_clk chains now hold 2,587 or 2,588 flops, against 2,281 or 2,282, and
chains 0 to 6 and 8 to 14 invert their scan-out where chains 0, 5 and 10 did, so test
patterns must be made again.

For a chip that integrated release 1.5, the ports change in the cycles in which payload
beats are taken and in which records and their beats leave, as the paragraphs on releases
1.6 to 1.8 say. The views, the checksums and the chain list must be replaced here too. The
core_clk tree is longer, because the tree builder hangs each clock gate off the common tree
with a subtree below it, and release 1.8 has 689 gates against 292. Sign-off measured the
core_clk latency of layout 20 at 338.0 ps at SS, against 298.3 ps for layout 14, and its
ring_clk latency at 214.7 ps, against 66.6 ps (runs rev2-5 and rev2-2). The top must
therefore clock the parser's and the engine's boundary registers about 362 ps (SS) after
core_clk reaches our pin rather than about 311 ps, and the ring nodes about 223 ps after
ring_clk rather than about 70 ps. For layout 21 against layout 15 these become about 384 ps
rather than 345 ps and about 221 ps rather than 73 ps. The core_clk chains now hold 2,587
or 2,588 flops, against 2,259 or 2,260, and chains 0 to 6 and 8 to 14 invert their scan-out
where chains 0 and 8 did, so test patterns must be made again.

At the ports, release 1.5 changes only the cycles in which the block takes a descriptor or
starts an expiry. Its metadata queue holds 72 records, and the address pairs of waiting
records are read back from the address pair SRAM, so the block now also holds descriptors
back when it must first read back the pairs of records waiting at the egress, and, once the
egress has held a beat back in the last 32 cycles, while 15 metadata credits are out. The
rules are in the Catmint-FRU interface document, sections Handshake and Metadata and
handshake. A parser and an engine that keep to the valid/ready rules of that document need
no change.

Release 1.6 changes only the cycles in which payload beats are taken and in which records
leave. After the block has
run out of planned beats, it waits until six beats are planned, or no more can be planned
yet, before it takes more than the two beats that its port holds, so in_pay_ready can stay
low a few cycles longer than in release 1.5 (Catmint-FRU interface, section Payload flow
control). In that section's example, a four-beat fragment offered to an otherwise idle
block, the last two beats are now taken in cycles n+17 and n+18, a cycle later than in
release 1.5. A record also leaves a cycle later after the last payload write of its
datagram, because it goes to the drain with that write, which is now made two cycles after
the beat is taken (Catmint-FRU specification, section Payload writes). With the same input
and the same clock phases, a one-beat datagram whose descriptor is taken in cycle n by an
idle block leaves in cycle n+23 or n+24, depending on the slot parity of its descriptor,
where release 1.5 sends it in n+22 or n+23, and the example of the release of a context
(Catmint-FRU interface, section Where requests meet) moves by the same cycle.
A parser that keeps to the valid/ready rules needs no change. A ready record
can wait a cycle or two while payload writes and edge reads take the banks of its first row
(section Metadata and handshake). Release 1.5 does the same, although its interface promised
no idle cycle between ready records.

Release 1.7 changes only the cycles in which payload beats are taken. After the block has
run out of planned beats, a beat that is not the last of its fragment now waits until eight
beats are planned (the whole plan queue), until no more can be planned for want of room in
the plan queue or of free edge slots, or until no fragment waits to be planned and none is
between D1 and D6 of the context pipeline, and for at most 16 cycles after the first of
those beats was planned (Catmint-FRU specification, section Payload writes). At the start of
a stream of several-beat fragments in_pay_ready can therefore stay low a few cycles longer
than in release 1.6. The wait lasts 8 to 10 cycles in a stream at the full rate and at most
16 cycles in a sparser one (Catmint-FRU interface, section Payload flow control). Fragments
of one beat do not wait. The example of that section is unchanged, with the last two beats
taken in cycles n+17 and n+18, and a one-beat datagram's record leaves in the same cycle as
in release 1.6. A parser that keeps to the valid/ready rules needs no change.

From release 1.4 releases overlap, one starting every 2 cycles at most, and a context's way
and pages are free 5 cycles after the last beat of its record is presented (section Where
requests meet). Releases 1.2 and 1.3 served one release at a time, about 7 cycles each, so a
way could stay taken longer after its record.

Release 1.8 has 41,546 flops and 689 clock gates, against release 1.7's 36,672 flops and
641 gates, release 1.6's 36,661 flops, release 1.5's 36,310 flops and 292 gates and
release 1.4's 27,012 flops. Layout 20 has 161,124 cells after routing, and its standard
cells take 64.0% of the core at the floorplan (run rev2-5), against 60.6% in releases 1.6
and 1.7, 61.0% in release 1.5, 54.5% in release 1.4 and the plan's 53%. That miss is
listed as pending. The outline was kept, because it was fixed at RTL freeze and the chip's
floorplan rests on it. A chip that integrated release 1.4 or an earlier one must also
replace the views, the checksums and the chain list, and make test patterns again for
chains that are about half as long again as its own. These figures differ (layouts 20 and
21 from run rev2-5, layouts 18 and 19 from run rev2-4, layouts 16 and 17 from run rev2-3,
layouts 14 and 15 from run rev2-2, layouts 12 and 13 from run release-1.4, the earlier ones
from runs release-1.1 to release-1.3 and grade-1):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO layout (1.2)
     - layout 12 (1.4)
     - layout 14 (1.5)
     - layout 16 (1.6)
     - layout 18 (1.7)
     - layout 20 (1.8)
     - layout 11 (1.3)
     - layout 13 (1.4)
     - layout 15 (1.5)
     - layout 17 (1.6)
     - layout 19 (1.7)
     - layout 21 (1.8)
   * - flops, chain lengths
     - 26,127, 1,620 to 1,636
     - 27,012, 1,678 or 1,679
     - 36,310, 2,259 or 2,260
     - 36,661, 2,281 or 2,282
     - 36,672, 2,282 or 2,283
     - 41,546, 2,587 or 2,588
     - 26,127, 1,623 or 1,624
     - 27,012, 1,678 or 1,679
     - 36,310, 2,259 or 2,260
     - 36,661, 2,281 or 2,282
     - 36,672, 2,282 or 2,283
     - 41,546, 2,587 or 2,588
   * - core_clk boundary registers, SS (FF)
     - 318 (184) ps
     - 317 (194) ps
     - 311 (201) ps
     - 454 (249) ps
     - 441 (247) ps
     - 362 (228) ps
     - 300.3 ps at SS
     - 353 (218) ps
     - 345 (210) ps
     - 364 (217) ps
     - 355 (206) ps
     - 384 (233) ps
   * - ring_clk boundary registers, SS (FF)
     - 75 (45) ps
     - 85 (49) ps
     - 70 (42) ps
     - 110 (60) ps
     - 95 (52) ps
     - 223 (151) ps
     - 234.1 ps at SS
     - 74 (45) ps
     - 73 (44) ps
     - 177 (109) ps
     - 159 (92) ps
     - 221 (138) ps
   * - drop, worse rail, and the chip's share
     - 1.07%, 1.93%
     - 1.19%, 1.81%
     - 1.56%, 1.44%
     - 1.52%, 1.48%
     - 1.27%, 1.73%
     - 1.34%, 1.66%
     - 0.985%, 1.75%
     - 1.08%, 1.75%
     - 1.02%, 1.75%
     - 1.19%, 1.75%
     - 1.09%, 1.75%
     - 1.24%, 1.75%
   * - power, workload at TT
     - 98.5 mW
     - 99.6 mW
     - 104.9 mW
     - 98.06 mW
     - 98.57 mW
     - 100.75 mW
     - 103.9 mW
     - 106.7 mW
     - 112.1 mW (aim 109 mW)
     - 103.35 mW (aim 109 mW)
     - 103.87 mW (aim 109 mW)
     - 108.16 mW (aim 109 mW)
   * - scan_en to the clock gates at SS
     - 0.99 ns
     - 1.20 ns
     - 1.20 ns
     - 0.91 ns
     - 1.87 ns
     - 1.42 ns
     - 1.09 ns
     - 1.67 ns
     - 1.34 ns
     - 1.28 ns
     - 1.73 ns
     - 1.84 ns
   * - worst hold slack at FF
     - +2.2 ps
     - +0.4 ps
     - +3.7 ps
     - +2.6 ps
     - +3.0 ps
     - +11.7 ps
     - +3.2 ps
     - +2.3 ps
     - +5.2 ps
     - +7.8 ps
     - +9.0 ps
     - +9.1 ps
