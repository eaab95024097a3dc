hold-1: hold buffers removed at their causes (layouts 8, 9 and 10)
==================================================================

Layout 7 (release 1.0) carried 26,983 hold buffers among 132,053 routed cells. Run paths-1 found
the causes: the flow's 10 ps repair margin, skew between scan neighbours behind different clock
gates, the SRAMs' 50 ps hold time and skew at D inputs and ports. This record covers the three
layouts that followed. Each was judged by its hold buffers and hold slack, then routed. The RTL,
the outline, the limits and the 8 ps hold uncertainty did not change.

Changes
-------

Layout 8 (commits f1980b2 and 47f398e) carried every change that we could justify at once.

* Scan order by clock gate. The stitch keeps chain neighbours behind one clock gate where the
  wire allows (flow/scan_stitch.tcl). Links across gates fell from 16,329 to 8,772 of 25,917.
  The scan wire grew from 40,781 to 41,585 um on the placed design (+2.0%) and from 39,477 to
  41,611 um routed (+5.4%), within the 10% allowed (make scan-links). A snake of each gate's
  group, joined group by group, would have needed 88,448 um, because many groups spread over the
  core (u_drain.g_meta[*] covers about 100 x 340 um each).
* No padding beyond the margin. Left to itself the layout tool pads ends that meet the margin
  narrowly (tools/README.rst gives its setting and message). In layout 7's shift repair after
  global routing that was 6,865 ends and 3,982 buffers.
* The shift mode's port exceptions are cleared. read_sdc keeps earlier exceptions, so after the
  first shift repair the func repairs timed no port path (run margin-1). flow/modes.tcl now takes
  them off. This is also why the corner ECO sessions used to find port paths short.
* Every flow session reads the sequential Liberty from scripts/clock_gate_liberty.py. Each
  repair stage prints its hold checks, and every scan input has one in both modes at every stage:

  .. code-block:: text

     modes: hold checks, func, placement: scan inputs 0 of 26085 untimed, D inputs 290 of 26085 untimed
     modes: hold checks, shift, placement: scan inputs 0 of 26085 untimed, D inputs 1271 of 26085 untimed
     modes: hold checks, func, global_routing: scan inputs 0 of 26085 untimed, D inputs 290 of 26085 untimed
     modes: hold checks, shift, global_routing: scan inputs 0 of 26085 untimed, D inputs 1271 of 26085 untimed
     modes: hold checks, func, extraction: scan inputs 0 of 26085 untimed, D inputs 290 of 26085 untimed
     modes: hold checks, shift, extraction: scan inputs 0 of 26085 untimed, D inputs 1271 of 26085 untimed

  The layout tool times the gated scan inputs even with the kit's view, so its check passes on
  both copies. The open timer does not. On layout 10, make hold-coverage-fail reads the kit's
  view and fails as it must, with 20,885 of 26,085 scan inputs untimed in shift, while make
  hold-coverage passes with none untimed in either mode.
* SRAM clocks one level up. After the tree each macro's own clock buffer moved to the net above
  its driver.

Layout 9 (commit 88191fe) lowered the repair margin from 10 to 5 ps, from the measured movement
(run margin-1). Layout 10 (same commit) moved the SRAM clock buffers back. A trial of the tree
stage on layout 9's placement showed why: moving the 13 buffers raised the flop skew after the
tree from 28.2 to 61.7 ps, because the upper nets then carried the long wires to the macros.

Results
-------

Hold buffers by class, counted by scripts/hold_buffers.py in the routed DEF:

.. list-table::
   :header-rows: 1

   * - layout
     - scan links
     - D inputs
     - SRAM inputs
     - other
     - all
     - routed cells
     - setup SS (ps)
     - hold FF (ps)
   * - 7 (margin 10)
     - 22,180
     - 3,821
     - 355
     - 627
     - 26,983
     - 132,053
     - +28.1
     - +9.7
   * - 8 (margin 10, scan by gate, SRAM up)
     - 8,255
     - 2,907
     - 305
     - 718
     - 12,185
     - 117,023
     - +60.8
     - +3.0
   * - 9 (margin 5, SRAM up)
     - 6,283
     - 2,706
     - 274
     - 577
     - 9,840
     - 114,712
     - +44.7
     - +1.4
   * - 10 (margin 5)
     - 6,328
     - 2,235
     - 534
     - 642
     - 9,739
     - 115,082
     - +57.1
     - +2.2

Setup and hold are the sign-off timing check's (make worst-paths, func mode). Hold at TT and SS
on layout 10 is +8.8 and +8.1 ps, and the shift mode's hold at FF is +2.2 ps.

Sampled hold paths at FF, 200 buffer chains a class, medians in ps (hold-buffers target):

.. list-table::
   :header-rows: 1

   * - class
     - layout 7: slack without buffers
     - layout 7: skew less CRPR
     - layout 10: slack without buffers
     - layout 10: skew less CRPR
   * - scan links
     - 4.4
     - 16.1
     - 1.8
     - 18.5
   * - D inputs
     - 11.1
     - 24.7
     - 3.0
     - 32.1
   * - SRAM inputs
     - 0.3
     - 17.1
     - -3.5
     - 25.4
   * - other
     - -6.0
     - 23.2
     - -11.3
     - 28.7

The remaining buffers are there for real misses more than before. On layout 7, 110 of the 161
sampled scan chains that were short of the margin met hold without their buffers; on layout 10
it is 75 of 155. Of the sampled scan chains on layout 10, 199 of 200 still join flops behind two
clock gates, whose clock paths part after 67 ps and leave 18.5 ps of skew after pessimism
removal. D inputs and the class other are held by ports (83 and 119 of 200 sampled chains start
at an input port, whose budget is the statement of work's) and by pairs of gates in the ingress
unit (u_ingress.g_entry[0] to u_ingress.u_d0_gate, 34 ps after pessimism removal).

A tighter skew target would not balance the gates better. A trial of the tree stage on layout
7's placement with the tree's skew bound at 25 ps instead of 50 (a copy of the placed database,
not part of the flow) built a tree of 15.8 ps skew but 80 ps more insertion (353.6 to 369.4 ps), and the timer's
spread of the registers with derates went only from 67.8 to 65.0 ps. With a bound of 35 ps it was
68.9 ps. So the target stays at 50 ps, and the port budgets stay as the statement of work sets
them.

By stage on layout 9, the tree stage inserted 3,462 buffers, global routing 6,319 and the ECO
59. The global-route estimate gave the flops 86.5 ps of late skew there, against 64.2 ps
extracted at SS (make clock-report), so that stage repairs most.

Cause removed by each change
----------------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - effect
   * - scan order by clock gate, no padding, port exceptions (layout 8)
     - skew across gates on scan links, padding of narrowly met ends
     - 26,983 to 12,185 buffers
   * - margin 10 to 5 ps (layout 9)
     - margin beyond the measured movement
     - 12,185 to 9,840, ECO 59 buffers
   * - SRAM clocks back on the balanced tree (layout 10)
     - flop skew that the moved buffers caused
     - 9,840 to 9,739, setup +44.7 to +57.1 ps

Open
----

The scan links keep 6,328 buffers on layout 10 (6,283 on layout 9), above the aim of at most
6,000. Three attempts missed it: the scan order by gate (8,255), the measured margin (6,283) and
the balanced SRAM clocks (6,328). What limits it is the 8,772 links that still join two clock
gates. The local search trades them against wire at 2 um a link: 2.25 um gave 8,040 links at
+7.3% placed wire and 2.5 um gave 7,377 at +11.8%, over the 10% allowed. Each gate's subtree
starts near the root, so two gates share little of the tree. The item stands in signoff/pending.

Not checked here: SRAM timing rests on typical-only views (estimates). The trials of the tree
stage ran on a copy of the placed database and are not part of the flow.
