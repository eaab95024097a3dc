rev2-4: the take waits for a full plan queue at the start of a stream
=====================================================================

Release 1.6 still lost a payload slot on some random orders of the sustained workload, less often
than release 1.5 and by the same cause: the edge read of a young plan was refused by the payload
writes on its bank and was granted a cycle too late for the take. Release 1.7 mends the start of
the take. It is laid out as layout 18 at 900 MHz and layout 19 at 1 GHz.

Cause
-----

After the plan queue had run empty, release 1.6 held the take until six plans were queued or until
a cycle in which the planner emitted nothing. In a stream that starts from idle the planner has
such a cycle after one to seven plans, depending on the first fragments, so the take began with
that lead. From then on the planner emits at most one plan a cycle and the take takes a beat every
cycle, so the lead never grows, and every cycle in which the planner emits nothing while a beat is
taken shortens it for good. With two to four plans queued, a young plan's edge read has two to four
cycles, and in the 56 + 7 x 64 shape the beats of the first write stage can hold its bank for
longer than that.

A probe on the buffer manager of a copy (bound into the testbench, outside the repository) counted
the plans queued at every take and the cycles in which a beat was taken while the planner emitted
nothing, with the reason. Over 128 orders of each shape from a generator outside the repository
that uses the bench's generator functions (mix: seeds 3001 to 3064 and 3201 to 3264; one 56-byte
fragment at offset 0 and seven 64-byte ones: 3101 to 3164 and 3401 to 3464), the take began with
1 to 7 plans. In the stream the planner paused while it waited for a page, once or twice in
most runs, and in a few runs for an edge slot, and each pause cost the lead a plan. Release 1.6 lost a slot on 4 orders of the mix and
16 of the 56-first shape, all of them orders whose take began with 1 to 4 plans::

    m56_3106 first take cycle 117 plans 2 kilofragment 2000 kilobeat 1001 BENCH FAIL
    mix_3034 first take cycle 117 plans 2 kilofragment 2000 kilobeat 1001 BENCH FAIL

Change
------

rev2/rtl.patch:

- fru_context flags a fragment op anywhere in D1 to D6 (``jobs_coming``, six flops). Every
  fragment op pushes a job at D6.
- In fru_buffer, after the plan queue has run empty, the take of a beat that is not the last of
  its job waits until PLAN_LEAD = PLAN_DEPTH = 8 plans are queued, the planner is held by a full
  queue or by too few free edge slots, no job is on its way (none in the planner or its queue,
  and ``jobs_coming`` low), or PLAN_WAIT = 16 cycles have passed since plans were first queued.
  One-beat jobs do not wait.

The wait lets the descriptors run ahead of the take until the queue is full, so every stream of
the two shapes starts with 8 plans. In the mix 7 plans are then queued at nearly every take. Where
every plan holds an edge slot the slots bring the queue down to 5 plans at most takes (6 or 7 at
the others). With the descriptors ahead of the take, the planner no longer waited for a page.
On the same 256 orders and on 128 more (mix: seeds 3501 to 3564, 56-first: 3601 to 3664), which
were not used to pick the bench's orders below:

.. list-table::
   :header-rows: 1

   * - RTL
     - plans at the first take
     - planner waits for a page in the stream
     - orders that lose a slot
   * - release 1.6
     - 1 to 7
     - 1 or 2 in 362 of 384 runs
     - 20 of 256, 11 of the 128 more
   * - release 1.7
     - 8
     - 0 in 384 runs
     - 0 of 384

A first form of the change let one-beat jobs wait too. The record_train case then sent its first
record 7 cycles later than its rule allows (``record 0 left at cycle 317, ready from 310``), since
its 16 one-beat datagrams waited for the queue to fill. A stream of one-beat fragments at the full
descriptor rate leaves the take idle every other cycle, so it needs no wait, and the exemption
cures that.

The second form had no PLAN_WAIT, and its layouts were in sign-off when the design review below
showed that its wait was bounded in plans, not in cycles. In a directed simulation (a testbench
outside the repository, one 64-byte fragment and then one-beat fragments whose descriptors came
every 6 cycles, all on new keys) the buffer manager took its first beat in cycle n+49, 36 cycles
after its first plan. With PLAN_WAIT it takes it in n+29. Over the 384 orders below, the take of
the dense streams started 8 to 10 cycles after the first plan, so the limit never acted there. In
the bench it acted only in the backpressure, expiry and reset_core runs. The first sign-off was
stopped after 35 minutes, and the layouts were built again.

Bench
-----

Two cases of 16 orders each (rev2/model.patch), written at build time by ``make rev2-copy`` with
the other long orders, join the last bench run, whose watchdog rises to 700,000 cycles
(``+max_cycles``): workload_mix_starts, the workload's mix, and workload_56_first, one 56-byte fragment at offset 0
and seven 64-byte fragments to every datagram. Unlike the earlier order cases, each order draws
its keys from its own seed, so the orders are those of the probe above. The mix orders are the 16
whose take began with the fewest plans on release 1.6 (1 to 4), four of which lost a slot, and
the 56-first orders are the 16 that lost a slot.

The two cases alone (``+test=workload +cases=workload_mix_starts,workload_56_first``), at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - RTL
     - orders at 2,000 and 1,000
     - orders at 2,000 and 1,001
   * - release 1.6
     - 12
     - 20
   * - release 1.7
     - 32
     - 0

A first form ran the cases as a thirteenth bench run, which sign-off's design check refuses
(``fail bench/runs: 13 runs (at most 12)``). The joined last run takes 565,223 core cycles and gives
2,000 and 1,000 on all 69 of its workload measurements. All 12 bench runs pass on release 1.7 at
1.111 and at 1.000 ns, and so do the 384 orders of the
probe (at 1.000 ns) and the 4 orders with keys chosen for an even bank rotation of run rev2-3.

Design review
-------------

A reviewer with the statement of work, the specification and the interface, and no RTL, worked
cases through the change (design review, findings 48 to 50). Finding 48 predicted a hang from the
specification's sentence that the walker stops eight pages ahead of the writes. In the RTL the
walker fills a page queue of 8 that the planner empties as it emits plans, so the planner never
waits on the take for a page. The specification now says so, and a directed simulation of the
case (one 64-byte and six 32-byte fragments at byte 496, new keys) took all eight beats in cycles
n+31 to n+38. Finding 49 is the wait bounded in plans, fixed by PLAN_WAIT. Finding 50 predicted
drops in the 56 + 7 x 64 shape with even bank rotations, which the probe below did not see in that
shape, but it found drops in another.

Probe
-----

A probe of the mended copy (streams from generators outside the repository that use the bench's
generator functions and its workload and bucket checks, Verilator builds with probes bound into
the testbench) ran about 380 streams within the workload's rules: the 56 + 7 x 64 shape with the
56-byte fragment first or anywhere, every boundary in mid-word, fragments whose first beat spans
two pages, pairs, datagrams of one 56-byte and four to seven 64-byte fragments, orders inside a
datagram (random, even positions first, odd first, reverse), interleaves (random, round robin,
waves of 8 to 16 datagrams opened together) and keys that favour even or odd bank rotations.

- No payload slot was lost. The first take always had 8 plans, and no take in the stream saw
  fewer than 5. The planner never waited for a page; it paused only for edge slots, once or twice
  in edge-heavy streams, which took the lead from 7 to 5.
- Banks 3 and 7 carried payload writes and edge reads in up to 123 of 128 cycles, with no lost
  slot.
- Datagrams of one 56-byte and four 64-byte fragments, even positions first, in waves of 16,
  dropped datagrams as BUFFER_OVERFLOW on 2 of 70 orders of 3,200 fragments, and 3 of 6 orders of
  6,400 fragments. Release 1.6 drops on orders of the same kind (one of them passes on release 1.7
  and another fails only on release 1.6). In the failing runs up to about 60 records waited at the
  egress and 0 or 1 page was free. The cause was not traced; these orders are not in the bench.
  Rerun here on the mended design::

      ERROR [m56s_evenodd_waves_re_7209] core cycle 6911: workload: drop record: first 1 last 1
        empty 0 drop 1 reason 3 ...

Outside the workload's rules, a 32-byte fragment at the start of a stream, or after a gap in the
descriptors, is a one-beat job that is taken at once and ends the wait, so the take starts with
one plan. With such a fragment before the 56 + 7 x 64 shape, 4 of 6 orders gave 1,001 cycles per
1,000 beats, and with such a fragment after every gap of 3 or 8 cycles the streams gave 1,010 to
1,032, as on release 1.6.

Synthesis and layouts 18 and 19
-------------------------------

The change adds 6 flops in the context unit and a 5-bit counter in the buffer manager: release
1.7 has 36,672 flops (36,661 in release 1.6) and 107,227 cells after synthesis at 900 MHz
(107,276 at 1 GHz). Both layouts were built with the settings of layouts 16 and 17 (``make
rev2-final``, ``make rev2-1ghz-final``, side by side at 6 threads each, about 20 minutes with
synthesis).

The first pair of layouts (before commits 1f819d8 and c8ad2be) stopped in sign-off on two
counts::

    FAIL  design       13 of 14 items passed, 82 s
            fail bench/runs: 13 runs (at most 12)
    FAIL  slack        34 of 36 items passed, 536 s
            fail hold/func/FF: -0.001154 ns (at least 0), u_drain.g_meta[24].entry[75]$_DFF_P_/QN
            to u_drain.g_meta[25].entry[75]$_DFF_P_/SI; 2 of 75897 endpoints miss

The ECO's own extraction had given that layout +10.09 ps at FF, so sign-off read the scan links
between entries of the drain's metadata queue 11 ps lower, as it read layout 14's pair queue
6.7 ps lower in run rev2-2. The new cases joined the last bench run, and the ECO's hold margin
rose from 10 to 15 ps for both grades (tools/pnr_settings.mk, tools/pnr_settings_1ghz.mk). The
first layout 19 read +0.7 ps at FF in ``make rev2-1ghz-hold-buffers``.

.. list-table::
   :header-rows: 1

   * - flow figure (extraction of the ECO)
     - layout 18, 900 MHz
     - layout 19, 1 GHz
   * - setup, func, SS
     - +23.57 ps
     - +30.18 ps (1.000 ns)
   * - hold, func, FF
     - +12.74 ps
     - +15.06 ps
   * - cells routed
     - 148,342
     - 141,906
   * - SLVT: floorplan, placement, tree, route
     - 2.3, 6.4, 5.5, 6.7%
     - 2.6, 7.3, 7.4, 6.9%
   * - hold buffers (scan links), scripts/hold_buffers.py
     - 19,877 (15,921)
     - 15,614 (12,161)

The larger margin costs hold buffers: layout 16 held 14,693 (10,745 on scan links) and layout 17
10,433 (8,028).

Sign-off
--------

Each configuration was signed off once with ``--record``, one after the other at ``-j 12``, with
the own checks of both layouts beside the first run.

``signoff run signoff/catmint_fru_rev2.toml -j 12 --record`` (layout 18, 2,963 s)::

    PASS  bench        16 of 16 items passed, 321 s
    PASS  slack        36 of 36 items passed, 570 s
    PASS  power        4 of 4 items passed, 835 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  gatesim      24 of 24 items passed, 1818 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS catmint_fru_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 12 --record`` (layout 19, 2,664 s)::

    PASS  bench        16 of 16 items passed, 230 s
    PASS  frozen       4 of 4 items passed, 348 s
    PASS  slack        36 of 36 items passed, 508 s
    PASS  power        4 of 4 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1637 s
    PASS  gatesim      24 of 24 items passed, 1778 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS catmint_fru_rev2_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout 18, 900 MHz
     - layout 19, 1 GHz
   * - setup, func, SS / TT / FF
     - +39.8 / +197.2 / +268.2 ps
     - +39.8 / +173.7 / +230.7 ps
   * - hold, func and shift, SS / TT / FF
     - +12.1 / +16.5 / +3.0 ps
     - +24.0 / +20.0 / +9.0 ps
   * - power on the workload at TT (SRAMs)
     - 98.57 mW (71.9)
     - 103.87 mW (75.7), aim 109
   * - static IR drop, VDD / VSS
     - 1.19% / 1.27%
     - 1.09% / 1.09%
   * - clock latency, skew, port skew at SS; slew
     - 407.8, 83.3, 28.3 ps; 43.0 ps
     - 326.3, 88.8, 25.0 ps; 43.8 ps
   * - cells routed, standard-cell area
     - 148,342, 22,488 um2
     - 141,906, 21,951 um2
   * - mutants caught, all and control
     - 28 of 30, 19 of 20 (survivors 10, 16 and 91)
     - 28 of 30, 19 of 20 (survivors 10, 16, 91)
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.4%, 99.3%

The mutants are drawn from the RTL, which changed, and this draw kept survivor 16 (the context
unit's init-done flag stuck at 1 in the ingress's run enable), which the bench cannot see because
the timer's clear ends later and decides. It is listed with survivors 10 and 91.

Own checks
----------

``make rev2-TARGET`` and ``make rev2-1ghz-TARGET`` on the routed layouts: scan-shift (17 chains,
36,672 flops), scan-shift-fail, latency-routed (9 cycles), hold-coverage, hold-coverage-fail,
scan-links, clock-report, xcheck, handoff and scan-en-delay passed on both. check-routed failed on
both on its utilization item only (60.6% against 53% within 2 points at the floorplan).

CI
--

``.ci/run`` from a clean clone of commit 92c37f6 with an empty HOME, on a machine with no other
run: 13 passed, 0 failed, 2 open (floorplan and grade-floorplan, on utilization at 60.6%, listed
in signoff/pending), in 973 s. The front end (lock, design, bench with the new cases in its last
run, mutants, coverage) passed in 793 s, and the early sign-offs of the placed designs took 786 s
and 780 s.

Not met and not checked
-----------------------

- Datagram drops (BUFFER_OVERFLOW) on some orders of the sustained workload found by the probe,
  on releases 1.6 and 1.7; the cause is not traced and the orders are not in the bench.
- PLAN_LEAD = 8 is supported by 64 bench orders, 384 more and the probe's streams, not proved
  for every legal order. The 384 orders and the directed simulations of findings 48 and 49 are
  not in the bench.
- Outside the workload's rules a one-beat fragment at a stream's start ends the wait at once,
  and such streams lose payload slots.
- Hold buffers: 19,877 and 15,614, above release 1.1's aims, and above layouts 16 and 17.
- Mutant survivors 10, 16 and 91 are not proved equal.
- The starting utilization stays above the plan (60.6% at the floorplan against 53%).
- The release bars were not run on release 1.7, and the whole sign-offs ran in the working tree,
  not in a clean clone.
- Layout 18's FF hold is +3.0 ps, with little room.
