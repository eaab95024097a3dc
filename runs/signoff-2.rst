signoff-2: whole sign-off of route-1's layout 6, to its verdict
================================================================

``signoff run signoff/catmint_fru.toml -j 8 --record`` on route-1's layout 6 (flow of commit
af38028, RTL of commit 6e76165, configuration of commit 07d4c33), both modes at SS, TT and FF.
Every check ran to its end, in 4,334 s. The verdict:

.. code-block:: text

   SIGNOFF PASS catmint_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the report that signoff-1 had not reached, as the command printed them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3903 s
           note: the deck ran on 152 of the die's 756 windows; --seed draws others
           note: 106732 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4052 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Every other check passed again with the figures of signoff-1 (slack, hold, clocks, gate-level
simulation, equivalence, LVS, IR drop and the rest).

DRC
---

signoff-1 and route-1 read the deck's raw marker files and counted about 40,000 items, mostly
via-width rules (V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2) and parallel-run spacing on M4 and M5.
Those rules are among the 14 that the kit's stock blocks break too, and the check does not judge
them (drc_stock_markers = 106,732 over the 152 windows). The raw files of this run also hold 450
markers of other rules (M4.W.5, GCUT.AUX.1, V1.M2.EN.2, M5.W.5, M4.S.2, M2.A.1, M3.A.1, M2.S.2,
M2.S.6). Every one of them lies in a window's margin, outside the window it was found in, where
the window's copy of the layout holds only the shapes that touch it. Eight of them were checked
again on an 8 x 8 um piece of the full GDS around each, with the same deck, and none came back.
The drc row was removed from signoff/pending.

The deck ran on a fifth of the die. The other 604 windows were not checked by this run.

Mutants
-------

26 of 30 mutants of the whole design were caught (the bar is 26) and 16 of 20 in control logic
(the bar is 14). The survivors, as the run listed them:

.. code-block:: text

   survivor 7 (all): rtl/fru_holes.sv:82: u_context.u_holes.holds_last_next[4] stuck at 1
   survivor 16 (all): rtl/catmint_fru.sv:88: context_init_done stuck at 1 in 'context_init_done && timer_init_done'
   survivor 17 (all): rtl/fru_buffer.sv:845: 'p0.mask[j] == 2'b01' stuck at 0
   survivor 18 (all): rtl/fru_buffer.sv:856: 'grant_slot[k] == SLOT_INDEX_BITS'(s)' inverted
   survivor 90 (control): rtl/fru_context.sv:656: u_context.d5_slot_match stuck at 1
   survivor 102 (control): rtl/fru_ingress.sv:249: u_ingress.pay_valid stuck at 1 in '!pay_valid'
   survivor 105 (control): rtl/fru_buffer.sv:504: u_buffer.emit stuck at 0 in '!shape_valid || emit'
   survivor 106 (control): rtl/fru_regs.sv:104: u_core_reset_sync.stage2 inverted

Each needs a better test. With four survivors the whole-design draw is at its bar.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +45.7 / +207.5 / +283.4 ps
   * - hold slack, func, SS / TT / FF
     - +31.4 / +18.8 / +10.0 ps
   * - hold slack, shift, SS / TT / FF
     - +31.4 / +19.8 / +11.0 ps
   * - clock latency and skew, core_clk at SS
     - 297.0 ps, 43.5 ps (port skew 22.7 ps)
   * - static IR drop
     - 0.82% (5.8 mV)
   * - power, workload at TT
     - 98.5 mW, of which 71.9 mW in the SRAMs (Liberty and the stated macro power)
   * - cells, synthesized / placed and routed
     - 87,763 / 131,610
   * - utilization
     - 57.9%
   * - wire length, vias
     - 1.349 m, 1,365,480
   * - line and branch coverage
     - 99.4%, 99.3%

runs/signoff.csv holds this run's main figures, written by the ``--record`` switch; the record
check of a later run compares with it.

Not run or not applicable: faults (no planted fault is listed), levels (one level), rebuilt
and frozen (no ECO yet), antenna (the kit has no antenna rules). The run judged route-1's
layout as it was built then. ``make signoff`` from a clean checkout is recorded separately.
