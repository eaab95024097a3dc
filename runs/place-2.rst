place-2: placement with timing repair
=====================================

Commit 7f46044: the ingress now registers a descriptor's beat count before it adds it to the
beats owed, and the placement flow goes on through the resize, detailed placement and
post-placement timing repair stages before the placed timing report is written. The first try
of the longer flow put 33,275 barred xp33 cells into the design, because the post-placement
repair step reads no dont-use list; the list is now set ahead of it, and the cell report
passes.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (func, SS, ideal clocks)
     - -397.8 ps
     - +41.8 ps
   * - TNS
     - -5.60 ns
     - 0.00 ns
   * - hold WNS (ideal clocks)
     - -1.7 ps
     - +1.6 ps
   * - instances counted by the cell report
     - 86,050
     - 101,198
   * - disallowed instances
     - 0
     - 0
   * - SLVT share
     - 2.6%
     - 8.0%

The repair resized 36,122 instances (7,496 up, 4,713 down, 23,913 to another Vt), removed 3,851
buffers and inserted 3,214. The worst path left runs inside the buffer manager, from
``u_buffer.shape[46]`` to ``u_buffer.edge_read[7]``, with 41.8 ps to spare. All timing here rests
on the fakeram macros' typical-only views with a 10% derate, so it is an estimate. The
floorplan check passes its eight items (utilization 53.6%, outline, macros legal, orientation,
keep-outs, 1,379 pins on their sides and layers, routing layers M2 to M7, 17 chains).

Not run: clock tree, routing, DRC, IR drop. Hold is on ideal clocks.
