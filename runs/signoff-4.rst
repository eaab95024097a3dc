signoff-4: release sign-off of layout 7, with the bump feed and the outline goal
================================================================================

Layout 7 is the layout of commit 6322a55: the frozen RTL, and the flow of route-1 with the
M8 and M9 straps of run ir-1 (2 um wide at a 7.2 um pitch for each rail). The flow rebuilt it
from the floorplan on in about 7 minutes on 8 threads. Its database has sha256 df366c24...

The run was ``signoff run signoff/catmint_fru.toml -j 8 --release`` in a clone of 6322a55 at
a sibling of the project, so that the lock check had the locked files to compare with, and
with the layout and the synthesized netlist copied from the build that made them. Every check
ran to its end, the slowest (mutants) in 2,369 s. The verdict:

.. code-block:: text

   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The configuration now includes the locked limits with the outline goal, and feeds the drop
check at the chip's assumed bumps (signoff/catmint_fru.bumps.toml):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
           pass die_area_um2/min 70586 (at least 70580)
           pass die_area_um2/max 70586 (at most 70590)
   PASS  ir           2 of 2 items passed, 1372 s
           note: static, with ideal supplies: VDD at the 33 points of power.sources; VSS at the 33 points of power.sources
   PASS  drc          3 of 3 items passed, 2241 s
           note: the deck ran on 152 of the die's 756 windows; --seed draws others
           note: 147888 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  record       19 of 19 items passed, 0 s

The release bars found nothing open, and the record check held every main figure within 2% of
runs/signoff.csv (signoff-2, layout 6), so the record was not written again. The setup slack
moved by 17.7 ps, against the 22.2 ps (2% of the period) that the check allows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 6 (signoff-2)
     - layout 7 (signoff-4)
   * - setup slack, func, SS / TT / FF
     - +45.7 / +207.5 / +283.4 ps
     - +28.1 / +195.8 / +267.3 ps
   * - hold slack, func, SS / TT / FF
     - +31.4 / +18.8 / +10.0 ps
     - +28.2 / +18.9 / +9.7 ps
   * - hold slack, shift, SS / TT / FF
     - +31.4 / +19.8 / +11.0 ps
     - +28.2 / +19.2 / +10.7 ps
   * - core_clk latency at SS, skew, port skew
     - 297.0, 43.5, 22.7 ps
     - 271.0, 50.6, 21.1 ps
   * - clock slew (TT)
     - n/a
     - 47.4 ps
   * - static drop, worse rail
     - 0.82% (M9 pins)
     - 1.33% (bumps; ir-1 has 0.94% over the M9 pins)
   * - power at TT, of which SRAMs
     - 98.5 mW, 71.9 mW
     - 98.6 mW, 72.0 mW
   * - cells after synthesis, routed
     - 87,763, 131,610
     - 87,763, 132,053
   * - utilization, cell area
     - 57.9%
     - 57.9%, 17,637 um2
   * - wire, vias
     - 1.349 m
     - 1.345 m, 1,354,563
   * - lines and branches covered, mutants caught
     - 99.4%, 99.3%, 28 of 30 and 18 of 20
     - the same
   * - DRC markers judged, stock markers
     - 0, 106,732
     - 0, 147,888

The worst setup path is now in the hole-list engine,
``u_context.u_holes.back[0]`` to ``u_context.u_holes.covered[13]``, the one-cycle
trim-and-insert. The worst hold path is a ring input, ``ring_in_data[36]`` to
``u_ring.cross_addr[4]``, at FF. The flow's own report of the ECO read +15.3 ps of setup at SS
and +11.1 ps of hold at FF before sign-off's extraction. Per stage, the cell report found no
disallowed instance and an SLVT share of 3.1% after synthesis, 6.8% placed, 8.1% after the
tree, 9.0% after global routing and 8.7% routed (limit 32%).

The stock markers rose from 106,732 to 147,888 over the same number of windows. They were not
broken down by rule, and layout 6's marker files were not kept to compare with.

Not checked by this run: the 604 windows that the deck's draw left out (see the DRC draws in
run drc-1), the own checks of the routed design, which ran in release-1.0, and the SRAMs'
contents, which the kit's GDS cells do not have.
