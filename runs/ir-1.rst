ir-1: static IR drop under two feeds, and a stronger M8/M9 grid
================================================================

The sign-off drop check fed the grid of layout 6 (route-1) over its twelve M9 pin straps and
read 0.82%. The flow's own analysis of the same layout read 3.8% on VDD and 3.9% on VSS. This
run finds where each analysis fed the grid, analyses the grid under a stated bump feed, finds
where the drop sits, and strengthens M8 and M9.

The flow's own figure
---------------------

The final report of the flow runs the router's drop analysis with no source file. It then
makes its own feed points: bumps of 70 um on a 140 um grid, of which one in three feeds the net
(the analysis' defaults, from its command help). On a die 132.84 um wide that is a few bumps for
each rail, at the slow corner (0.63 V) and with the tool's own power estimate (106 mW, default
activity). That is why it read 3.8%. It is not the chip's feed, and the figure is not used.

Feeds
-----

Two feeds were analysed with the sign-off command (``--only power,ir``, each with its own out
folder), at the sign-off workload's power at TT, 98.5 mW including the specification's SRAM
power:

* **pins**: ideal supplies over the whole length of every M9 strap, as the block's pins. This
  is the sign-off's own default.
* **bumps**: the chip's assumption, stated in the integration notes. The chip's bumps sit on a
  50 um grid for each rail, VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um in the
  block's coordinates, 33 for each rail. Each bump feeds its rail at one point, a 1.6 um square
  on the nearest M9 strap of that rail at the bump's height. Spreading a bump's current through
  its pad over several straps would read lower, so one point a bump is the pessimistic model.
  scripts/bump_sources.py writes the points from the routed DEF into
  signoff/catmint_fru.bumps.toml, which the sign-off configuration includes, so the sign-off
  now judges the bump feed. ``make check-routed`` fails if that file does not match the layout.

Layout 6 under the bump feed failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 792 s
           fail drop/VDD: 3.6249 % (at most 3), 25.4 mV at _124919_ (65.799, 226.53)
           pass drop/VSS: 2.3487 % (at most 3), 16.4 mV at u_buffer.u_pages.next[18][3]$_SDFFE_PP0P_ (129.411, 375.84)

Where the drop sits
-------------------

The drop map (scripts/ir_map.py on the check's voltage file) put the worst drop in the middle
third of the die (y = 130 to 310 um), in the centre channel next to column A and along the
west edge of banks 4 and 5, at 20 to 25 mV on VDD. North of the macros (y above 460 um) it
fell below 3 mV, and at the south edge to 3 to 6 mV. With the pin feed the worst point of the
same layout was bank 4's SRAM itself at 5.8 mV, so the SRAM straps on M5 and the rails below
take only about 0.8% of the supply.

To find the layer, scripts/ir_probe.tcl repeats the analysis in OpenROAD with the kit's
resistances, the sign-off's instance powers and the same feed points. It read 3.62% on VDD,
the sign-off's figure. Then the resistance of one group of layers at a time was cut to 1%:

============================================== ============
Layout 6, VDD, bump feed                       Drop
============================================== ============
as built                                       3.62%
M8, V8 and M9 at 1% of their resistance        0.75%
M5 to M7 and their vias at 1%                  1.43%
M1 to M4 and their vias at 1%                  3.17%
feed points moved onto the nearest M8 crossing 1.77%
M8 and M9 straps 8 um wide (not legal)         1.42%
============================================== ============

So about 2.9 of the 3.6 points were the spread of each bump's current from one point through
the top straps. M9 and M8 are 0.401 ohm a square in the kit, so a 1.6 um strap has 0.25 ohm
for every um, and with one strap of each rail every 21.6 um the mesh had 5.4 ohm a square for
each rail. The rails and vias at the cells (M1 to M4) took about half a point.

Fix
---

M8 and M9 carry power only, so they cost no signal track. The deck allows at most 2 um of
width on them (M8.W.5, M9.W.5) and asks 1 um between wide edges. flow/pdn.tcl now draws both
with straps 2.0 um wide, 1.6 um apart, at a 7.2 um pitch for each rail (18 straps of each rail
on M9, which are the supply pins). That lowers the mesh to 1.4 ohm a square for each rail.
Nothing else changed. The layout was rebuilt from the floorplan on (layout 7, flow of commit
6322a55). The new straps moved every cell a little in placement, so layout 7 is a new layout
and needs its own sign-off (runs release-1.0 and signoff-4).

Results
-------

============================== ================= ================= =======================
Analysis                        Layout 6          Layout 7          Run
============================== ================= ================= =======================
sign-off, bump feed, VDD        3.62% (fail)      1.19% (8.3 mV)    ir-1
sign-off, bump feed, VSS        2.35%             1.33% (9.3 mV)    ir-1
sign-off, pin feed, VDD         0.82%             0.79% (5.6 mV)    ir-1
sign-off, pin feed, VSS         0.78%             0.94% (6.6 mV)    ir-1
flow's own, VDD / VSS           3.82% / 3.86%     2.38% / 2.35%     route-1, ir-1
============================== ================= ================= =======================

On layout 7 the worst point under both feeds is the core_clk leaf buffer clkbuf_leaf_14_core_clk
at (64.96, 163.35), in the centre channel beside column A. The map is flat to within a factor
of two over the middle of the die (3 to 6 mV on VDD), so what is left is local: the rails and
vias under dense logic and clock buffers. Under the bump feed the block takes 1.33% of the
supply on its worse rail, which leaves the chip 1.67% for its supply, package and bumps down to
our M9.

Not checked: the drop with the chip's real bump map, which is not known here; current density,
for which ASAP7 gives no limits; the SRAMs' own drop, since their power is the specification's
estimate and their views are abstracts.
