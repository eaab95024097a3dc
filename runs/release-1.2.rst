release-1.2: the release run
============================

Release 1.2 is the ECO 1 layout (run eco-1) beside layout 10, which stays release 1.1's layout.
The run below started from a fresh clone of commit 8e840bf with an empty HOME and nothing built,
placed beside the project so that the lock check had the locked files to compare with. The
first attempt, on commit 377e104, stopped after 713 s at the ECO target netlist: the ECO's
netlist variables were set after the layout recipes that name them, so make did not synthesize
the patched copy first. Commit 8e840bf sets them earlier, and the attempt is not counted.

The clone rebuilt both layouts byte for byte. Layout 10's database has sha256 65726e7b..., as in
release 1.1. The ECO layout's database, DEF and routed netlist are equal to those of run 6 of
eco-1. Its GDS differs from run 6's only in the time stamps of the streams, and a KLayout
comparison of the two found them equal.

Sign-off with the release bars
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` (sign-off at ``-j 8``, the flow at 8 threads) took
12,074 s on 15 cores, beside four DRC draws of the ECO layout: 1,065 s for synthesis and both
layouts to GDS, 3,961 s for the sign-off of layout 10, 535 s for its own checks, 3,808 s for
the sign-off of the ECO layout and 1,705 s for its own checks and the ECO's extra checks.

Layout 10, configuration catmint_fru:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 3589 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO layout, configuration catmint_fru_eco1:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 545 s
         note: placement: frozen.except allows 53 changes
         note: clock_tree: frozen.except allows 42 changes
   PASS  slack        36 of 36 items passed, 946 s
         setup/func/SS 0.035725 ns, u_regs.counter[14][3]$_SDFF_PP0_/QN to u_regs.counter[14][31]$_SDFF_PP0_/D
   PASS  ir           2 of 2 items passed, 1877 s
         drop/VDD 1.033 %, drop/VSS 1.0686 % (at most 3)
   PASS  drc          3 of 3 items passed, 3522 s
   PASS  goals        8 of 8 items passed, 0 s
         cells_added 1016 (at most 1150), cells_removed 54 (at most 60), cells_moved 0 (at most 0),
         nets_rerouted 2433 (at most 2627)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks (scripts/run_checks.py):

.. code-block:: text

   verdict  start  seconds  check
   PASS         0     3961  signoff
   PASS      3961        5  scan-shift
   PASS      3966        5  scan-shift-fail
   PASS      3971        2  latency-routed
   PASS      3973       24  check-routed
   PASS      3997      216  hold-coverage
   PASS      4213      237  hold-coverage-fail
   PASS      4449       23  scan-links
   PASS      4473       23  clock-report
   PASS      4496        0  xcheck
   PASS      4496      161  handoff
   PASS      4657     3808  eco1-signoff
   PASS      8465        7  eco1-scan-shift
   PASS      8472        6  eco1-scan-shift-fail
   PASS      8478        2  eco1-latency-routed
   PASS      8480       33  eco1-check-routed
   PASS      8514      296  eco1-hold-coverage
   PASS      8810      319  eco1-hold-coverage-fail
   PASS      9129       30  eco1-scan-links
   PASS      9159       32  eco1-clock-report
   PASS      9191        0  eco1-xcheck
   PASS      9191      222  eco1-handoff
   PASS      9413      233  eco1-scan-en-delay
   PASS      9646       17  eco1-frozen-table
   PASS      9663       35  eco1-cones-fail
   PASS      9698       93  eco1-equiv
   OPEN      9791     1218  eco1-equiv-frozen
   1 open and listed in signoff/pending
   26 passed, 0 failed, in 11009 s

The record checks of both configurations held every figure to runs/signoff.csv, so nothing was
recorded again: layout 10's rows are those of release 1.1 and the ECO layout's those of run 6.

On the ECO layout, the scan shift passed through all 17 chains with the ECO's chain list
(longest 1,636), and failed, as it must, on a cut link. The routed netlist met the 10-cycle
latency with 9. The floorplan, pins, layers, chain and bump-point targets held. Every scan input
had a hold check in both modes, and with the kit's clock-gate view 20,891 of 26,127 had none in
shift, so the failing case failed. The four-state check passed. The hand-off views were built
and checked: 1,377 pins in the netlist, LEF and both Liberty models, FF delays 0.485 to 0.683 of
SS, and the pin order equal to doc/pin_order.csv. The scan_en delay is 0.99 ns at SS (to
``u_drain.u_record_meta_gate.u_icg/SE``), as the integration notes give in section Scan. The [frozen] table is
the one that scripts/eco_frozen.py derives from the two DEFs (53 removed cells, 42 new flops).
The cone check failed, as it must, with the counter taken out of the allowed list. The ECO
netlist is equal to the patched RTL (exit 0, 93 s).

The open item is the equivalence job against the frozen RTL. It ended with no answer after
1,194 s (exit 2: its budget ran out before it found a relation between the registers), where a failure at the changed
registers is expected, as in run eco-1. It is listed in signoff/pending with its attempts. A
fourth form was tried after the run, with the 42 new flops taken out of a copy of the ECO
netlist and registers paired by name. With their outputs made ports, or left undriven, the job
was refused (exit 3), since the frozen RTL has no such ports and an undriven net is compared.
With their outputs tied to 0 (scripts/eco_cut_flops.py), it gave no answer (exit 2), because
52,583 registers of the two designs found no partner. The same paired job of the whole ECO
netlist against the patched RTL, which the free job proves equal, also gave no answer, with 52,729
registers unpartnered. Pairing by name therefore fails for this design as a whole, not only for
the new flops, which corrects the reason that run eco-1 gave for its paired form. The job files
are described in tools/README.rst.
The other two rows there (mutant proofs, scan-link hold buffers) name no check of this run.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 377e104 with an empty HOME, beside the release run,
passed its 11 checks in 1,274 s. The release commit 8e840bf changes only the make include that
the layout recipes read. On commit b15e671, which adds the document corrections, ``.ci/run`` in
a clean clone with an empty HOME passed again in 1,131 s on an otherwise idle machine:

.. code-block:: text

   PASS         0      715  front
   PASS       715        2  model-tests
   PASS       717        1  xcheck
   PASS       717        0  latency
   PASS       718      102  eco1-front
   PASS       819        3  eco1-model-tests
   PASS         0       83  synth
   PASS        83       96  place
   PASS       179      952  early
   PASS       179        8  floorplan
   PASS       186       80  equiv-placed
   11 passed, 0 failed, in 1131 s

DRC of the ECO layout
---------------------

The deck draws 152 of the die's 756 windows. The release run drew the same 152 as run 6 of
eco-1. Four more draws (``--only drc --seed 5`` to ``8``, each in its own folder) passed on the
same layout with no judged marker, and together the five cover 357 windows. Of the 66 windows
that hold cells added by the ECO, 56 are covered (scripts/drc_windows.py with --eco and
--start). Four further draws (seeds 10 to 13) would each have added at most one of the other
ten, so they were stopped before the deck ran. The ten windows left unchecked are columns 2 to 9
of rows 0 to 25 (column, row): (2, 11), (3, 25), (6, 1), (6, 2), (7, 0), (7, 2), (7, 6),
(7, 9), (8, 6) and (9, 0). Eight of them lie at the south end, where the register unit and the
new counter are.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (layout 10)
     - release 1.2 (ECO layout)
   * - setup, func, SS / TT / FF
     - +57.1 / +220.5 / +305.3 ps
     - +35.7 / +220.2 / +305.4 ps
   * - hold, func and shift, SS / TT / FF
     - +8.1 / +8.8 / +2.2 ps
     - +8.4 / +8.8 / +2.2 ps
   * - routed cells
     - 115,082
     - 116,045
   * - standard-cell area
     - 16,682 um2
     - 16,773 um2
   * - power at TT
     - 98.49 mW
     - 98.51 mW
   * - drop under the bump feed, VDD / VSS
     - 1.03% / 1.06%
     - 1.03% / 1.07%
   * - registers, longest chain
     - 26,085, 1,621
     - 26,127, 1,636
   * - cells added, removed, moved
     - -
     - 1,016, 54, 0

The setup loss of 21.4 ps is on the new counter's carry chain, whose cells lie along a column of
free sites, and on one mended path in u_buffer (run eco-1).

Not checked
-----------

Ten DRC windows with added cells (above), and every window outside the five draws. SRAM timing,
power and drop rest on typical-only views and are estimates. The equivalence job against the
frozen RTL gave no answer.
