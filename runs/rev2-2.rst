rev2-2: address read-back, every legal order of the sustained workload
======================================================================

Release 1.4 met the sustained rates on the bench's three workload cases but not on every order
that the workload's rules allow (run rev2-1). Its metadata queue of 15 records, each 351 bits
with the address pair, was a measured size. When datagrams of many fragments close back to back
at full egress load, their records wait behind each other's beats, hold their metadata credits,
and the context unit stalls at D0. A bound for every order needs about 72 credits, and 72
entries of 351 bits would have added some 20,000 flops.

Change
------

The address pair of a waiting record is already in the address macro, at its context, until the
record has left. Release 1.5 keeps it there and reads it back when it is needed
(rev2/rtl.patch):

- The metadata queue holds META_DEPTH = 72 records of 95 bits, without the pair. The record
  queue has 73 entries and the release queue 39, from the same formulas as before.
- A record's pair goes to a new pair queue in the drain (16 entries of 256 bits) with its
  metadata when a pair credit is in hand and no earlier pair is owed. Otherwise the context unit
  keeps the context number in an owed queue and reads the pair from the address macro in a
  cycle that no op uses, two cycles before it enters the pair queue.
- An op reads the address macro at D3 only on a way hit or for an expiry, so an allocation
  leaves its read cycle free. Each op of the workload uses the macro at most once, and half the
  cycles are left for read-backs.
- A record's first beat needs its metadata and its pair.
- Two admission rules at D0: no op while pairs are owed and more than 6 pair credits are in hand
  (the urgent read-back), and no op with 15 or more metadata credits out once the egress has
  held a beat back in the last 32 cycles. The second keeps a slow egress from filling the buffer
  with waiting records: with 72 credits and no such rule, the bench's backpressure run dropped
  datagrams with BUFFER_OVERFLOW under bursty out_ready, and the stall that design review
  finding 14's scenario checks for lasted 1 cycle instead of over 1,000.

The specification (Slot parity; Jobs, records and release; Drain and egress) derives
META_DEPTH = 15 + 56 + 1 as a bound, and the interface (Handshake, Metadata and handshake,
Timeouts) gives the admission rules at the ports.

Review
------

A reviewer with the statement of work, the specification and the interface, and no RTL, worked
cases through the change (design review, findings 39 to 42). Two were faults of the RTL, both
outside the sustained workload, and were fixed before the layouts below: the urgent flag rose
with more than 8 credits in hand, which could leave only 5 pairs ahead and idle the egress for a
cycle (now more than 6, ADDRESS_URGENT = 10), and the held-egress flag looked only at the cycle
before a slot, so an engine taking a beat every second cycle in one phase was never seen as held
and the buffer could overflow (now set by any held beat and cleared after 32 cycles). Two were
wording of the interface. The reviewer's page count for the worst legal order came to 123 of
the 128 pages, with reservations not yet used counted in full.

Bench
-----

The bench gained three workload cases (rev2/cases, rev2/model.patch), each an instance of the
sustained workload that the generator and the testbench both check: workload_close16 (13 rounds
of 16 datagrams of eight 64-byte fragments, 7 of each interleaved and then the 16 closing
fragments back to back, each round followed by 60 two-fragment 64-byte datagrams),
workload_close16_small (15 rounds of six-fragment datagrams, followed by two-fragment datagrams
of 40 to 48 bytes, so 3-beat records) and workload_full64_seeds (the every-fragment-64-bytes
workload from six more seeds, 19,221 fragments). They run in the last bench run beside
workload_pairs and workload_full64. The review's two faults got scenarios of their own in
rev2/tb.patch: in test=record_train a record of 256 beats with 71 one-beat records behind it
(alone, and with 40 more keys offered behind), checked for no idle egress cycle once the long
record ends, and in test=backpressure out_ready alternating every cycle in both phases against
the slot parity, with 150 datagrams of eight 64-byte fragments, checked for no drop.

Figures are cycles per 1,000 fragments and per 1,000 beats as the bench prints them (rounded
up), from ``signoff run CONFIG --only bench`` on copies of the RTL:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4, 1.111 and 1.000 ns
     - release 1.5, 1.111 ns
     - release 1.5, 1.000 ns
   * - workload, workload_pairs, workload_full64
     - 2,000 / 1,000
     - 2,000 / 1,000
     - 2,000 / 1,000
   * - workload_close16
     - 2,785 / 1,393
     - 2,000 / 1,000
     - 2,000 / 1,000
   * - workload_close16_small
     - 2,622 / 1,311
     - 2,000 / 1,000
     - 2,000 / 1,000
   * - workload_full64_seeds
     - 2,002 / 1,001
     - 2,000 / 1,000
     - 2,000 / 1,000
   * - other runs
     - pass
     - pass (16 of 16 items)
     - pass (16 of 16 items)

Of 30 single-seed cases of the every-fragment-64-bytes workload (seeds 2711 to 2740), 15 missed
the limits on release 1.4's RTL, the worst at 2,024 / 1,012, and all 30 met them on release 1.5's
at 1.111 ns. The bench of release 1.5 was run at both clocks before the review's two fixes and
again after them, with the same figures.

With the review scenarios, the bench passed 16 of 16 items on release 1.5's RTL. On the RTL
without the two fixes, test=backpressure failed in one phase of the alternating out_ready with
BUFFER_OVERFLOW drops, and test=record_train passed: the long-record scenario did not show the
urgent flag's fault at the ports, in any of the variants tried (0 to 150 keys behind, 8,160 to
8,224 bytes, one or four fragments).

A probe bound into the bench (a module outside the repository that samples the context unit's
credit, owed and pages_avail registers every cycle after init_done) gave, on the RTL before the
review fixes at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - case
     - metadata credits out, most
     - pairs owed, most
     - read-backs
     - pages_avail, least
   * - workload_close16
     - 63
     - 44
     - 754
     - 49
   * - workload_close16_small
     - 48
     - 29
     - 862
     - 76
   * - workload_full64_seeds
     - 18
     - 0
     - 0
     - 84
   * - workload_pairs and workload_full64
     - 14
     - 0
     - 0
     - 87
   * - workload
     - 13
     - 0
     - 0
     - 91

The urgent flag and the held-egress rule never acted in any workload case, and in
test=backpressure at most 40 credits were out.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - design
     - standard-cell area (um2)
     - cells
     - flops
   * - release 1.4, 900 MHz
     - 13,325.4
     - 91,923
     - 27,012
   * - release 1.5, 900 MHz
     - 16,954.9
     - 111,717
     - 36,310
   * - release 1.5, 1 GHz
     - 16,976.3
     - 112,179
     - 36,310

Synthesis gave 9,298 more flops. By count of the RTL, the pair queue holds 4,096, the
metadata queue 6,840 against 5,265, the record queue 2,920 against 640, the release queue 819
against 210, the owed queue 576 and the read-back register 256.
The outline was fixed at RTL freeze and is kept, so the design stands at 61.0% of the core at
the floorplan, against the plan's 53% (the floorplan check's only miss, in signoff/pending), and
64.4% routed.

Layouts 14 and 15
-----------------

Both were built with the settings of layouts 12 and 13 (``make rev2-final``,
``make rev2-1ghz-final``, side by side on 15 cores). The first sign-off of layout 14 failed::

    FAIL  slack        34 of 36 items passed, 731 s
            fail hold/func/FF: -0.00166 ns (at least 0), u_drain.g_pair[9].entry[149]$_DFF_P_/QN
                 to u_drain.g_pair[8].entry[149]$_DFF_P_/SI; 4 of 74824 endpoints miss
            fail hold/shift/FF: -0.00166 ns (at least 0), (the same 4 scan links)
    SIGNOFF FAIL catmint_fru_rev2 (not signed off): 27 passed; failed: slack

The four are scan links between neighbouring entries of the pair queue. Each entry sits behind a
clock gate of its own, and the capture clock came 40 ps after the launch through two gated
subtrees (0.2166 against 0.1771 ns at FF). The ECO on the routed database had held these ends to
+5.05 ps on its own extraction, 6.7 ps above sign-off. The ECO's hold margin went from 5 to 10 ps
for both layouts (commit 3d0f1ed), and both were built again from the tree on. That cost 878 and
894 more hold buffers and 23 ps of layout 14's setup on the flow's figures. The sign-off of the
first layout 15 was stopped before its timing checks, since it had the same margin.

.. list-table::
   :header-rows: 1

   * - flow figure (extraction of the ECO)
     - layout 14, first
     - layout 14
     - layout 15
   * - setup, SS
     - +42.87 ps
     - +19.41 ps
     - +33.48 ps (1.000 ns)
   * - hold, FF
     - +5.05 ps
     - +10.09 ps
     - +9.31 ps
   * - cells routed
     - 143,351
     - 144,229
     - 144,028
   * - SLVT: floorplan, placement, tree, route
     - 0.9, 7.0, 7.9, 9.3%
     - same
     - 1.2, 7.2, 6.9, 8.5%
   * - hold buffers (scan links)
     - 10,767 (7,686)
     - 11,645 (8,540)
     - 11,352 (7,633)

Sign-off
--------

Each configuration was signed off once with ``--record``, one after the other on 15 cores,
layout 14 at ``-j 12`` and layout 15 at ``-j 4`` (started beside the end of layout 14's run),
with each layout's own checks beside the other sign-off.

``signoff run signoff/catmint_fru_rev2.toml -j 12 --record`` (layout 14, 2,455 s)::

    PASS  bench        16 of 16 items passed, 149 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  power        4 of 4 items passed, 921 s
    PASS  rtl          7 of 7 items passed, 1244 s
            note: not a full proof: 26 of 111926 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 1734 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS catmint_fru_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/catmint_fru_rev2_1ghz.toml -j 4 --record`` (layout 15, 5,471 s)::

    PASS  frozen       4 of 4 items passed, 257 s
    PASS  slack        36 of 36 items passed, 906 s
    PASS  bench        16 of 16 items passed, 1285 s
    PASS  power        4 of 4 items passed, 1777 s
    PASS  ir           2 of 2 items passed, 2637 s
    PASS  gatesim      24 of 24 items passed, 3839 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 112.12 (at most 109)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL catmint_fru_rev2_1ghz (not signed off): 28 passed; failed: goals

Layout 15 misses the grade's power aim, which was derived from release 1.2's power
(signoff/catmint_fru_rev2_1ghz.toml): the read-back's 9,300 flops and the ECO's extra hold
buffers take it from layout 13's 106.7 mW to 112.12 mW. The miss stands in signoff/pending, and
layout 15 is not signed off.

Both runs used the testbench before the scenarios for findings 39 and 40 (commit 1005200). The
bench with them passed 16 of 16 items for both configurations afterwards
(``signoff run CONFIG --only bench`` on copies of the patched files).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout 14, 900 MHz
     - layout 15, 1 GHz
   * - setup, func, SS / TT / FF
     - +20.6 / +207.5 / +282.8 ps
     - +41.1 / +145.3 / +178.0 ps
   * - hold, both modes, SS / TT / FF
     - +19.6 / +12.6 / +3.7 ps
     - +19.7 / +15.9 / +5.2 ps (shift +25.6 / +17.2 / +5.2)
   * - power on the workload at TT (SRAMs)
     - 104.9 mW (71.8)
     - 112.12 mW (75.5), aim 109
   * - static IR drop, VDD / VSS
     - 1.17% / 1.56%
     - 1.02% / 0.99%
   * - clock latency, skew, port skew at SS; slew
     - 298.3, 50.0, 22.0 ps; 44.9 ps
     - 322.7, 88.2, 17.3 ps; 55.5 ps
   * - cells routed, standard-cell area
     - 144,229, 21,975 um2
     - 144,028, 22,061 um2
   * - mutants caught, all and control
     - 28 of 30, 19 of 20 (survivors 16, 17, 90)
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.4%, 99.3%

The worst VSS drop of layout 14 lies at a hold buffer at (21.2, 173.9) um, beside the context
record macro and just below the hole-list macro in column A.

Own checks
----------

``make rev2-TARGET`` and ``make rev2-1ghz-TARGET`` on the routed layouts: scan-shift,
scan-shift-fail, latency-routed, hold-coverage, hold-coverage-fail, scan-links, clock-report,
xcheck, handoff and scan-en-delay passed on both. check-routed failed on both, on its
utilization item only (61.0% against 53% within 2 points at the floorplan); the outline, macros,
orientation, keep-outs, pins, routing layers and scan chains (17 chains, 36,310 flops) passed.

CI
--

``.ci/run`` from a clean clone of commit e088fa3 with an empty HOME, started while layout 15's
sign-off was ending: 13 passed, 0 failed, 2 open (floorplan and grade-floorplan, on utilization,
listed in signoff/pending), in 1,560 s, of which the early sign-offs of the placed designs took
1,203 s and 1,205 s. The front end (lock, design, bench with the scenarios of findings 39 and 40,
mutants, coverage) passed in 964 s.

Not met and not checked
-----------------------

- CI took 1,560 s, above its 20-minute aim.
- The release bars were not run on release 1.5 (``make signoff SIGNOFF_FLAGS=--release`` from a
  clean clone), and the whole sign-offs above ran in the working tree, not in a clean clone.
- No test shows the fault of finding 39: its scenario passes on the RTL without the fix too, and
  no bench case makes the urgent read-back flag act.
- Two-fragment datagrams offered behind a burst of one-beat records left 1 or 2 idle egress
  cycles between ready records, on the fixed RTL and on the RTL before the review's fixes: payload
  writes take banks 0 and 1, which every one-beat record reads, ahead of the drain. The order is
  outside the sustained workload, and the variant is not in the bench.
- META_DEPTH = 72 is a bound only while the drain sends a beat every cycle for as long as records
  wait, and the reorder buffer's depth is not derived from a worst case. The page count of the
  worst order (123 of 128 by the reviewer, reservations not yet used counted in full) is worked by
  hand, not a bound checked by a tool; the probe saw at least 49 pages free.
- The probe behind the credit and page figures is a bind module that was not committed.
- Layout 15 misses the grade's power aim (112.12 mW against 109), and both layouts miss the
  starting utilization (61.0% against 53%) and the hold-buffer aims (signoff/pending).
- The release queue's tick cost with one-fragment datagrams (design review, finding 37) was not
  simulated again with 39 entries.
