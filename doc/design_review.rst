Catmint-FRU design review
=========================

The plan was reviewed before design work by readers who had no part in it and
had only the statement of work and the plan. They worked concrete cases through
it and reported the faults they could show. Findings 1 to 12 come from that
review. Findings 13 to 17 come from a second reading of the plan with worked
cases, finding 18 from the drop analysis of the first signed-off layout under
the chip's assumed bump feed, and finding 19 from the hold buffers of that
layout. Findings 20 to 24 come from the review of ECO 1, and findings 25 to 30 from the
review of the 1 GHz speed grade, both below. Every one of findings 1 to 30 held for the plan, and
the fix is now part of the specification.

Findings 31 to 38 come from the review of the throughput repair of release 1.4, whose readers had
the statement of work, the specification, the interface and the changed text of both, but no RTL.
Each was then checked against the RTL of release 1.4. Finding 33 describes an order that the RTL
never allows, and findings 34, 35, 36 and 38 needed only the text. Finding 31 is fixed by the
address read-back of release 1.5, and finding 32 by the second write stage of release 1.6 and
the take's wait for a full plan queue of release 1.7, which the workload cases support but
nothing proves. Finding 37 is open, and
the table gives the reason.

Findings 39 to 42 come from the review of the address read-back of release 1.5, whose reader had
the statement of work, the specification and the interface with the change, but no RTL. Findings
39 and 40 were fixed in the RTL before its layouts, and findings 41 and 42 in the interface.

Findings 43 to 47 come from the review of the write stage of release 1.6, whose reader had the
statement of work, the specification and the interface with the change, but no RTL, and checked
the stated rules with a cycle model of the planner, slots and banks of their own. Each was then
checked against the RTL of release 1.6. Findings 43, 44 and 46 were faults of the text only,
which the specification now states as the RTL does. Finding 45 did not show in simulation, and
finding 47 is a cost that the run record gives.

Findings 48 to 50 come from the review of the take's wait at the start of a stream in release
1.7, whose reader had the statement of work, the specification and the interface with the change,
but no RTL. Each was then checked against the RTL of release 1.7. Finding 48 followed from a
sentence of the specification that the RTL does not bear out, finding 49 was fixed in the RTL
before its layouts, and finding 50 concerns the bank load of the edge reads, as finding 45 did,
and is open in part after the deeper drain lanes of release 1.8.

A finding is serious when it loses or corrupts a datagram, hangs the block or
misses a target, and minor otherwise. A run named ``test=NAME`` is the
testbench run selected by that plusarg. The table names the run that covers
each finding. It does not say that the run has passed, and results are kept
with the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The first two fragments of a new datagram arrive back to back. The
       second finds the new way at D3 but reads the address pair one cycle
       before the first writes it, so D4 sees the previous owner's key and
       drops it as a collision. The datagram can only expire.
     - serious
     - D4 compares with the key of the op at D6 when that op allocated the way.
     - test=order, with no collision counted and every datagram delivered
   * - 2
     - The signature row was read at D2 and written at D6, so the write met the
       read of the op two behind, which could take a second way for the same
       key. Without a write mask, two allocations, or an allocation and a
       release, in one bucket undid each other.
     - serious
     - Way-valid bits in flops, so a release never writes the row. Row
       written at D5 (the other parity), built from the row read at D2 with
       the change of the op ahead applied.
     - test=review, new keys in one bucket back to back and a third fragment
       four cycles behind the first
   * - 3
     - Releases and stale expiry checks took fragment slots. With every slot
       full of fragments the workload came to 2,400 to 2,800 cycles per
       kilofragment and 1,200 to 1,400 per kilobeat.
     - serious
     - Releases use no pipeline slot. Expiring rows are masked with the open
       contexts, so only real expiries take slots.
     - test=workload, both figures
   * - 4
     - A completed context waits behind egress backpressure, reaches its timer
       slot and expires as well. Two records and two releases follow, and the
       second release splices a chain that is already free. A dropped context
       could also still complete.
     - serious
     - Valid and closed flags. Completion, drop and expiry act only on an open
       context. Valid clears only when the release has finished.
     - test=expiry (expiry while a completion waits behind out_ready low),
       test=errors (fragments after an overflow drop)
   * - 5
     - A 64-byte fragment at offset 8 within a row needs three row writes for
       two beats. Over the workload's mix that is about 2.4 writes a fragment
       and 1,190 cycles per kilobeat.
     - serious
     - Writes by 16-byte word with an address for each bank. A beat writes the
       two or three words it completes, with an 8-byte carry.
     - test=workload, cycles_per_kilobeat with misaligned offsets in the mix
   * - 6
     - One free page is reserved for a queued fragment, and a new datagram
       takes it as its anchor outside the reservation. The queued payload then
       finds the free list empty.
     - serious
     - The anchor is taken at D5 inside the same reservation (worst case plus
       one). A new key that cannot get it is not allocated and is counted.
     - test=backpressure, filling the buffer while reserved payload is held
       back
   * - 7
     - A timeout write during a tick leaves contexts in the insertion row whose
       records name another slot. A tick shorter than the expiries of a full
       row lets the next read and clear overwrite pending bits. Such contexts
       never expire and their pages leak.
     - serious
     - TIMEOUT latched at each tick for both record and row. The next tick
       waits until every expiry of the previous row has been taken into the
       pipeline and has reached D5.
     - test=expiry, a timeout write in mid-traffic and the shortest tick with
       a full row of expiries
   * - 8
     - Two ring writes on consecutive ring cycles. The node holds the first
       through the crossing and drops the second silently. A read would leave
       its master waiting for ever.
     - serious
     - Every request gets a response. A busy node, or one whose core side is in
       reset, answers retry.
     - test=ring (back-to-back reads and writes), test=reset_core (requests
       during core reset)
   * - 9
     - Descriptors taken before a core-only reset leave their payload in the
       parser, to be paired with the first descriptors after it.
     - minor
     - core_rst_n also resets the parser and the flow-analysis engine, as the
       specification states.
     - test=reset_core, in mid-traffic
   * - 10
     - Narrowing the signature mask while contexts are open lets two ways match
       one lookup.
     - minor
     - The written mask takes effect only in a cycle with no context valid.
     - test=errors, the collision path under a narrowed mask
   * - 11
     - Column A was drawn 33 um wide for macros 33.25 um wide, with no halo on
       the pin side.
     - minor
     - Column A is 33.25 um plus a 2 um halo, and the channels follow.
     - CI floorplan check
   * - 12
     - The buffer manager estimate was too low. The page table alone, 128
       entries with two lookup ports and an owner match, is about 14,500
       cells.
     - minor
     - Buffer manager estimated at 20,000 cells and the block at about 56,000.
       The first synthesis count sets HOLES and the outline.
     - first synthesis run record
   * - 13
     - Datagrams of one 56-byte and seven 64-byte fragments, 16 open. Each
       64-byte fragment starts halfway through an odd word, so a drain reading
       rows in order is blocked on both beats and reaches about 0.56 rows a
       cycle against 1.0 arriving. The buffer fills, contexts are dropped as
       buffer overflows, their payload is still taken at full rate, and both
       workload figures pass.
     - serious
     - Drain reads are queued per bank with a reorder buffer of 16 rows (32
       from release 1.8). The workload run fails on any drop record.
     - test=bank_conflict, test=workload
   * - 14
     - Short datagrams complete while out_ready is low, and the drain's record
       queue fills. The next record blocks the head of the job queue and
       fragment jobs fill it behind. When out_ready rises the drain's release
       needs a job queue slot, which waits for the drain, which waits for its
       release. The block hangs.
     - serious
     - The drain sends releases on a path of their own, never through the job
       queue.
     - test=backpressure
   * - 15
     - Under first-wins a final fragment on units 40 to 49 sets the total to 50
       units. A second final fragment on units 100 to 109 meets no hole but
       moves the total to 110 units. When units 0 to 39 arrive the context
       completes with 880 bytes, and the drain reads pages that were never
       written or do not exist.
     - serious
     - The first valid total is kept. A later fragment ending past it, a final
       fragment with another end, and a first final fragment ending below data
       already held are dropped and counted as conflict.
     - test=errors
   * - 16
     - Two IPv6 fragments share addresses and identification, but the
       offset-zero one has Next Header 17 and the other 60. With proto in the
       key they get two contexts (or a collision), neither completes, and the
       datagram is lost to timeout.
     - serious
     - The IPv6 key and hash leave out proto. The record keeps the
       offset-zero fragment's value for out_meta_proto. IPv4 keeps proto in
       the key.
     - test=review
   * - 17
     - A tick reads out a row of 100 expiries. Before context 77's turn, it
       completes, drains and is released, and a new datagram reopens it. The
       pending expiry still finds it open and drops the new datagram at once.
     - serious
     - An expiry acts only when the record's slot equals the expiring slot,
       and a release clears the bit in the pending row as well.
     - test=expiry
   * - 18
     - The chip feeds the block at bumps 50 um apart on each rail, one feed
       point a bump on the nearest M9 strap. With M8 and M9 straps 1.6 um
       wide every 21.6 um, each bump's current spreads through a mesh of
       5.4 ohm a square, and VDD drops 3.62% in the middle of the die, over
       the 3% limit before the chip's own share.
     - serious
     - M8 and M9 straps at the deck's 2 um maximum width, 7.2 um apart for
       each rail. The sign-off now feeds the grid at the bumps.
     - runs ir-1 and release-1.0 (drop check with the bump feed)
   * - 19
     - Release 1.0 spends 26,983 of its 132,053 cells on hold repair. The scan
       stitch ignores clock gates, so 16,329 scan links join flops behind two
       gates, whose clock paths share little of the tree. The flow repairs to
       10 ps beyond the 8 ps uncertainty and pads ends that meet it narrowly,
       and after the first shift repair its func repairs time no port path.
     - minor
     - Scan order by clock gate within the scan wire allowance, a repair margin
       of 5 ps from the measured movement with no padding, and the shift
       mode's port exceptions cleared between modes. The SRAMs stay on the
       balanced register tree.
     - runs margin-1, hold-1 and release-1.1 (9,739 hold buffers; 6,328 on
       scan links, above the aim of 6,000, is listed in signoff/pending)

ECO 1 review
------------

The ECO of release 1.2 (the OVERLAP option for IPv6) changes the architecture, so the plan's
ECO section, with the released specification, interface and RTL of the hole-list engine, context
unit and registers, was read in the same way before the patch was written. Its five findings are
numbered on from the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - A final fragment on units 40 to 49 sets T = 400. A non-final fragment
       on units 45 to 52 (E = 424) is a conflict and is rejected, though it
       rewrites bytes 360 to 399. Units 0 to 39 then complete a datagram that
       the host has discarded.
     - serious
     - With the bit set, a conflict that covers a received unit abandons the
       datagram as OVERLAP. Only a conflict that covers no received unit is
       rejected as before.
     - test=overlap with the case eco_overlap (E above T, and a final
       fragment with E = 368 against T = 400), on the patched copy
   * - 21
     - Units 0 to 49 and 50 to 99 arrive non-final. A final fragment on units
       90 to 99 (E = 800) meets no hole, is applied as a duplicate and
       completes an 800-byte datagram. It can't be a copy, since a copy of an
       earlier final fragment would have set T.
     - serious
     - A fragment wholly in received units stays a duplicate only when it
       could be an exact copy: non-final and ending no later than T, or final
       with E equal to T.
     - test=overlap with the case eco_overlap (that sequence, and an exact
       copy of a final fragment, which is kept)
   * - 22
     - Dropping through d6_write and d6_close changes the next-state function
       of every D5 flop of the hole-list engine through the forwarding select,
       and of the context flags and the key compare. An ECO by differing cones
       would remove and re-place the trim-and-insert loop and the 256-bit
       compare, the block's two worst paths, with no start cell allowed to
       move.
     - serious
     - The patch point is the D6 outcome flops. The flag ORs into the overflow
       flop's D, clears the conflict flop's D, and one new flop selects reason
       OVERLAP. The difference is listed before the layout is touched.
     - run eco-1 (cone list and the sign-off's frozen check: cells removed
       and added by unit)
   * - 23
     - Chains 0 to 15 hold 1,620 or 1,621 flops. The ECO adds about 55 flops,
       40 of them in the register unit, so the nearest chain would grow by
       41. Each chain whose length changes parity also flips its scan-out
       polarity, which the hand-off states.
     - minor
     - New flops are spread over the chains whose strips they lie in, and the
       longest chain grows by at most 2%. The chain list, polarity and
       integration notes are updated.
     - scan shift through every chain of the ECO layout, and the ECO layout's
       chain list in the integration notes
   * - 24
     - With the buffer full, a conflict drops the context as BUFFER_OVERFLOW in
       the released RTL, while the interface's outcome table keeps it open. A
       bench written from the table fails on the RTL, and the OVERLAP row
       could go into either order.
     - minor
     - The interface now states the released RTL's order, with the
       reservation ahead of every hole-list outcome, and the OVERLAP row
       follows the reservation.
     - test=overlap with the case eco_overlap (a conflict and an overlap on a
       full buffer)

1 GHz speed grade review
------------------------

The speed grade of release 1.3 lays release 1.2's design out again for core_clk at
1.000 ns, which changes every budget, so the plan's speed grade section was read in the
same way with the released specification, interface, integration notes, constraints and
run records, looking for failures against the budgets. Its six findings are numbered on
from the ECO 1 review. They are covered by run grade-1, the whole sign-off of layout 11,
and the release bars by run release-1.3, the release run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The integration notes of layout 10 leave the chip 1.94% of the 3% drop.
       At 1 GHz the block's drop under the same bump feed grows from 1.07% to
       about 1.19%, and the two shares come to 3.13%. The grid and straps are
       fixed with the floorplan, so only the power can bring it down.
     - serious
     - The grade's drop under the same bump feed is held within 1.25%, and the
       integration notes give the chip 1.75% for the grade. Power is aimed at
       109 mW, from the 36 mW of stated SRAM power, which does not scale, and
       the rest at release 1.2's energy per cycle with 3% added.
     - the grade's sign-off drop check and its 1.25% goal (0.98%, run grade-1)
   * - 26
     - At 1.000 ns every path loses 111 ps. Layout 7's worst SRAM write path
       had +104 ps and comes to about -7 ps. A later capture clock for a deep
       cone, on u_d6_gate or on edge_read, also launches later into the
       context record's write data and the banks' ce, and a later macro clock
       adds to the 50 ps hold at about 2,300 macro inputs.
     - serious
     - SRAM inputs and outputs are a path class of their own. The write side
       is won by sizing and SLVT on the logic ahead of ce, addr and wd, with
       the macro clocks left balanced. A later capture clock is taken only
       where the macro-input paths that it launches are shown to have the
       slack.
     - the grade's worst paths by class at SS in run grade-1, with the SRAM
       paths marked as estimates
   * - 27
     - The grade keeps layout 10's scan plan and tree method. There, 8,772
       scan links between flops behind two clock gates took 6,328 hold
       buffers against the aim of 6,000, which three attempts missed.
     - minor
     - The grade's hold buffers on scan links are held to layout 10's 6,328,
       and the 6,000 aim stays on the pending list.
     - the grade's hold buffer count by class
   * - 28
     - TICK is 24 bits, so at 1 GHz the longest tick is 16.8 ms and a 900 MHz
       setting above 15,099,493 (10/9 of the setting must fit; 15,101,004
       with the factor rounded to 1.111) has no equal. The reset value 0x100000 gives a
       1.05 ms tick, so the timeout after a core reset is about 10% shorter
       until the chip writes TICK.
     - minor
     - The specification, interface and integration notes give TICK's range
       at 1 GHz, the timeout at the reset value and the write of TICK after
       every core reset.
     - the specification, interface and integration notes of release 1.3
   * - 29
     - The core reset minimum of 32 core_clk cycles is 32 ns at 1.000 ns,
       exactly four 8 ns ring_clk cycles, so it no longer outlasts four ring
       cycles by itself. The ring side sees the reset only because
       core_in_reset stays high through the 64-cycle clear.
     - minor
     - The specification gives the minimum's reason at 1 GHz from the clear.
       In the RTL core_in_reset falls only after the context unit and the
       timer have both finished their 64 rows, at least 96 ns after the reset
       starts.
     - the specification, interface and integration notes of release 1.3,
       and test=reset_core, test=reset_ring and test=reset_both at 1.000 ns
       in the grade's sign-off
   * - 30
     - The testbench's ring clock of 8,000 ps is a whole number of 1,000 ps
       core periods, so every ring edge lands 218 ps after a core edge and
       the crossings are tested at one phase only.
     - minor
     - The grade's design description runs the locked testbench with a ring
       period of 8.038 ns, within the 1% that sign-off allows. The ring edges
       move 38 ps against core_clk every ring cycle, so they step through a
       whole core period in about 27 ring cycles and reach all 500 phases in
       500 cycles.
     - every testbench run of the grade's sign-off, at 1.000 ns with the
       8.038 ns ring period
   * - 31
     - META_DEPTH = 15 is measured on the workload cases and sized for records
       that do not wait at the egress. At full egress load, k-fragment
       datagrams of 64-byte fragments that close back to back hold up to
       15 + 8(k - 2) metadata credits: 21 for four eight-fragment datagrams
       followed by two-fragment ones, 63 for sixteen in a row. The context
       unit then stalls at D0. Sixteen such datagrams give 2,355 cycles per
       1,000 fragments and 1,177 per 1,000 beats, and another 64-byte seed of
       the workload gives 2,000.907 with 15 entries.
     - serious
     - Fixed in release 1.5. The metadata queue no longer holds the address
       pair and has 72 entries of 95 bits, a bound for every order of the
       sustained workload (specification, Jobs, records and release). A
       record's pair goes to a 16-entry pair queue, or is read back from the
       address macro in a cycle that no op needs while the record waits.
     - test=workload with the cases workload_close16 (16 datagrams of eight
       64-byte fragments closing back to back, in rounds),
       workload_close16_small and workload_full64_seeds, each at 2,000 and
       1,000 (run rev2-2). Release 1.4's RTL fails all three.
   * - 32
     - After the plan queue runs empty, the buffer manager takes beats once
       three plans are queued. In a legal five-fragment order (F0 units 7 to
       14 at offset 7, F1 units 8 to 12 at offset 8, F2 units 3 to 10 at
       offset 35 as the final fragment of eight, F3 and F4 units 11 to 16 at
       offset 11 in two datagrams), bank 5 is written in cycles 2, 3, 6, 7
       and 9, and three edge reads need it within cycles 2 to 7. With a
       two-cycle window, three fragments miss their edge read.
     - serious
     - Releases 1.6 and 1.7. A beat taken in cycle h is merged and written
       at h + 2, so an edge read can still be granted in the cycle before
       its beat is taken. After the plan queue runs empty, fru_buffer waits
       for a full queue of PLAN_LEAD = 8 plans (for at most PLAN_WAIT = 16
       cycles), which gives an edge read about 7 cycles to find its bank
       free (5 when every plan holds an edge slot). A beat
       whose edge word is not in hand is still not taken, so an order that
       beats the lead costs payload cycles but never data. The lead is not
       shown to be enough for every legal order. No exhaustive search was
       made, and the five-fragment order above was not run as a directed
       test. The specification (Payload writes) gives the reason for the
       lead.
     - test=workload with the cases workload_mix_orders (16 orders of the
       workload's mix, seeds 2721 to 2736) and workload_56_64 (16 orders of
       one 56-byte and seven 64-byte fragments to a datagram, seeds 2741 to
       2756), each order from a core reset with its own window, at 2,000 and
       1,000 on every order at 1.111 and 1.000 ns (run rev2-3). Release 1.5's
       RTL loses a payload slot on 2 and 8 of those orders. On copies of the
       RTL, 96 more orders of the two shapes lost no slot with a lead of 5 or
       6, and 29 of them lost one with a lead of 3 and the second write
       stage. The cases workload_mix_starts and workload_56_first (32 orders
       that start with a short lead under release 1.6's rule, which loses a
       slot on 20 of them) give 2,000 and 1,000 on release 1.7 (run rev2-4).
   * - 33
     - A tick comes due between a release's read of a wheel row and its
       write. The tick merges the insertion row into the same row, and the
       release then writes back its stale read, so contexts opened in that
       tick period never expire.
     - serious as written, not in the RTL
     - None needed. fru_timer starts a clear only from its idle state and
       always writes in the next cycle, and a tick also starts only from the
       idle state, so no tick falls between them. A tick that comes due
       first goes ahead and holds the clear for at most 4 cycles. The
       specification (Timer wheel) says so.
     - no test aims a tick at a clear. The order is excluded by the timer's
       state machine.
   * - 34
     - The text does not say in which release step pages_avail rises. If it
       rose at the count, a reservation at D5 in the splice cycle could take
       anchor_page from a free list that is still empty.
     - minor
     - None needed. free_count takes the released pages at the end of the
       splice cycle and pages_avail, which is registered from it, a cycle
       later, so a reservation counts them only from the second cycle after
       the splice. The specification (Jobs, records and release) says so.
     - no test
   * - 35
     - A fragment of the old key passes D3 before release_done and reaches
       D5 after it, when valid and closed are both 0. No rule gives the
       outcome.
     - minor
     - None needed. The open flag is sampled at D4 as valid and not closed,
       which is false for a closed context and for a released one, so the
       fragment hits with its key equal, is not open, and is counted
       ``closed`` without a reservation. The specification (Context states)
       says so.
     - no test in the testbench. A short simulation of the release time
       (finding 36) counted a fragment of the old key ``closed`` when it
       reached D2 in the cycle of release_done.
   * - 36
     - The interface gave the release time as 5 cycles after the last beat
       is presented, plus 2 for each release queued ahead. That is a cycle
       short for one-beat records in consecutive cycles. With out_ready low
       the last beat can wait in the skid buffer while its release finishes,
       and the text did not say which descriptors, by the cycle in which
       they are taken, find the way free.
     - minor
     - The interface (Where requests meet) gives F = P + 5,
       F(k) = max(P(k) + 5, F(k - 1) + 2), up to 4 more cycles for a tick,
       F as an upper bound when the beat waited in the skid buffer, and
       every descriptor taken in F - 4 or later finding the way free.
     - no test in the testbench. Checked by short simulations of one record,
       of 16 one-beat records, and of 16 one-beat records held by out_ready.
   * - 37
     - The release queue allows one tick in a burst. With one-fragment
       datagrams at one every 2 cycles and TICK = 64, 32 releases arrive
       every 64 cycles and 30 can be taken, so the queue fills and about one
       descriptor slot in 16 is lost. At one release every 2 cycles the page
       table never holds three releases, as the text said.
     - minor, outside the workload
     - Not fixed. A tick takes 4 cycles of the wheel macro, which releases at
       that rate use fully, so the queue grows by 2 a tick and then each tick
       costs about 4 cycles. A short simulation of 2,000 such datagrams at
       TICK = 64 gave 2,131 cycles per 1,000 fragments with 10 entries, and
       2,000 without ticks. Release 1.5's queue of 39 fills about 20 ticks
       later, and was not simulated again. At the reset value of TICK the
       loss is a few cycles in a million. The specification (Drain and
       egress) states it and says that the page table holds at most two
       releases.
     - no test
   * - 38
     - The text on payload writes named in_pay_ready for the buffer
       manager's take, which as a port rule contradicts the interface's
       Payload flow control. The example of 16 datagrams taken every 2 cycles
       contradicts the opening burst of 3 or 4 descriptors.
     - minor
     - The specification (Payload writes) names the buffer manager's take
       and refers the port to the interface. The record_train example says
       that the first four descriptors are taken in consecutive cycles and
       the rest every 2 cycles.
     - test=record_train, for the example's records
   * - 39
     - The urgent read-back flag rose with more than 8 pair credits in hand,
       which can leave only 5 pairs queued or being read when up to 2
       credits are still on their way back. With a 256-beat record at the
       egress and 71 one-beat records behind it, ops that allocate take the
       address macro in every second cycle, read-backs get the others, and
       the pair queue runs empty for a cycle while records are ready.
     - minor, outside the workload
     - ADDRESS_URGENT = 10: the flag rises with more than 6 credits in hand,
       so at least 7 pairs are queued or being read. The specification (Jobs,
       records and release) gives the loop of 5 cycles from a first beat to
       the pair back in the queue.
     - test=record_train, the long record with 71 one-beat records behind it,
       alone and with 40 more keys offered behind. It passes on the fixed RTL
       and also on the unfixed one, so it does not show the fault (run
       rev2-2).
   * - 40
     - The held-egress rule looked only at the cycle before a slot. An
       engine that takes a beat every second cycle, in the phase that is
       ready in the cycles before slots, is never seen as held. With 16
       open datagrams of eight 64-byte fragments, 48 records wait after
       about 1,500 cycles, their 96 pages and the open datagrams' 32 fill
       the buffer, and datagrams are dropped with BUFFER_OVERFLOW. In the
       other phase the ingress stops at 15 credits and nothing is lost.
     - minor, outside the workload
     - egress_held is set by any held beat and cleared after HELD_CYCLES =
       32 cycles without one, so the rule acts in either phase. The
       specification (Jobs, records and release) and the interface
       (Metadata and handshake) say so.
     - test=backpressure, out_ready alternating every cycle in both phases.
       The unfixed RTL drops datagrams with BUFFER_OVERFLOW in one phase
       (run rev2-2).
   * - 41
     - The interface said that in_desc_ready falls once 15 records wait
       behind a held egress, but the rule counts metadata credits, which a
       record holds for 2 cycles after its first beat has entered the
       egress. The block can refuse a descriptor one slot earlier than the
       text allowed.
     - minor
     - The interface (Metadata and handshake) states the rule in credits
       and says what holds one.
     - no test
   * - 42
     - The interface's Timeouts section gave only pipeline slots and egress
       backpressure as reasons for a tick to wait. With out_ready high, a
       long record with every metadata credit out behind it holds expiries
       too, and so does an urgent read-back.
     - minor
     - The interface (Timeouts) lists a full job or metadata queue, an
       urgent read-back and a held egress.
     - no test
   * - 43
     - The text copied into an edge slot only the writes that came after the
       word was held. A beat taken in cycle g writes its word at g + 2, the
       cycle in which a read granted in g returns, so neither the bank nor the
       slot would hold that write, and the younger beat's merge would put the
       old bytes back.
     - serious
     - None needed in the RTL, whose slot takes a write in the cycle of the
       read's return in place of the returned word (the read left the bank a
       cycle before the write). The specification (Payload writes) now says
       so.
     - test=workload, workload_56_64, whose orders meet this timing, with the
       datagrams compared byte for byte
   * - 44
     - The take waited for six queued plans "or until the planner has nothing
       to emit". A planner that is held only by a lack of free edge slots has
       something to emit, and two datagrams with many edge words after an
       idle gap would then never start.
     - serious
     - None needed in the RTL, whose wait ends in any cycle in which the
       planner emits no plan, whatever holds it. The specification and the
       interface (Payload flow control) now say so.
     - no test
   * - 45
     - In the shape of one 56-byte and seven 64-byte fragments, contexts of
       even bank rotation put every edge word on banks 3 and 7, which also
       take a write of every fragment and the drain's reads, so the reviewer's
       count left the drain too few cycles and predicted about 2,375 cycles
       per 1,000 fragments.
     - serious
     - None. The count took each shared word's edge read twice; counted once,
       bank 3 carries 16 operations in the 16 cycles of a datagram at
       rotation 0 and 15 in a mix of rotations 0 and 2. Four orders of the
       shape with keys chosen so that most contexts have an even rotation
       (85% of the edge reads on banks 3 and 7) gave 2,000 and 1,000 (run
       rev2-3). Such keys are not in the bench.
     - no test in the bench (run rev2-3 on copies)
   * - 46
     - The text did not say when the record of a job without payload reaches
       the drain, and handing it over from the head would let it pass the
       record of the job ahead.
     - minor
     - None needed in the RTL, where every plan, with or without payload,
       passes both register stages in order. The specification (Payload
       writes) now says so.
     - test=workload and test=expiry
   * - 47
     - The clock gates added for power (one per entry of the record, row,
       page, release and owed queues, per page-table link and per counter)
       add scan links between gated flops, which cost hold buffers.
     - minor
     - None. Layout 16 holds 14,693 hold buffers, 10,745 of them on scan
       links, against 11,645 and 8,540 in layout 14 (run rev2-3). The link
       and counter gates open in reset too, so both still reset.
     - run rev2-3
   * - 48
     - One 64-byte fragment at byte 496 and then six 32-byte fragments at
       byte 496, all non-final on new keys and without edge words, each
       spanning page indices 1 and 2. Read as "the walker stops eight pages
       ahead of the writes", the walker stops after 8 pages, the planner
       waits for a page with 5 plans queued, none of the take's end
       conditions holds, and the block hangs.
     - serious
     - None needed in the RTL, whose walker fills a page queue of 8 that the
       planner empties as it emits plans, so writes do not hold the walker.
       The specification (Payload buffer) now says so, and PLAN_WAIT ends
       the wait whatever holds the planner. A directed simulation of the
       case on release 1.7's RTL took all eight beats in cycles n+31 to
       n+38 (run rev2-4).
     - no test in the bench (run rev2-4)
   * - 49
     - The take's wait was bounded in plans, not in cycles. Behind a
       64-byte fragment, one-beat fragments whose ops start every 6 cycles
       keep a fragment op in D1 to D6 in every cycle, and the head beat
       waits until 8 plans are queued, about 35 cycles.
     - minor
     - PLAN_WAIT = 16 in the RTL ends the wait 16 cycles after plans are
       first queued. A directed simulation took the head beat in cycle n+49
       without the limit and n+29 with it (run rev2-4).
     - no test in the bench (run rev2-4)
   * - 50
     - In the 56 + 7 x 64 shape with every context of even rotation, banks 3
       and 7 take a payload write or an edge read in 30 of the 32 cycles of
       a datagram, so the drain gets too few reads there. Records pile up,
       their pages fill the buffer before the metadata credits run out, and
       datagrams are dropped.
     - serious
     - Open in part. Elided edge reads make the load 22 of 32 cycles, plus
       8 drain reads, but a bank can still be taken for a long run of
       cycles, and the drain then lets the egress wait (specification, Drain
       and egress). Release 1.8 gives the lanes 8 rows each. In this shape
       with keys that favour even rotations, over 64,000 fragments, release
       1.7 dropped a datagram and release 1.8 lost 72 egress cycles early and
       dropped none. The same cause drops datagrams within the workload's
       rules with one 56-byte and four 64-byte fragments to a datagram and
       even places first: release 1.8 passes the 4 orders of 6,400 fragments
       in the bench but drops after about 40,000 fragments, and with every
       context on an even rotation after about 5,000 (run rev2-5).
     - test=workload (workload_even_first, the order with random keys);
       no test of this finding's shape (run rev2-5)
