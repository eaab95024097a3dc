release-1.1: the release runs
=============================

Release 1.1 is layout 10 (run hold-1) with its hand-off views. Every run below started from a
fresh clone of the project with an empty HOME and nothing built, placed beside the project so
that the lock check had the locked files to compare with. Each clone rebuilt layout 10 byte for
byte: the database has sha256 65726e7b..., and the DEF, the routed netlist and the SPEF of the
two clones are equal.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit 88191fe wrote runs/signoff.csv from
the whole sign-off of layout 10 and then ran the own checks. Its verdict, in 2,148 s:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS catmint_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of that commit (scan shift and its failing case, routed latency, check-routed,
clock report, four-state check, hand-off) passed. The new file was committed as cf79f53. It
moves the recorded cell area from 17,600.3 to 16,681.9 um2, power from 98.46 to 98.49 mW,
setup from +45.7 to +57.1 ps, hold from +10.0 to +2.2 ps and wire from 1.349 to 1.342 m.

Sign-off with the release bars
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clone of commit cf79f53: synthesis and the flow
to GDS about 10 minutes (8 threads), the sign-off 2,299 s (``-j 8``), the own checks 366 s,
50 minutes in all on 15 cores.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 678 s
         setup/func/SS 0.057056 ns (at least 0), in_pay_valid to u_ingress.desc_ready_q$_SDFF_PP0_/D
         hold/func/FF 0.002165 ns (at least 0), u_drain.g_meta[9].entry[313]$_DFF_P_/QN to u_drain.g_meta[8].entry[313]$_DFF_P_/SI
         hold/shift/FF 0.002165 ns (at least 0), the same scan link
   PASS  ir           2 of 2 items passed, 1415 s
         drop/VDD 1.0334 % (at most 3), drop/VSS 1.0649 % (at most 3)
   PASS  power        4 of 4 items passed, 1057 s
         98.49 mW on the run test=workload, mode func, corner TT
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS         0     2299  signoff
   PASS      2299        3  scan-shift
   PASS      2302        4  scan-shift-fail
   PASS      2306        1  latency-routed
   PASS      2307       20  check-routed
   PASS      2327      148  hold-coverage
   PASS      2475      131  hold-coverage-fail
   PASS      2606       10  scan-links
   PASS      2616       11  clock-report
   PASS      2627        0  xcheck
   PASS      2627       38  handoff
   0 open and listed in signoff/pending
   11 passed, 0 failed, in 2665 s

The release bars found nothing open, and the record check held the figures to the renewed
runs/signoff.csv. The own checks: the scan shift passed through all 17 chains and failed, as it
must, with the link into flop 800 of chain 5 cut; the routed netlist met the 10-cycle latency
with 9; the floorplan, pin, layer and chain targets and the bump feed points held against the
routed DEF; every scan input had a hold check in both modes in the open timer, and with the kit's
clock gate view 20,885 of 26,085 had none in shift, so the failing case failed; the scan links
and the clock report ran; the four-state check passed; and ``make handoff`` built the views and
checked them (1,377 pins in the netlist, LEF and both Liberty models, FF delays 0.49 to 0.68 of
SS, pin order equal to doc/pin_order.csv).

The two rows of signoff/pending are the project's own (mutant proofs, and the scan-link hold
buffers above the aim of 6,000). Neither names a sign-off check or one of the own checks above,
so the count of open items is 0.

Figures of layout 10 against layout 7 (release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - layout 7
     - layout 10
   * - setup, func, SS
     - +28.1 ps
     - +57.1 ps
   * - hold, func and shift, FF
     - +9.7 / +10.7 ps
     - +2.2 / +2.2 ps
   * - hold buffers (scan links)
     - 26,983 (22,180)
     - 9,739 (6,328)
   * - routed cells
     - 132,053
     - 115,082
   * - standard-cell area
     - 17,637 um2
     - 16,682 um2
   * - power at TT (SRAMs)
     - 98.6 mW (72.0)
     - 98.5 mW (72.0)
   * - drop under the bump feed, VDD / VSS
     - 1.19% / 1.33%
     - 1.03% / 1.06%
   * - core_clk latency, skew, port skew at SS
     - 271.0, 50.6, 21.1 ps
     - 295.9, 52.6, 20.3 ps

Power fell by only 0.1 mW. Of the 98.5 mW the SRAMs take 72.0 mW and the clock tree 4.9 mW
(run release-1.1's power check).

CI
--

``.ci/run`` in a clean checkout of commit 56757a5 with an empty HOME passed all 9 checks in
687 s on an otherwise idle machine (release 1.0: 819 s):

.. code-block:: text

   PASS         0      578  front
   PASS       578        1  model-tests
   PASS       579        0  xcheck
   PASS       579        0  latency
   PASS         0       44  synth
   PASS        44       77  place
   PASS       121      566  early
   PASS       121        7  floorplan
   PASS       128       60  equiv-placed
   9 passed, 0 failed, in 687 s

Not checked
-----------

The deck ran on its default draw of 152 windows only. SRAM timing, power and drop rest on
typical-only views and are estimates.
