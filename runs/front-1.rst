front-1: sign-off front end and early check
===========================================

``signoff run signoff/catmint_fru.toml --only lock,design,bench,mutants -j 6`` on the RTL of
commit 3172c1a and the testbench of commit 659d1be, and ``signoff run ... --early`` on the placed
DEF of place-3 with 4 cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 692 s
    figures: bench_cycles_per_kilofragment=2000 bench_cycles_per_kilobeat=1000

    PASS  exceptions   3 of 3 items passed, 949 s
    PASS  constrained  19 of 19 items passed, 950 s
    PASS  sdc          21 of 21 items passed, 952 s
    SIGNOFF PARTIAL catmint_fru (not signed off)

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - workload, cycles per 1,000 fragments
     - 2,100
     - 2,000
   * - workload, cycles per 1,000 beats
     - 1,049
     - 1,000
   * - bench runs passing
     - 10 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 2 of 12 baseline runs passed, no draw
     - 26 of 30
   * - mutants caught, control logic
     - no draw
     - 16 of 20

Three faults were found on the way. The mutation check first ran every bench run on the RTL
as Yosys reads it, and ten of twelve failed: Yosys writes a field written at a variable index
as a part-select with a negative base, which Verilator evaluates as base 0, so way 1 of a
signature row was written as zero. The two such writes are now loops over fixed slots,
proved equal to the old lines. The reset_both run failed because the ring node took requests
in the first ring cycles after a ring reset that fell inside a core reset; it now retries
until the core state has crossed. The throughput loss was the metadata credit loop, which
held every lost issue slot; the fix is recorded in the commit that deepened the FIFO.

Two mutants survived the first draw and now die: a timer-wheel data bit stuck at 0 (every
context now expires once in the expiry run) and a key bit stuck at 1 on its way into the
signature (every key bit is now tested alone with a one-bit signature mask). Eight survive:

- ``u_holes.holds_last_next[4]`` stuck at 1 changes only the bytes-received figure of a drop
  record after a partial final unit with five holes open.
- ``context_init_done`` stuck at 1: both macro clears take the same 64 cycles, so the other
  one holds the ports low alike.
- two buffer write-slot selections (``slot_free``, ``slot_granted``) and ``emit`` in the
  shaper, which change timing but not the data in the cases run.
- ``d5_slot_match`` stuck at 1: the release already clears a pending expiry bit, so the slot
  check at D5 is a second guard that no run reaches. This is a weakness: the run that reuses a
  context under a pending expiry does not show the slot check on its own.
- ``u_ingress.pay_valid`` in the skid buffer's free term, and the counter-clear condition
  inverted on the reset synchroniser, which no run tells apart.

Not run: coverage, gate-level simulation and everything after placement.
