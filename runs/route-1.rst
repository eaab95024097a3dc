route-1: first pass to GDS
==========================

The RTL of commit 6e76165 (HOLES = 6, unchanged since place-3) taken from placement through the
clock tree, global and detailed routing, an ECO on the routed database, fill and the GDS merge.
Six layouts were made in this pass, each one from the database of the stage that changed. The
last of them, layout 6, is the design as it stands at commit af38028; layout 5 is the one that
the whole sign-off run signoff-1 reads.

.. image:: ../doc/images/catmint_fru_routed.png
   :width: 130
   :alt: routed layout, M5 and M6 only

The picture shows M5 (vertical) and M6 (horizontal) of layout 6. The dense middle band is the
centre channel and column B, where the payload crosses to the banks and the drain on M6.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - what it showed
   * - 1
     - tree, routing and final stage added to the flow
     - global routing without overflow against the real tracks (233 edges over the 0.25
       adjustment, all with free tracks, mostly on M6); detailed routing left 11 violations,
       a short and spacing at the lowest read-data pin of every stacked SRAM
   * - 2, 3
     - 0.96 um between stacked SRAMs; own names for the scan-enable tree's nets
     - detailed routing with no violation; the sign-off netlist reader had stopped on a net and
       a buffer of one name (``scan_en_tree_0_0``)
   * - 4
     - ECO on the routed database, both corners loaded
     - func hold from -43.4 to +11.6 ps in the flow's own reading, setup +8.4 ps
   * - 5
     - slew repair of the scan-enable tree with its case analysis off
     - 51 slew and 2 load violations repaired after the tree
   * - 6
     - ECO once more at each corner alone
     - hold before repair -43 ps (FF), -36 ps (TT), -27 ps (SS), which the two-corner session
       had not seen; after it +11, +20 and +31 ps, setup at SS +32.8 ps, no routing violation

Layout 3 went through most of a whole sign-off run (stopped after 2 h 10 min to make room for
layout 5's). Its findings, in short:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 72 pins over; worst scan_en_tree_1_35/A 0.4047 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
         fail hold/func/FF: -0.013117 ns (at least 0), in_desc_ident[15] to u_ingress.g_entry[1].entry[85]$_DFF_P_/D; 193 of 54299 endpoints miss
         fail hold/shift/FF: -0.001032 ns (at least 0), u_drain.g_meta[6].entry[322]$_DFF_P_/QN to u_drain.output_beat[333]$_DFF_P_/SI

All other checks that finished passed: size, design, structure, grid, lvs, crossings,
placement, equiv, parasitics, corners, power, macros, ir, rtl, bench, routing and coverage. Its
DRC windows held about 40,000 items of the kit's deck, most of them via-width rules
(V5.M6.AUX.2 14,107, V4.M5.AUX.2 5,576, V7.M8.AUX.2 5,432) and parallel-run rules on M4 and M5
(M4.S.5 3,862, M5.S.5 970). The flow's own DRC check passes, so the router's rules and the deck
differ; this is open.

The input-port hold misses survived layout 4's ECO (198 endpoints at FF, down to -13.4 ps, in a
timing-only sign-off run of layout 4): the ports are timed from the mean clock arrival through a
reference pin, and with the slow and fast corners loaded in one session the flow read that
reference wrong at the fast corner. Layout 6 repairs each corner in a session of its own.

Figures of layout 6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without fill, tap and decap)
     - 88,125 floorplan, 103,580 placed, 115,784 tree, 126,952 global route, 131,610 routed
   * - disallowed instances
     - 0 at every stage
   * - SLVT share
     - 1.3% floorplan, 7.1% placed, 6.9% tree, 7.0% global route, 6.7% routed
   * - core_clk insertion, SS (rising edge, late)
     - 298.6 to 338.1 ps, mean 317.0, skew 39.5 ps
   * - core_clk insertion, FF (rising edge, late)
     - 172.3 to 212.0 ps, mean 187.4, skew 39.7 ps
   * - SRAM clock pins, SS
     - 309.8 to 333.0 ps, mean 317.9
   * - port registers, SS / FF
     - 298.9 to 337.8 ps (mean 317.9) / 173.0 to 204.2 ps (mean 190.8)
   * - ring_clk insertion, SS
     - 74.1 to 76.3 ps
   * - detailed-route violations
     - 0 (the router's own check)
   * - IR drop, the flow's own analysis
     - 3.8% (VDD), 3.9% (VSS); the sign-off IR check of layout 3 passed
   * - scan shift, gate level
     - all 17 chains (16 of 1,620 or 1,621 flops, one of 152), SCAN PASS
   * - latency on the routed netlist
     - 9 cycles, limit 10
   * - floorplan check on the routed DEF
     - 8 of 8 pass (utilization, outline, macros, orientation, keep-outs, pins, layers, chains)

SRAM clocking
-------------

The plan's third risk suggests clocking the SRAMs a little ahead of their flops to save hold
buffers at their 2,300 inputs. The tree builder put the macros on the common tree, and they
arrive with the flops (mean 317.9 against 317.0 ps at SS). We counted the buffers in front of
SRAM inputs in layout 1: 2,440, against about 17,400 in front of scan inputs and 8,900 in front
of data inputs of flops. An early macro clock could save at most the first figure, about a
tenth of the hold buffers, so the macros stay on the common tree. The scan links are the cost
that matters: each link from one flop's output to its neighbour's scan input needs about one
buffer at the hold margin of 10 ps.

Not done
--------

DRC against the sign-off deck is open (above). The fakeram macros have typical timing views
and empty GDS cells, so SRAM timing is an estimate with 10% derate and the merged GDS has no
SRAM contents.
