rates-1: the workload's rates, rounded up
=========================================

The testbench's workload run now rounds its two figures up instead of to the nearest whole
cycle, so a figure is never printed below the measured rate and its comparison with the limit is
exact. Before, it added half the divisor, and a measured 2,000.45 printed and passed as 2,000.
Every record up to release-1.3 gives 2,000 and 1,000 from that rounding, and runs/signoff.csv,
which sign-off's record runs wrote, holds the same figures.

With the new bench (commit of this record) the front end of each configuration was run with
``signoff run CONFIG --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - workload figures
   * - catmint_fru (frozen RTL)
     - 15 of 16 runs; the workload run fails
     - 2,001 cycles per kilofragment, 1,001 per kilobeat
   * - catmint_fru_eco1 (ECO 1 copy)
     - 15 of 16; the workload run fails
     - 2,001, 1,001
   * - catmint_fru_1ghz (the same copy, ring_clk at 8.038 ns)
     - 15 of 16; the workload run fails
     - 2,001, 1,001

From the run's log::

    FIGURE cycles_per_kilofragment 2001
    FIGURE cycles_per_kilobeat 1001
    ERROR [workload] core cycle 7664: workload: 2001 cycles per kilofragment, the limit is 2000
    ERROR [workload] core cycle 7664: workload: 1001 cycles per kilobeat, the limit is 1000
    FIGURE workload_window_start_ns 1220
    FIGURE workload_window_end_ns 6108

The window takes 4,399 cycles for its 2,199 descriptor intervals, 2,000.45 cycles per 1,000
fragments, and 1,000.45 per 1,000 beats. In the window one payload slot is lost: in_pay_ready is
low for one cycle while a beat is owed, because a word of the next plan's edge slot was captured
a cycle after that plan reached the head of the buffer manager's queue. Other legal instances of
the workload lose far more (two fragments to every datagram: about 3,500 cycles per kilofragment,
with each release of a finished context taking about 7 cycles), which the repaired design
addresses.

The workload run, its netlist runs and the goals bench_cycles_per_kilofragment and
bench_cycles_per_kilobeat stand in signoff/pending for the three configurations. The README
gives the figures as missed.
