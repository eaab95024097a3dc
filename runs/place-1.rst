place-1: first global placement
===============================

The synth-1 netlist (commit 452c7e0) through floorplan, power grid, scan swap, global placement
and scan stitching, without any timing repair. Die 131.76 x 527.04 um (4:1), core utilization
53.6% with taps, 13 macros in the two columns, 17 chains (16 of about 1,516 core_clk flops, one
of 150 ring_clk flops), scan_en through a three-level BUFx4 tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS (func, SS, ideal clocks)
     - -397.8 ps / -5.60 ns
   * - placer's routing estimate
     - top 1% of tiles at 1.152 of target, top 5% at 0.964 horizontal, 1.052 vertical
   * - placement area
     - 15,110 um2 (+7.2% over the netlist)
   * - unconstrained endpoints
     - 0

The worst paths ran from ``u_drain.meta_read`` to the egress output register through weak cells
driving long wires, which is what an unrepaired placement shows. A scratch repair of the same
database (repair_design, then repair_timing) reached -66.9 ps, and its worst endpoints were
``u_ingress.beats_owed``: the beat count of a new descriptor was added straight from
in_desc_length, which arrives 450 ps into the cycle. The next run registers that count first.

Column B was first drawn as one stack of four bank pairs. Global routing then overflowed on M6
along both long edges of the column. A 10.8 um gap between the second and third pair gives the
centre channel a way east. Over three placement seeds each:

.. list-table::
   :header-rows: 1

   * - column B
     - global-route overflow (tracks)
     - placed WNS (ps)
   * - one stack
     - 256 to 326
     - -581 to -1,028
   * - split by 10.8 um
     - 186 to 273
     - -327 to -464

Not run: clock tree, routing, DRC. Hold is on ideal clocks.
