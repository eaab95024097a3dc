ci-1: CI time
=============

CI took 23 minutes from a clean checkout of commit f070b6a (signoff-3), against the 20 aimed at.
The early sign-off of the placed design was the longest step. We timed each step alone in a
throw-away clone with an empty HOME, while other jobs kept the load at 6 to 12 on 15 cores:

====================================================  ==========  ===========================
step                                                  here        f070b6a's CI run
====================================================  ==========  ===========================
front end, mutants and coverage (``-j 4``)            634 s       877 s
synthesis (4 threads)                                 46 s        89 s
placement and floorplan check                         87 s        131 s
early sign-off of the placed design                   572 s       1,071 s
equivalence of the placed netlist (4 threads)         43 s        90 s
model tests, four-state and latency checks            2 s         n/a
====================================================  ==========  ===========================

Every step of the 23-minute run took 1.4 to 2.1 times as long as here, so most of the 23 minutes
was the load on the machine at the time, which was not recorded. The early sign-off is the long
pole because of its timing audits. In its own report (``-j 6``, 572 s) the DEF export took 8 s,
the six timing sessions ran side by side in 44 s, the func SS audit took 100 s and the shift SS
audit 516 s on one thread. The audits start only after the sessions, so the run cannot get much
below 9.5 minutes however many cores it has. With ``-j 2`` or ``-j 3`` the two audits ran one
after the other and the run took 780 s.

Changes (commit d1cb32a):

* scripts/run_checks.py takes ``--lane --after NAME``. A lane then waits for check NAME, and
  its checks fail as not run if NAME did not pass.
* Synthesis runs once, then placement. Once placement has passed, the early sign-off starts in a
  lane of its own, and the floorplan check and the placed equivalence proof (2 threads) run in
  another beside it. Before, the placement step could redo synthesis and the proof waited for
  the early sign-off.
* Steps after synthesis keep the cell list that synthesis derived (``make -o``).
* The early sign-off keeps ``-j 8``: its first phase runs seven jobs at once.

Nothing was dropped: the lanes still hold the front end with mutants and coverage, the model
tests, the four-state and latency checks, synthesis with the cell report, placement with the
floorplan check, the early sign-off and the equivalence proof of the placed netlist.

Result
------

``.ci/run`` from a clean checkout of commit 7fefa30, with an empty HOME, while two DRC draws of
run drc-1 (3 threads each) ran beside it:

.. code-block:: text

   PASS         0       50  synth
   PASS        50       88  place
   PASS       138      571  early
   PASS       138        9  floorplan
   PASS       147       59  equiv-placed
   0 open and listed in signoff/pending
   9 passed, 0 failed, in 709 s

709 s is 11.8 minutes, against 23 before. The critical path is synthesis, placement and the
early sign-off (709 s); the front-end lane ended earlier. The lock check was not applicable in
this clone, which has no locked copy beside it.
