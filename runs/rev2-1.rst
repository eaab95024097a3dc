rev2-1: throughput repair of the RTL
====================================

Releases 1.0 to 1.3 miss the sustained rates (run rates-1). The repaired revision keeps the frozen
RTL and ECO 1's patch, and adds rev2/rtl.patch, rev2/tb.patch and rev2/model.patch with the cases
in rev2/cases. This record covers the RTL and bench work, commits 6ac7681 and 747f6dc. The layouts
and sign-off of the revision are in run release-1.4.

Causes
------

Three causes were traced on the ECO 1 copy.

1. Releases were served one at a time. The drain fired a record's last row only when its
   two-entry release queue had room, and the buffer manager ran each release through the page
   table's match, count and splice and then the timer's read and write of the wheel row, about 7
   cycles a context. Sixteen one-fragment datagrams left at t+23, t+25, t+27, then one every 7
   cycles to t+116. With two fragments to every datagram the workload ran at 3,499 cycles per
   kilofragment.
2. The drain's record queue of 8 filled at full egress load, and the planner then held a plan
   that carried a record until a record credit came back, so in_pay_ready stayed low for up to 12
   cycles (2,001 / 1,001 with every fragment 64 bytes).
3. A new context's first job needed a walker cycle of its own for the anchor set-up, and that
   cycle was refused while the walker allocated a page for the job ahead. Runs of new contexts
   used up the plans queued ahead of the payload, and an edge read blocked by payload writes then
   cost a beat (the sustained workload's 2,000.45 / 1,000.45).

Fixes
-----

- The page table runs releases as a three-stage pipeline (match, count and clear, splice), and the
  wheel clear runs beside it. A release is taken once the clear of the one ahead is written, so
  one every 2 cycles.
- The drain queues releases (10 entries) and records (16), and every queued record but the one
  being sequenced holds a metadata credit, so the planner needs no record credits.
- The walker sets up a new context's anchor in the cycle of its first lookup, beside any
  allocation, and the page table takes both in one cycle.
- in_pay_ready accepts an edge slot whose word is being read that cycle, and after the plan queue
  runs empty the take waits for three plans.
- The metadata queue holds 15 records (14 lost two descriptor slots with every fragment 64 bytes).

A first patch (metadata 20, record queue 21, release queue 23, no walker change) met the fragment
rate but kept the beat miss (1,000.455) and synthesized to 13,978.4 um2, which would have placed
the fixed core at about 55.5%. The second patch is the one committed.

Figures
-------

Bench runs with ``signoff run CONFIG --only lock,design,bench`` (ECO 1 copy: run rates-1 and the
new tests on a copy with rev2/tb.patch; repaired: commit 747f6dc). Figures are cycles per 1,000
fragments and per 1,000 beats as printed (rounded up), with the exact window figure in brackets.

.. list-table::
   :header-rows: 1

   * - run
     - ECO 1 copy
     - repaired, 1.111 ns
     - repaired, 1.000 ns
   * - workload
     - 2,001 / 1,001 (2,000.45 / 1,000.45)
     - 2,000 / 1,000 (2,000.000 / 1,000.000)
     - 2,000 / 1,000
   * - workload_pairs (two fragments to every datagram)
     - 3,499 / 1,748
     - 2,000 / 1,000 (2,000.000 / 1,000.000)
     - 2,000 / 1,000
   * - workload_full64 (every fragment 64 bytes)
     - 2,001 / 1,001
     - 2,000 / 1,000 (2,000.000 / 1,000.000)
     - 2,000 / 1,000
   * - record_train
     - fails: last record 116 cycles after the first descriptor, bound 58
     - passes: one record every 2 cycles, last at 53
     - passes
   * - other runs
     - pass
     - pass
     - pass

From the sign-off of layout 12 in run release-1.4::

    PASS  design       14 of 14 items passed, 57 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 1462 s
    figures: bench_cycles_per_kilofragment=2000 bench_cycles_per_kilobeat=1000 ...

Synthesis at 900 MHz with the project's script:

.. list-table::
   :header-rows: 1

   * - copy
     - standard-cell area (um2)
     - cells
     - flops
   * - ECO 1
     - 12,765.0
     - 87,671
     - 26,127
   * - first patch
     - 13,978.4
     - 94,496
     - 29,234
   * - repaired (747f6dc)
     - 13,325.4
     - 91,923
     - 27,012

Not met and not checked
-----------------------

- Not every legal order meets the rates. Extra stimulus outside the bench found a further 64-byte
  seed at 2,000.907 cycles per kilofragment, and an order in which 16 datagrams of eight 64-byte
  fragments close back to back leaves a 224-beat backlog at full egress load, so about 56 records
  wait, and the metadata credits run out (2,355 / 1,177). Covering that order with the present
  structure would take about 56 metadata entries of 351 bits. It stands in signoff/pending as
  rev2-legal-orders.
- The design review of the change (findings 31 to 38 of the design review) worked the release
  pipeline, the queue sizes and the payload rule by hand; its five-fragment edge-read sequence is
  not a bench case.
- record_train defines a ready record from the block's own latency for a lone record plus 6
  cycles, so a block that is slower on every record by up to 6 cycles passes it. Its second phase,
  with out_ready held low and then raised, needs no such margin.
- The bench's twelve-run limit made the overlap run also run the order and errors cases, and one
  run hold both new workloads.
