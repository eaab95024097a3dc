place-3: HOLES = 6 and the full-rate RTL
========================================

Commit 3172c1a. The RTL now has HOLES = 6, a 14-entry metadata FIFO, an 8-entry page FIFO in
the buffer manager, the ingress's 12-ahead hold on in_desc_ready and the ring node's settling
after a ring reset. Synthesis and the placement flow are unchanged from place-2.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (HOLES = 8)
     - place-3 (HOLES = 6)
   * - cells after synthesis
     - 85,612
     - 87,776
   * - flops
     - 24,416
     - 26,085
   * - standard-cell area after synthesis
     - 12,231 um2
     - 12,731 um2
   * - outline
     - 131.76 x 527.04 um
     - 132.84 x 531.36 um
   * - WNS / TNS (func, SS, ideal clocks)
     - +41.8 ps / 0
     - +34.0 ps / 0
   * - hold WNS (ideal clocks)
     - +1.6 ps
     - +2.1 ps
   * - SLVT share after placement
     - 8.0%
     - 5.5%
   * - disallowed instances
     - 0
     - 0
   * - scan chains
     - 16 x 1,517 and 152
     - 16 x 1,621 and 152

The two HOLES settings move the count by less than the deeper metadata FIFO (+2,100 flops)
adds back, so the block stays near 88,000 cells, 75% over the plan. The worst placed path is
inside the buffer manager (``u_buffer.shape[45]``), with 22.5 ps left at the end of repair and
34.0 ps in the report with 5% derate.

The first floorplan check of this run failed on chain 11: timing repair had put the chain's
link through a fanout tree seven inverters deep, past the depth the check followed. The check
now follows up to sixteen buffers or inverters, and all eight items pass.

Not run: clock tree, routing, DRC, IR drop. Timing rests on the macros' typical-only views.
