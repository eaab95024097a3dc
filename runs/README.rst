Runs
====

One row for each run that decided something. Stage is the last stage reached. Timing is func mode
at the slow corner (SS, 0.63 V, 100 C) with 5% derate and both uncertainties; before the clock
tree it is on ideal clocks, so hold figures there mean little. Area is the standard-cell area
without macros. Runs marked est. rest on the fakeram macros' typical-only timing views.

runs/signoff.csv is generated: ``signoff run signoff/catmint_fru.toml --record`` writes it from a
whole run, and the record check of every later run holds that run's main figures to it. It was
written on layout 7 by signoff-2 and renewed on layout 10 by the record run of release-1.1. The
rows of catmint_fru_eco1 were written by run 6 of eco-1, and the record checks of run release-1.2
held both configurations to their rows. The rows of catmint_fru_1ghz were written by the whole
sign-off of layout 11 in run grade-1. The record checks of run release-1.3 held all three configurations to their rows. The rows of
catmint_fru_rev2 and catmint_fru_rev2_1ghz were written by the sign-offs of layouts 12 and 13 in
run release-1.4, written again by the sign-offs of layouts 14 and 15 in run rev2-2, again by
those of layouts 16 and 17 in run rev2-3, again by those of layouts 18 and 19 in run rev2-4, and
again by those of layouts 20 and 21 in run rev2-5.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 452c7e0
     - synthesis
     - +1 (layout estimate), est.
     - n/a
     - n/a
     - n/a
     - n/a
     - 85,732
     - 12,236
   * - `place-1 <place-1.rst>`_
     - 452c7e0
     - global placement
     - -397.8, est.
     - -5.60
     - -1.7
     - 0.099 (placer)
     - not run
     - 85,732
     - 15,110
   * - `place-2 <place-2.rst>`_
     - 7f46044
     - placement with timing repair
     - +41.8, est.
     - 0.00
     - +1.6
     - 0.100 (placer)
     - not run
     - 101,198
     - 15,047
   * - `place-3 <place-3.rst>`_
     - 3172c1a
     - placement with timing repair
     - +34.0, est.
     - 0.00
     - +2.1
     - 0.099 (placer)
     - not run
     - 87,776
     - 15,803
   * - `front-1 <front-1.rst>`_
     - 659d1be
     - sign-off front end, early check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 87,776
     - n/a
   * - `route-1 <route-1.rst>`_
     - af38028
     - GDS, after the ECO at each corner (layout 6)
     - +45.7 (sign-off, extracted)
     - 0.00
     - +10.0 (FF)
     - none (real tracks)
     - 0 (router); deck open
     - 131,610
     - n/a
   * - `signoff-1 <signoff-1.rst>`_
     - af38028
     - whole sign-off of route-1's layout 6
     - +45.7
     - 0.00
     - +10.0 (FF)
     - n/a
     - open
     - 131,610
     - n/a
   * - `signoff-2 <signoff-2.rst>`_
     - 07d4c33
     - whole sign-off of route-1's layout 6, SIGNOFF PASS
     - +45.7
     - 0.00
     - +10.0 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 131,610
     - 17,600
   * - `signoff-3 <signoff-3.rst>`_
     - d36ab29
     - make signoff from a clean checkout, SIGNOFF PASS and own checks pass
     - +45.7
     - 0.00
     - +10.0 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 131,610
     - 17,600
   * - `ir-1 <ir-1.rst>`_
     - 6322a55
     - drop analysis of layouts 6 and 7 under the pin and the bump feed; GDS of layout 7
     - +15.3 (flow's ECO report)
     - 0.00
     - +11.1 (FF, flow)
     - n/a
     - 0 (router)
     - 132,053
     - n/a
   * - `signoff-4 <signoff-4.rst>`_
     - 6322a55
     - whole sign-off of layout 7 with --release, SIGNOFF PASS
     - +28.1
     - 0.00
     - +9.7 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 132,053
     - 17,637
   * - `mutants-1 <mutants-1.rst>`_
     - 7fefa30
     - proofs of the surviving mutants, payload flow-control test; front end
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `paths-1 <paths-1.rst>`_
     - 632859e
     - worst paths and hold buffers of layout 7
     - +28.1
     - 0.00
     - +9.7 (FF)
     - n/a
     - n/a
     - 132,053
     - 17,637
   * - `ci-1 <ci-1.rst>`_
     - 7fefa30
     - .ci/run from a clean checkout, 709 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `drc-1 <drc-1.rst>`_
     - 6322a55
     - eight DRC draws of layout 7, 411 of 756 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged (54.4% of windows)
     - 132,053
     - n/a
   * - `release-1.0 <release-1.0.rst>`_
     - 632859e
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS and own checks pass
     - +28.1
     - 0.00
     - +9.7 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 132,053
     - 17,637
   * - `margin-1 <margin-1.rst>`_
     - 7907e78
     - hold slack movement from the repair stages to sign-off, layout 7
     - n/a
     - n/a
     - +9.7 (FF)
     - n/a
     - n/a
     - 132,053
     - n/a
   * - `hold-1 <hold-1.rst>`_
     - 88191fe
     - layouts 8, 9 and 10 routed; hold buffers 26,983 to 9,739
     - +57.1
     - 0.00
     - +2.2 (FF)
     - n/a
     - n/a
     - 115,082
     - 16,682
   * - `release-1.1 <release-1.1.rst>`_
     - cf79f53
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS and own checks pass
     - +57.1
     - 0.00
     - +2.2 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 115,082
     - 16,682
   * - `eco-1 <eco-1.rst>`_
     - ef6349b to this record
     - ECO 1 on layout 10 to GDS, whole sign-off of catmint_fru_eco1 (run 6), SIGNOFF PASS
     - +35.7
     - 0.00
     - +2.2 (FF)
     - n/a
     - 0 (deck, 152 of 756 windows)
     - 116,045
     - 16,773
   * - `release-1.2 <release-1.2.rst>`_
     - 8e840bf
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS for catmint_fru and catmint_fru_eco1, own checks pass but the open frozen-RTL equivalence job
     - +35.7 (ECO), +57.1 (layout 10)
     - 0.00
     - +2.2 (FF)
     - n/a
     - 0 (deck; ECO layout 5 draws, 357 of 756 windows)
     - 116,045 (ECO)
     - 16,773 (ECO)
   * - `grade-1 <grade-1.rst>`_
     - 5fac93f, d7c32a7
     - 1 GHz grade, three layouts to GDS; whole sign-off of catmint_fru_1ghz on layout 11 (the third), SIGNOFF PASS without the release bars
     - +36.4
     - 0.00
     - +3.2 (FF)
     - 116 tracks at global route, 0 after routing
     - 0 (deck, 152 of 756 windows)
     - 112,527
     - 16,556
   * - `release-1.3 <release-1.3.rst>`_
     - dc9e1be
     - make signoff with the release bars from a clean checkout, SIGNOFF PASS for catmint_fru_1ghz, catmint_fru_eco1 and catmint_fru, own checks pass but the open frozen-RTL equivalence job
     - +36.4 (layout 11, 1.000 ns), +35.7 (ECO), +57.1 (layout 10)
     - 0.00
     - +3.2 (layout 11, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each; layout 11 5 draws, 364 of 756)
     - 112,527 (layout 11)
     - 16,556 (layout 11)
   * - `rates-1 <rates-1.rst>`_
     - this record's
     - front end (lock, design, bench) of catmint_fru, catmint_fru_eco1 and catmint_fru_1ghz with the bench that rounds the rates up: the workload run fails at 2,001 and 1,001 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `rev2-1 <rev2-1.rst>`_
     - 6ac7681, 747f6dc
     - throughput repair of the RTL: bench of catmint_fru_rev2 and catmint_fru_rev2_1ghz passes, the workloads at exactly 2,000 and 1,000; synthesis 13,325 um2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 91,923 (synthesis)
     - 13,325 (synthesis)
   * - `release-1.4 <release-1.4.rst>`_
     - 747f6dc, 55c4fbb, 240061d
     - layouts 12 and 13 to GDS, whole sign-off of each with --record, then make signoff with the release bars from a clean checkout: SIGNOFF PASS for catmint_fru_rev2 (29 checks) and catmint_fru_rev2_1ghz (30), own checks 11 of 11 each
     - +46.9 (layout 12), +13.3 (layout 13, 1.000 ns)
     - 0.00
     - +0.4 (layout 12, FF), +2.3 (layout 13, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each)
     - 119,739 (layout 12), 123,721 (layout 13)
     - 17,432 (layout 12), 17,732 (layout 13)
   * - `rev2-2 <rev2-2.rst>`_
     - 204c1cd, 8a03c5f, 3d0f1ed, 1005200
     - address read-back; layouts 14 and 15 to GDS (ECO hold margin 10 ps after the first sign-off of layout 14 missed FF hold by 1.66 ps), whole sign-off of each with --record: SIGNOFF PASS for catmint_fru_rev2 (28 checks) and catmint_fru_rev2_1ghz 28 passed, failed: goals (power 112.12 mW against 109); own checks 10 of 11 each (check-routed: utilization)
     - +20.6 (layout 14), +41.1 (layout 15, 1.000 ns)
     - 0.00
     - +3.7 (layout 14, FF), +5.2 (layout 15, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each)
     - 144,229 (layout 14), 144,028 (layout 15)
     - 21,975 (layout 14), 22,061 (layout 15)
   * - `rev2-3 <rev2-3.rst>`_
     - 9ac8756, 000ff0d, e1e16f8
     - second payload write stage and a lead of six plans, per-entry clock gates; layouts 16 and 17 to GDS, whole sign-off of each with --record: SIGNOFF PASS for catmint_fru_rev2 (28 checks); catmint_fru_rev2_1ghz failed only on a stale pending row, then SIGNOFF PASS (30 checks, record compared); own checks 10 of 11 each (check-routed: utilization)
     - +74.5 (layout 16), +27.9 (layout 17, 1.000 ns)
     - 0.00
     - +2.6 (layout 16, FF), +7.8 (layout 17, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each)
     - 141,522 (layout 16), 136,746 (layout 17)
     - 22,143 (layout 16), 21,718 (layout 17)
   * - `rev2-4 <rev2-4.rst>`_
     - 9921df1, 679846f, 1f819d8, c8ad2be
     - the take waits for a full plan queue at the start of a stream (at most 16 cycles); layouts 18 and 19 to GDS (a first pair stopped in sign-off on 13 bench runs and an FF hold of -1.15 ps, rebuilt with the cases in 12 runs and an ECO hold margin of 15 ps), whole sign-off of each with --record: SIGNOFF PASS for catmint_fru_rev2 (28 checks), SIGNOFF PASS for catmint_fru_rev2_1ghz (29 checks); own checks 10 of 11 each (check-routed: utilization)
     - +39.8 (layout 18), +39.8 (layout 19, 1.000 ns)
     - 0.00
     - +3.0 (layout 18, FF), +9.0 (layout 19, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each)
     - 148,342 (layout 18), 141,906 (layout 19)
     - 22,488 (layout 18), 21,951 (layout 19)
   * - `rev2-5 <rev2-5.rst>`_
     - 00285b3
     - the drain's lanes hold 8 rows each (reorder buffer of 32 rows); workload_even_first joins the last bench run; layouts 20 and 21 to GDS, whole sign-off of each with --record: SIGNOFF PASS for catmint_fru_rev2 (28 checks), SIGNOFF PASS for catmint_fru_rev2_1ghz (29 checks); own checks 10 of 11 each (check-routed: utilization); datagram drops on longer orders still open
     - +45.8 (layout 20), +18.0 (layout 21, 1.000 ns)
     - 0.00
     - +11.7 (layout 20, FF), +9.1 (layout 21, FF)
     - n/a
     - 0 (deck, 152 of 756 windows each)
     - 161,124 (layout 20), 159,924 (layout 21)
     - 24,770 (layout 20), 24,792 (layout 21)
