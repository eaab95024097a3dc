signoff-1: whole sign-off of the first routed layout
====================================================

``signoff run signoff/catmint_fru.toml -D layout=build/flow/run6 -j 4`` on route-1's layout 6
(flow of commit af38028, RTL of commit 6e76165), both modes (func, shift) at SS, TT and FF.
The report lines below are as the command printed them.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram7_256x256, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 6 pin shapes on M9; VSS over its 6 pin shapes on M9
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 26 of 81248 compare points rest on 20000 random cycles (u_buffer.u_pages.release_pages[0] and 25 more)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed

Worst slack from the timing reports of the run (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - +0.0457
     - +0.2074
     - +0.2834
     - +0.0314
     - +0.0188
     - +0.0100
   * - shift
     - +0.2507
     - +0.5383
     - +0.6951
     - +0.0314
     - +0.0198
     - +0.0110

Not finished when this record was written (after 84 minutes): drc, mutants, record and goals,
so the run's verdict has not been seen. drc is known to fail from layout 3's run (about 40,000
items of the deck's via-width and parallel-run rules, runs/route-1.rst), and record has no
runs/signoff.csv yet. Mutants passed on the RTL in the front-end run (front-1).

Pending: drc (signoff/pending).
