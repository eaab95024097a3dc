eco-1: ECO 1, IPv6 overlap discard on layout 10
================================================

Release 1.2 adds the OVERLAP option (an IPv6 datagram is abandoned at its first overlapping
fragment) as an all-layer ECO on layout 10, the routed database of release 1.1. The frozen RTL,
bench, cases, constraints and flow are untouched, and make still rebuilds layout 10 byte for byte
(database sha256 65726e7b..., rebuilt on a new machine at the start of this work). The RTL, model
and bench changes are the patches in eco/, which ``make eco-copy`` applies to build/eco1.

Patch and cones
---------------

The RTL patch forms the abandon flag at D5 beside the trim, ORs it into the D input of the hole-list
engine's D6 overflow flop, clears the D input of its conflict flop, and stores it in one new D6
flop that makes the context unit give reason OVERLAP (design review finding 22). It adds 42 flops:
``u_context.u_holes.abandon``, ``u_context.event_overlap``, ``u_regs.overlap[7:0]`` and the counter
``u_regs.counter[14][31:0]``. No pipeline stage is added.

The patched copy is synthesized with the frozen script (87,684 cells against 87,776). The netlist
update of the layout tool then takes layout 10 to the patched netlist with layout 10's scan
(flow/eco1_scan_target.tcl) and keeps every cell that still carries the same signal. By its own
count, 131 of 108,074 inputs of registers, macros and output ports get another signal; 429 gates
of the new netlist come in, 32 signals are mended by a few gates and 35 gate inputs move; 53 cells
go and 710 come, and 1,477 nets get other pins. Its log lines are quoted in tools/README.rst.

Before anything is placed, flow/eco1_cones.tcl lists the inputs that the update rewires and the
endpoints that new cells reach through new cells, and fails on any outside eco/cones_allowed.txt
(make eco1-cones; the failing case, make eco1-cones-fail, leaves out the counter and fails):

==================  =========================================================================
unit                inputs changed
==================  =========================================================================
u_context.u_holes   conflict/D and overflow/D (rewired), abandon (added)
u_context           event_overlap (added)
u_regs              overlap[7:0], counter[14][31:0] (added)
==================  =========================================================================

The update also moved 29 inputs of 16 start gates onto other nets (build/flow/reports/.../eco1/
cones.txt.gates). The list is structural: it names where the netlist changed, not every register
whose next-state function changed, which the update counts as 131 and does not list. The reason
and read paths (the job and metadata reason fields, cross_rdata) change through those gates. A
functional list by the equivalence check was tried and did not finish (below).

Layout stage
------------

tools/eco1_update.tcl removes the fillers, locks every other start cell, runs the netlist update with
placement and repair of the new cells, makes the new flops scan flops behind their own clock gate's
nearest leaf and stitches them into the chains of their strips (flow/eco1_new_flops.tcl), and
routes the changed nets in detail. The flow's own timing ECO (tools/eco.tcl and one session a
corner) follows with the start cells still locked, then they are freed, and the flow's fill and
final stages write the GDS. Each stage restarts from the database of the one before.

Five layouts were built and judged. Figures are the sign-off's where a sign-off ran.

===  =================================================  ======  =====  =======  ========  ======================================
run  change                                             added   moved  resized  setup SS  verdict
===  =================================================  ======  =====  =======  ========  ======================================
1    first build; chain choice read strips as rows      1,015   0      0        +36.8 ps  chains wrong
2    update repair aimed at 50 ps                       1,188   -      -        -         stopped: over 1,150 before hold repair
3    timing ECO aimed at 50 ps, start cells free        1,015   7      25       +58.1 ps  start cells moved
4    timing ECO aimed at 50 ps, start cells locked      ~2,000  0      -        -         982 more buffers
5    timing ECO at the flow's 5 ps, start cells locked  1,015   0      0        +36.8 ps  clock slew 67.2 ps
6    each leaf takes at most two new flops              1,016   0      0        +35.7 ps  SIGNOFF PASS
===  =================================================  ======  =====  =======  ========  ======================================

Run 1 read the chains' strips as horizontal. They are vertical strips of the core's width, so its
42 flops went to all 16 chains. Run 3 showed that 50 ps of setup can be had, but the repair's
sizing moved 7 start cells by 0.05 to 0.16 um and resized 25, which the frozen placement forbids.
With the start cells locked (run 4) the same aim bought its slack with buffers and passed the cell
bound. The flow's 5 ps aim was kept.

Run 5 passed every sign-off check but clocks: the netlist update had hung 17 counter bits on the
one leaf nearest them, whose slew reached 67.2 ps at TT (45 of 26,127 clock pins over 60 ps).

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 67.182 ps (at most 60), u_regs.counter[14][23]$_SDFF_PP0_/CLK; 45 of 26127 pins over

Run 6 gives each leaf net at most two new flops, the nearest with room. Its whole sign-off
(``signoff run signoff/catmint_fru_eco1.toml --record -j 8``, working tree of commit 8bb5b29 with
the frozen table regenerated unchanged) passed, and wrote the configuration's rows of
runs/signoff.csv:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS catmint_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Clock slew is now 52.1 ps.

Setup at SS
-----------

Setup at SS is +35.7 ps in run 6 (+36.8 ps in runs 1 and 5), 21.4 ps below layout 10's +57.1 ps
and more than the 10 ps that the target allows without a reason. Two paths lost it:

* ``u_regs.counter[14][3]`` to ``u_regs.counter[14][31]``, +35.7 ps. The new overlap counter is
  the same 32-bit ripple increment that synthesis gives the fourteen frozen counters, but its
  cells found free sites strung along a 100 um column beside the banks, where the frozen
  counters' cells sit together. Its stages take 30 to 50 ps against 22 ps in counter 13.
* ``u_buffer.emit_ptr[2]`` to ``u_buffer.shape[45]``, +39.2 ps, through four gates that the
  update added to mend a signal on that path.

Repairing them to 50 ps needs either start cells that move (run 3) or about a thousand more
buffers (run 4). All other paths keep layout 10's slack. The record keeps the loss with this
reason rather than move start cells.

Frozen report and bounds
------------------------

signoff/catmint_fru_eco1.frozen.toml is generated by scripts/eco_frozen.py from the two DEFs and
the list of new flops (make eco1-frozen; make signoff checks it with --check). It keeps ports,
pins, pin order, outline, placement and clock tree against layout 10's DEF, with the 53 removed
cells and the 42 new flops as the only exceptions. The goals of the ECO configuration are derived
from the netlist update: it adds 710 cells and removes 53, and 1,477 of its nets get other pins.

=================  =========  ===================================================================
figure             bound      derivation
=================  =========  ===================================================================
cells_added        1,150      1% of layout 10's 115,082 routed cells, hold and repair buffers included
cells_removed      60         the update's 53 removals and a few repair buffers
cells_moved        0          no start cell moves
nets_rerouted      2,627      the update's 1,477 nets and one output net for each added cell
=================  =========  ===================================================================

Before and after
----------------

Layout 10 figures are those of release-1.1. ECO figures are run 6's whole sign-off.

==============================  ====================  ====================
figure                          layout 10             ECO layout (run 6)
==============================  ====================  ====================
routed cells                    115,082               116,045
cells added / removed / moved   -                     1,016 / 54 / 0
cells resized                   -                     0
nets rerouted                   -                     2,433
standard-cell area              16,682 um2            16,773 um2
SLVT share, disallowed          7.6%, 0               7.8%, 0
setup SS / TT / FF              +57.1 / +220.5 /      +35.7 / +220.2 /
                                +305.3 ps             +305.4 ps
hold SS / TT / FF, both modes   +8.1 / +8.8 / +2.2    +8.4 / +8.8 / +2.2 ps
clock slew (worst)              within 60 ps          52.1 ps
power at TT, workload           98.49 mW              98.51 mW
static IR drop, bump feed       1.06%                 1.07%
core_clk latency, skew (SS)     295.9, 52.6 ps        296.0, 52.6 ps
port skew                       20.3 ps               20.1 ps
DRC, judged markers             0                     0 (152 windows)
mutants, coverage               28/30, 19/20;         28/30, 19/20;
                                99.4% / 99.3%         99.4% / 99.3%
registers                       26,085                26,127
longest chain                   1,621                 1,636 (+0.9%)
==============================  ====================  ====================

Own checks of the ECO layout
----------------------------

On run 5, all passed (scripts/run_checks.py, 1,273 s). Run 6 differs from run 5 only in the clock
leaves of the new flops, and its own checks were not run again before this record: scan shift through all 17 chains with the
ECO's chain list, and its failing case on a cut link; latency on the routed netlist; floorplan,
pins, layers and chains (check-routed: 26,127 flops, 152 to 1,636 a chain, bump points
unchanged); scan links; the four-state check on the patched RTL; hold checks at every scan input
in both modes and the failing case with the kit's Liberty; scan_en delay (0.99 ns to the clock
gates at SS); the frozen table against the layout; the cone check's failing case; equivalence of
the routed netlist with the patched RTL (the equivalence check, exit 0, 98 s); the picture; the clock report;
and the hand-off views with the pin order unchanged.

.. image:: ../doc/images/catmint_fru_eco1.png
   :width: 150
   :alt: ECO layout, M6 and M7 in grey, the 1,015 added cells in red

Equivalence against the frozen RTL
----------------------------------

The same job against the frozen RTL must fail at the changed registers. It gave no answer in three
forms, so the item stays open in signoff/pending:

* the patched synthesis against the frozen RTL, registers free, patched hints: exit 2 after 1,200 s;
* the ECO netlist against the frozen RTL, registers free, frozen hints: exit 2 after 1,800 s,
  with no relation found between the registers;
* registers paired by name: exit 2, with registers that have no partner. This record first put
  that down to the 42 new flops, but a later form with them taken out (run release-1.2) still
  left 52,583 registers without a partner, so pairing by name fails for the whole design.

DRC
---

The deck draws 152 of the die's 756 windows. Of the 66 windows that hold added cells, run 6's
default draw covered 27 (scripts/drc_windows.py with --eco and --start), with no judged marker.
Two more draws (--seed 3 and 4) were started beside the record run and stopped unfinished. The
windows of rerouted nets were not counted apart; most of those nets join added cells.

Four later draws on the same layout (seeds 5 to 8, beside the release run) passed with no judged
marker and bring the covered windows with added cells to 56 of 66; run release-1.2 lists the ten
left and why no further draw was made.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit 8bb5b29 with an empty HOME, beside run 6's sign-off and
two DRC draws, passed in 1,212 s:

.. code-block:: text

   === eco1-front: PASS in 123 s, started at 763 s
   === eco1-model-tests: PASS in 3 s, started at 886 s
   11 passed, 0 failed, in 1211 s

What failed or went unchecked
-----------------------------

* Setup at SS lost 21.4 ps, on the two paths named above.
* The own checks ran on run 5, not on run 6 (which changed only the new flops' clock leaves).
* The expected failure of the frozen-RTL equivalence job was not obtained (above).
* The cone list is structural; no functional list of the 131 changed register inputs was made.
* DRC covers only the drawn windows: 27 of the 66 windows with added cells in run 6's draw, 56
  after the four draws of run release-1.2.
* The bench found that a 57-page reservation is refused where the specification's reservation
  rule leaves 58 pages. The reference model's author traced it to the anchor page, which the RTL
  enters at page index 0 while the specification says page index floor(a/32). This is release 1.1
  behaviour, not judged here; the bench keeps a 5-page margin there.
