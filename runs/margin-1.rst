margin-1: hold slack movement from the repair stages to sign-off, on layout 7
===========================================================================

The flow repairs hold after the clock tree (placement estimate) and after global routing
(global-routing estimate), each to HOLD_SLACK_MARGIN beyond the 8 ps uncertainty, and the ECO
repairs the extracted design to its own 5 ps. Layout 7 (run signoff-4) carried 26,983 hold
buffers with a margin of 10 ps. We measured how far each repaired end's hold slack moves between
the estimate that last repaired it and sign-off, to set the margin from data.

What was run
------------

.. code-block:: text

   make -j 4 hold-movement MOVEMENT_FLOW=<layout 7 flow folder> PATHS_SIGNOFF=<signoff-4 folder>

The netlist is held fixed: every session reads layout 7's final netlist. The stage sessions load
the routed database in the layout tool with the slow and fast Liberty together, as the repair
stages do, and estimate parasitics from the placement or from the stored global routes. The
sign-off sessions run in openroad, one corner a session, on sign-off's SPEF with 5% OCV. They
reproduce sign-off's hold slack of all 54,983 func and 53,335 shift endpoints at every corner
within 0.0005 ps. Two more sessions with FF alone split the FF movement into its parts.
scripts/hold_movement.py finds the ends that have hold buffers in front of them (13,504 scan
inputs, 2,602 D inputs, 349 SRAM inputs and 548 chains into logic), names the stage that last
repaired each from the buffer names in the stage DEFs, and compares. The sessions took about
17 minutes on four threads.

Results
-------

Loss is stage slack less sign-off slack, in ps, positive where the stage was optimistic.

.. list-table:: Worst loss of each end over the three corners and both modes
   :header-rows: 1

   * - class
     - ends
     - mean
     - p50
     - p90
     - p99
     - p99.9
     - worst
   * - scan links
     - 13,504
     - -1.3
     - -0.6
     - 3.8
     - 12.5
     - 20.2
     - 25.8
   * - D inputs
     - 2,602
     - -0.8
     - 0.7
     - 6.5
     - 14.9
     - 21.0
     - 22.5
   * - SRAM inputs
     - 349
     - -7.9
     - -9.0
     - -1.8
     - 3.9
     - 15.4
     - 15.4
   * - other
     - 548
     - -0.1
     - -1.6
     - 11.7
     - 18.9
     - 23.4
     - 23.4
   * - all
     - 17,003
     - -1.3
     - -0.6
     - 4.5
     - 14.4
     - 20.9
     - 25.8

Only FF loses. At SS the stage is pessimistic by 60 ps on average and at TT by 23 ps. At FF the
movement is almost all estimate against extraction: the two-corner session against FF alone
differs by 0.0 ps at p99.9, and the layout tool's timer against sign-off's by at most 0.2 ps.
The tail sits in short hops. On the ends that lose more than 10 ps, extraction has the capture
clock 14.5 ps and the data 28.6 ps earlier than the estimate.

If every end had been repaired to exactly M at its stage, these would miss hold at sign-off
(loss above M) or fall to the ECO (loss above M - 5):

.. list-table::
   :header-rows: 1

   * - M (ps)
     - miss at sign-off
     - left to the ECO
   * - 0
     - 7,423
     - 13,531
   * - 5
     - 1,446
     - 7,423
   * - 10
     - 361
     - 1,446
   * - 21
     - 17
     - 117

Decision
--------

The estimate is unbiased (p50 -0.6 ps), so the margin only has to keep the ECO's share
reasonable. The repair overshoots its aim, since one HB1 cell adds about 15 ps at FF while most
shortfalls are a few ps, so the table above overstates what is left. We set the margin to 5 ps,
the p90 of the loss, and let the ECO repair the rest on extracted parasitics. On layout 9 the ECO
then found 57 ends below its 5 ps and on layout 10 36 (run hold-1). The p99.9 (21 ps) would have covered
almost every end, but it adds 11 ps of delay at nearly all 17,003 ends. The flow's repair takes
one margin per call, so the per-class figures above were not used separately.

The ECO's own 5 ps stays. Sign-off read the worst hold 1.3, 2.2 and 3.7 ps below the ECO's own
figure on layouts 7, 8 and 9, so a smaller ECO margin would risk a miss.

Found on the way
----------------

flow/modes.tcl read each mode's SDC on top of the last, and read_sdc keeps earlier exceptions.
After the first shift repair the func constraints kept the shift mode's false paths from every
functional input and to every functional output, so the func repairs after global routing and
in the two-corner ECO timed no port path. On layout 7's global-route database 1,648 ends lost
their hold check that way. fru_read_mode now takes those exceptions off (commit f1980b2).

The layout tool times every scan input in the shift mode even with the kit's clock gate view,
so the corrected Liberty changes nothing in the flow's own sessions. The open timer does not:
with the kit's view, 21,025 of 26,085 scan inputs of layout 7 have no hold check in the shift
mode (make hold-coverage-fail), and none without it.

Unchecked
---------

One layout was measured. ECO-touched ends carry their ECO buffers in the final netlist. For
11,301 of the 11,925 flow-repaired ends without ECO buffers, the estimate on the final database
matches the global-route database's within 0.5 ps. The SRAM figures rest on typical-only views
and are estimates.
