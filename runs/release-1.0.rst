release-1.0: the release runs
=============================

Release 1.0 is layout 7 (runs ir-1 and signoff-4) with its hand-off views. Every run below
started from a fresh clone of the project with an empty HOME, and with nothing built.

Sign-off and the own checks
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clone of commit 632859e, placed beside the
project so that the lock check had the locked files to compare with. One run rebuilt the
layout from the committed files, ran the whole sign-off with the release bars, and then the
project's own checks of the routed design. 2,822 s in all on 15 cores: synthesis and the
flow to GDS about 6 minutes (8 threads), the sign-off 2,253 s (``-j 8``), the own checks
170 s.

The flow repeated layout 7 exactly: the database has sha256 df366c24..., and the DEF, the
routed netlist and the SPEF are byte for byte those of signoff-4. The verdict and the own
checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS         0     2253  signoff
   PASS      2253        5  scan-shift
   PASS      2258        5  scan-shift-fail
   PASS      2262        2  latency-routed
   PASS      2264       21  check-routed
   PASS      2285       17  clock-report
   PASS      2302        0  xcheck
   PASS      2302      118  handoff
   0 open and listed in signoff/pending
   8 passed, 0 failed, in 2420 s

The release bars found nothing open. The not-applicable checks are so for this design: nothing
is frozen by an ECO, the kit has no antenna rules, no committed view is rebuilt, the block has no
hardened sub-block, and no project fault is listed. The layout's figures equal signoff-4's (setup +28.1 ps
at SS, hold +9.7 ps at FF, drop 1.33% under the bump feed). The bench of commit 7fefa30 caught
28 of 30 mutants and 19 of 20 in control logic (signoff-4, on the older bench: 18 of 20), with
99.4% of lines and 99.3% of branches.

The own checks: the scan shift passed through all 17 chains of the routed netlist and failed,
as it must, with the link into flop 800 of chain 5 cut; the routed netlist met the 10-cycle
latency with 9; the floorplan, pin, layer and chain targets and the bump feed points held
against the routed DEF; the clock report ran at SS and FF; the four-state check passed; and
``make handoff`` built and checked the views.

The pending list then gained one row of the project's own, for ``make mutant-proofs`` (run
mutants-1), and documents changed. ``signoff run signoff/catmint_fru.toml -j 8 --release`` ran
again in the same clean clone, brought to commit 48992ee, on the same build (no design, flow or
constraint file had changed since 632859e). It gave the same verdict in 2,382 s:

.. code-block:: text

   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` wrote, from the release database, the GDS, the LEF abstract, the SS and FF
Liberty (one corner a session), the netlist, the SPEF under each corner's name (the kit has one
set of RC rules), the functional SDC, the pin order and the manifest. The manifest's first line:

.. code-block:: text

   # catmint_fru hand-off of the flow of commit 632859e, from build/flow/results/asap7/catmint_fru/base/6_final.odb (2026-12-24 03:22 UTC, sha256 df366c24e7ba38df8749078cf16a43ba444784dff2da2cd39e05a5c543c45e44)

scripts/check_handoff.py passed on them, and the built pin order equals doc/pin_order.csv
(1,377 pins). The views are build outputs and are not committed.

CI
--

``.ci/run`` from a clean checkout of commit 281b26d with an empty HOME, on an otherwise idle
machine, passed all 9 checks in 819 s:

.. code-block:: text

   PASS         0      660  front
   PASS         0       54  synth
   PASS        54       95  place
   PASS       149      670  early
   PASS       149        7  floorplan
   PASS       156       64  equiv-placed
   0 open and listed in signoff/pending
   9 passed, 0 failed, in 819 s

The earlier measurement of run ci-1 (709 s at commit 7fefa30) had the early sign-off at 571 s.
The lock check is not applicable in such a clone, which has no locked copy beside it.

Not checked by these runs: the 604 DRC windows that the release draw leaves out (eight draws
together covered 411 of 756, run drc-1), the SRAM contents, which the kit's GDS cells lack, and
timing through the SRAMs beyond their typical-only views, which are estimates. Survivors 17 and
90 of the mutants are undecided by proof (run mutants-1) and stand in signoff/pending.
