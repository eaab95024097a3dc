Catmint-FRU interface
=====================

Catmint-FRU sits between the header parser (west) and the flow-analysis
engine (east). The parser hands us every IPv4 or IPv6 fragment as a descriptor
and a stream of 256-bit payload beats. We send each reassembled datagram east
as a record of beats in offset order, and every context that is given up as a
one-beat drop record on the same port. Configuration and counters are reached
over the register ring on the south edge.

This document gives what can be seen at the ports and registers. The internal
design is in the Catmint-FRU specification, which also holds the register map.
It holds for the repaired design of release 1.7, at 900 MHz and in the 1 GHz
speed grade, which behave alike in every cycle. The few times that differ are
given where they stand.

Conventions
-----------

Byte 0 of a beat or word is in bits 7:0. A transfer happens on a rising edge of
the port's clock at which both valid and ready are high. A pulse or a flag
"in a cycle" means the value sampled at the rising edge that ends the cycle.
Offsets and hole bounds are counted in 8-byte units. For a fragment with offset
``o`` and length ``L`` bytes we write:

* ``a = o`` for its first unit and ``b = o + ceil(L/8) - 1`` for its last unit,
* ``E = 8*o + L`` for its end in bytes (one past its last byte),
* ``ceil(L/32)`` for its number of payload beats.

Ports
-----

Ingress descriptor (west edge):

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - in_desc_valid
     - in
     - 1
     - core_clk
     - a descriptor is offered
   * - in_desc_ready
     - out
     - 1
     - core_clk
     - the block takes the descriptor on this edge
   * - in_desc_port
     - in
     - 3
     - core_clk
     - ingress port, selects the overlap policy
   * - in_desc_ipv6
     - in
     - 1
     - core_clk
     - 1 for IPv6, 0 for IPv4
   * - in_desc_src
     - in
     - 128
     - core_clk
     - source address, IPv4 zero-extended in bits 31:0
   * - in_desc_dst
     - in
     - 128
     - core_clk
     - destination address, IPv4 zero-extended in bits 31:0
   * - in_desc_ident
     - in
     - 32
     - core_clk
     - identification, IPv4 zero-extended in bits 15:0
   * - in_desc_proto
     - in
     - 8
     - core_clk
     - IPv4 protocol or IPv6 Next Header of the fragment
   * - in_desc_offset
     - in
     - 13
     - core_clk
     - fragment offset in 8-byte units
   * - in_desc_more
     - in
     - 1
     - core_clk
     - more-fragments flag
   * - in_desc_length
     - in
     - 16
     - core_clk
     - fragment payload length in bytes
   * - in_desc_time
     - in
     - 32
     - core_clk
     - arrival time, carried to the egress record

The block uses every bit of in_desc_src, in_desc_dst and in_desc_ident as
given. The parser must zero the bits that an IPv4 fragment does not use, or
two fragments of one datagram will not meet.

Ingress payload (west edge):

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - in_pay_valid
     - in
     - 1
     - core_clk
     - a payload beat is offered
   * - in_pay_ready
     - out
     - 1
     - core_clk
     - the block takes the beat on this edge
   * - in_pay_data
     - in
     - 256
     - core_clk
     - 32 payload bytes, byte 0 in bits 7:0
   * - in_pay_last
     - in
     - 1
     - core_clk
     - last beat of the fragment

Egress (east edge):

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - out_valid
     - out
     - 1
     - core_clk
     - a beat is offered
   * - out_ready
     - in
     - 1
     - core_clk
     - the engine takes the beat on this edge
   * - out_data
     - out
     - 256
     - core_clk
     - 32 datagram bytes, byte 0 in bits 7:0
   * - out_first
     - out
     - 1
     - core_clk
     - first beat of a record
   * - out_last
     - out
     - 1
     - core_clk
     - last beat of a record
   * - out_empty
     - out
     - 5
     - core_clk
     - unused bytes at the top of the last beat, 0 on other beats
   * - out_drop
     - out
     - 1
     - core_clk
     - the record is a drop record
   * - out_meta_reason
     - out
     - 3
     - core_clk
     - drop reason, 0 for a datagram
   * - out_meta_port
     - out
     - 3
     - core_clk
     - ingress port of the context
   * - out_meta_ipv6
     - out
     - 1
     - core_clk
     - IPv6 flag of the context
   * - out_meta_src
     - out
     - 128
     - core_clk
     - source address of the context
   * - out_meta_dst
     - out
     - 128
     - core_clk
     - destination address of the context
   * - out_meta_ident
     - out
     - 32
     - core_clk
     - identification of the context
   * - out_meta_proto
     - out
     - 8
     - core_clk
     - protocol of the context (see `IPv6 Next Header`_)
   * - out_meta_length
     - out
     - 16
     - core_clk
     - datagram length in bytes, or bytes received for a drop record
   * - out_meta_time
     - out
     - 32
     - core_clk
     - in_desc_time of the fragment that opened the context

Register ring (south edge):

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - the slot from upstream holds a flit
   * - ring_in_data
     - in
     - 48
     - ring_clk
     - flit from upstream
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - the slot to downstream holds a flit
   * - ring_out_data
     - out
     - 48
     - ring_clk
     - flit to downstream

Scan (south edge):

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - scan_en
     - in
     - 1
     - both
     - shift enable for every chain, and test enable of every clock gate
   * - scan_in
     - in
     - 17
     - per chain
     - chain inputs, chains 0 to 15 on core_clk, chain 16 on ring_clk
   * - scan_out
     - out
     - 17
     - per chain
     - chain outputs, same numbering

Clocks and resets:

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     - clock
     - 900 MHz core clock (1 GHz in the speed grade), west edge
   * - core_rst_n
     - in
     - 1
     - async
     - asynchronous core reset, active low, west edge
   * - ring_clk
     - in
     - 1
     - clock
     - 125 MHz ring clock, asynchronous to core_clk, south edge
   * - ring_rst_n
     - in
     - 1
     - async
     - asynchronous ring reset, active low, south edge

Every output is driven by a flop. in_desc_ready and in_pay_ready do not depend
on in_desc_valid or in_pay_valid in the same cycle, and out_ready reaches only
a flop.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - clock
     - func mode
     - shift mode
   * - in_* inputs, in_*_ready
     - core_clk
     - 450 ps in, 450 ps out
     - not timed
   * - out_* outputs, out_ready
     - core_clk
     - 500 ps out, 500 ps in
     - not timed
   * - ring_in_*, ring_out_*
     - ring_clk
     - 3.6 ns in, 4.0 ns out
     - not timed
   * - scan_in, scan_out
     - own chain clock
     - not used
     - 4.0 ns in, 4.0 ns out
   * - scan_en
     - both
     - tied 0
     - tied 1

The 1 GHz speed grade has the same budgets, so the neighbours keep the same
times outside the block in a shorter cycle.

Ingress
-------

Handshake
~~~~~~~~~

The descriptor and payload ports are independent valid/ready ports. Once the
parser raises in_desc_valid it must keep it high, and keep every in_desc_*
field unchanged, until the cycle in which in_desc_ready is also high. The same
holds for in_pay_valid, in_pay_data and in_pay_last. The block may raise ready
with valid low. It may lower in_desc_ready without a transfer, while in_pay_ready
follows the rules in `Payload flow control`_. The parser must not wait for ready
before raising valid.

The context unit takes a descriptor from the ingress output register (D0) only
in every second cycle, so over any long stretch the block takes at most one
descriptor every 2 cycles. Ahead of that slot it can hold three descriptors,
two in its input queue and one in D0, and a descriptor reaches D0 two cycles
after it was taken. From idle (queue and D0 empty) with in_desc_valid held high,
the block therefore takes four descriptors in consecutive cycles when the first
one reaches D0 in a slot cycle, and three when it reaches D0 a cycle early. The
ports do not show the slot parity, so a testbench must accept either. After
the burst, in_desc_ready is high in every second cycle. The burst is shorter
when an expiry takes the slot, when the job or metadata queue is full, when the
block must first read back the address pairs of records waiting at the egress,
or when the egress is held with 15 records waiting (see `Metadata and
handshake`_). In any ``2k`` consecutive cycles the block takes at most
``k + 2`` descriptors.

The block takes at most one payload beat a cycle, and in_pay_ready is high only
while the block expects a beat of a descriptor it has already taken.

Payload order
~~~~~~~~~~~~~

Every descriptor that is taken is followed on the payload port by exactly
``ceil(L/32)`` beats, in descriptor order, and a fragment of length 0 has none.
Byte 0 of the fragment is byte 0 of its first beat. Bytes past ``L`` in the last
beat are ignored. in_pay_last must be set on the last beat and only there. The
block counts beats by in_desc_length. A beat whose in_pay_last disagrees with
that count increments the ``framing`` counter, and the stream is still split by
the count.

A payload beat is never taken before its descriptor. Most beats are taken some
cycles after it, once the descriptor has passed the context pipeline, so the
parser must let descriptors run ahead of their payload. It must be able to
offer a new descriptor while the payload of up to 12 earlier descriptors is
still untaken, and it must never hold a descriptor back until earlier payload
has been taken. The block never takes a descriptor while 12 taken descriptors
still have payload outstanding, so a parser whose descriptors can run 12
fragments ahead of its payload never deadlocks.

Payload flow control
~~~~~~~~~~~~~~~~~~~~

The payload port holds up to two beats that the buffer manager has not yet
taken. in_pay_ready comes from a flop. It is high in cycle ``k`` when, at the
end of cycle ``k - 1``, the port holds fewer than two beats and a descriptor
taken before cycle ``k - 1`` still owes beats. Three rules follow:

* Outside reset, in_pay_ready falls only in the cycle after a beat is taken,
  because that beat filled the second place or was the last one owed.
* When the buffer manager stops taking beats, the port goes on taking them
  until it holds two. From an empty port that is two beats. In a steady stream
  the port already holds one beat, so it takes one more. in_pay_ready is low
  from the cycle after the beat that fills the second place.
* When the buffer manager takes a held beat again, in_pay_ready is high in the
  next cycle, and the port then takes a beat every cycle for as long as the
  buffer manager does.

The buffer manager takes no beat of a fragment before the fragment has passed
the context pipeline and its pages have been found, so the first two beats of a
fragment can be taken ahead of it. After it has run out of planned beats, a
beat that is not the last of its fragment also waits until eight beats (or
fragments without payload) are planned, until the buffer manager can plan no
further one for want of room in its plan queue or of free edge slots, or until no fragment waits to be
planned and none is between D1 and D6 of the context pipeline, and for at most
16 cycles after its first beat was planned (Catmint-FRU specification, section
Payload writes). In a stream at the full rate the wait lasts 8 to 10 cycles. For
example, take a block that is otherwise idle and a four-beat non-final
fragment of a new key at offset 0, whose descriptor is taken in cycle n, with
its payload offered from then on. in_pay_ready is high in cycles n+2 and n+3,
and the first two beats are taken there. in_pay_ready is then low, and the last
two beats are taken in cycles n+17 and n+18, or a cycle later when the
descriptor waits a cycle for its slot. A fragment of one or two beats is taken
whole by cycle n+3.

Checks at ingress
~~~~~~~~~~~~~~~~~

A fragment is dropped before lookup, and its payload taken and discarded, when
its length is 0, or when in_desc_more is set and the length is not a multiple
of 8. It counts as ``malformed``.

A fragment with ``E`` greater than MAXLEN (see `Registers`_) counts as
``oversize`` and its payload is discarded. It is still looked up. If it finds an
open context of its own datagram, that context is dropped with reason OVERSIZE.
It never opens a context.

Egress
------

Datagram record
~~~~~~~~~~~~~~~

A datagram of ``T`` bytes leaves as ``ceil(T/32)`` beats, bytes ``32n`` to
``32n + 31`` in beat ``n``. out_first is set on the first beat and out_last on
the last (both on a datagram of one beat). out_empty is ``32*ceil(T/32) - T`` on
the last beat and 0 on every other beat. Bytes of the last beat at or past
``T`` are undefined. out_drop and out_meta_reason are 0 and out_meta_length is
``T``.

For every byte the datagram carries the data of the fragment that won that
byte under the port's overlap policy. Under first-wins that is the first
applied fragment that covered the byte. Under last-wins it is the last applied
fragment that covered it. Fragments that are dropped write nothing.

Drop record
~~~~~~~~~~~

A drop record is one beat with out_first, out_last and out_drop set, out_data
zero and out_empty zero. out_meta_reason gives the reason and out_meta_length
the bytes received so far (the bytes of the datagram that some fragment has
covered, each counted once).

.. list-table:: Drop reasons
   :header-rows: 1
   :widths: 10 25 65

   * - code
     - name
     - cause
   * - 0
     - none
     - a datagram record
   * - 1
     - EXPIRED
     - the context timed out before completing
   * - 2
     - HOLE_OVERFLOW
     - a fragment would have left more than HOLES (6) holes
   * - 3
     - BUFFER_OVERFLOW
     - a fragment of the context could not reserve its pages
   * - 4
     - OVERSIZE
     - a fragment of the context ended past MAXLEN
   * - 5
     - OVERLAP
     - an IPv6 fragment overlapped received data while the port's OVERLAP
       bit was set (from release 1.2)

Codes 6 and 7 are never sent, and releases 1.0 and 1.1 never send code 5.

Metadata and handshake
~~~~~~~~~~~~~~~~~~~~~~

out_meta_* hold the same values on every beat of a record. port, ipv6, src, dst
and ident are those of the key. time is in_desc_time of the fragment that opened
the context. Once out_valid is high it stays high, and out_* stay unchanged,
until out_ready is high. The engine may change out_ready at any time. Records
follow one another with no idle cycle when the next one is ready, and the beats
of a record follow one another, except while payload writes and edge reads take
the banks of the next row. The design sets no bound on such a wait, which
depends on the ingress traffic. The testbench's workload cases keep both rates
and drop nothing. Orders of the sustained workload whose datagrams need the
egress in every cycle, and whose fragments keep two banks taken for long runs,
lose egress cycles that are never made up and can drop datagrams with reason
BUFFER_OVERFLOW. That fault is open (Catmint-FRU specification, section Drain
and egress).
The last beat of a record also waits while 39 releases are queued (see `Where
requests meet`_). Releases are taken one every 2 cycles, less 2 for each timer
tick, so the queue fills only when records end about that fast for a long time.
That happens with one-fragment datagrams at the full rate and TICK near its
minimum, or when many one-beat records that waited behind a long record leave
back to back. Records of 3 beats or more never fill it.

Every context that is opened leaves exactly one record, a datagram or a drop
record. Records leave in the order in which their contexts were closed in the
context pipeline. A datagram's context is closed by the fragment that completes
it, and a dropped context by the fragment or expiry that drops it.

Egress backpressure never loses a record. Once the egress has held a beat back
(out_valid high and out_ready low) in any of the last 32 cycles, the block
takes a new fragment or expiry into its context pipeline only while fewer than
15 metadata credits are out. A record holds its credit from the pipeline until
2 cycles after its first beat has entered the egress, and an op in the pipeline
holds one too, so the 15 count the records waiting behind the egress, the ops
in the pipeline and any record whose first beat entered the egress in the last
2 cycles. When out_ready stays low, in_desc_ready therefore falls once 15
credits are out and D0 and the input queue are full, or sooner when the job
queue is full. An egress that takes a beat only every second cycle holds beats
back, so it slows the ingress in the same way whatever the slot parity.
Contexts still open can expire while fewer than 15 credits are out, and their
drop records queue behind the others. After that their expiries wait with the
descriptors until the egress moves again.

IPv6 Next Header
~~~~~~~~~~~~~~~~

An IPv6 datagram is identified by port, source, destination and
identification (RFC 8200, section 4.5), so fragments that differ only in
in_desc_proto belong to one context. out_meta_proto is the in_desc_proto of
the fragment that opened the context, replaced by that of every fragment that
writes unit 0 under the port's policy. When the offset-zero fragment arrives
once, its value is reported. For IPv4 the protocol is part of the key, and
fragments with different protocols are different datagrams.

Fragment outcomes
-----------------

Each taken fragment ends in the first row below whose condition holds. "Open"
means a context that has been opened and not yet closed. "Closed" means a
context that is closed but whose pages are not yet released.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - step
     - condition
     - result
   * - 1
     - malformed
     - dropped, ``malformed``
   * - 2
     - ``E`` > MAXLEN
     - ``oversize``, an open context of the key is dropped with OVERSIZE
   * - 3
     - signature matches a context whose full key differs
     - dropped, ``collision``
   * - 4
     - key matches a closed context
     - dropped, ``closed``
   * - 5
     - new key and the bucket has no free way
     - dropped, ``no_context``
   * - 6
     - new key and the pages cannot be reserved
     - dropped, ``buffer_overflow``, nothing opened and no record
   * - 7
     - open context and the pages cannot be reserved
     - context dropped with BUFFER_OVERFLOW, ``buffer_overflow``
   * - 8
     - open IPv6 context, the port's OVERLAP bit set, and the fragment
       overlaps received data (see below)
     - context dropped with OVERLAP, ``overlap``
   * - 9
     - open context and the total length rules reject it
     - dropped, ``conflict``, the context stays open
   * - 10
     - more than HOLES holes would remain
     - context dropped with HOLE_OVERFLOW, ``hole_overflow``
   * - 11
     - otherwise
     - applied, ``duplicate`` when it meets no hole, ``completed`` when no
       hole is left

Step 8 applies from release 1.2. The order of the other steps is that of every
release. The reservation is made before the fragment's range is judged against
the hole list, so on a full buffer a fragment that would be a conflict or a
hole overflow drops its context with BUFFER_OVERFLOW instead.

A fragment that is applied writes its payload as its policy allows. A
duplicate under first-wins writes nothing. A duplicate under last-wins writes
its whole range. A duplicate that is a valid final fragment can still complete
the context.

Page reservation
~~~~~~~~~~~~~~~~

The payload buffer holds 128 pages of 256 bytes, and page index ``k`` of a
context holds datagram bytes ``256k`` to ``256k + 255``. A fragment reserves
pages when it passes the ingress checks and then either opens a context or finds
its context open. It reserves before its range is judged against the hole list,
so a duplicate, a conflict, a hole overflow and an overlap reserve as well,
although they write nothing. A malformed or oversize fragment, and one that ends
in steps 3 to 5, reserves nothing.

The count is the pages spanned by the whole fragment,
``floor(b/32) - floor(a/32) + 1``, plus one for the context's anchor page when
the fragment opens the context. It does not look at pages that the context
already holds. The reservation succeeds when the count is no more than the free
pages less the reservations not yet used, and otherwise the fragment ends in
step 6 or 7.

A context holds one page for each page index that it has written, and the
anchor as well while page index 0 is still empty. The buffer manager returns
the part of a reservation that the fragment does not take once it has found the
fragment's pages, which can be well before the payload arrives. A fragment that
writes nothing gets its whole reservation back.

A test can predict whether a reservation succeeds once the buffer manager has
found the pages of every earlier fragment. The free pages are then 128 less the
pages held by the contexts that are open, or closed and not yet released. Until
then the test needs a margin for each earlier fragment whose pages may not have
been found yet, equal to the part of its reservation that it will not take: one
page for a fragment that opens its context with ``a`` below 32, the pages of its
range that its context already holds, or the whole count for a fragment that
writes nothing. A fragment queued behind payload that the parser holds back can
stay in that state for as long as the payload is held. The full rule is in
Catmint-FRU specification, Reservation and anchor.

For example, a 64-byte fragment at offset 28 covers units 28 to 35, which lie
in page indexes 0 and 1, so it reserves two pages. If it opens its context it
reserves three and keeps two, because the anchor becomes page index 0. If it
opens its context at offset 32 instead, it reserves two and keeps both (page
index 1 and the anchor).

Total length rules
~~~~~~~~~~~~~~~~~~

The first valid final fragment (in_desc_more clear) fixes the datagram length
``T = E``. After that, a fragment is rejected as a ``conflict`` when:

* its ``E`` is greater than ``T``, or
* it is a final fragment whose ``E`` differs from ``T``.

A final fragment that arrives while ``T`` is unknown is rejected as a
``conflict`` when ``b + 1`` is below the first unit of the open-ended hole,
because data past its end has already been received. Rejected fragments write
nothing and change nothing.

Some examples under first-wins follow. A final fragment on units 40 to 49 (``E``
= 400) sets ``T`` = 400. A second final fragment on units 100 to 109 is a
conflict. So is a non-final fragment on units 45 to 52. A fragment on units 0 to
39 then completes a datagram of 400 bytes. If instead units 60 to 69 had arrived
first as a non-final fragment, the final fragment on units 40 to 49 would be a
conflict because unit 69 lies past its end.

Overlapping IPv6 fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, each port has a bit in the OVERLAP register. With the bit
set, an IPv6 datagram is abandoned at its first fragment that overlaps data
already received, as Internet Protocol, Version 6 (IPv6) Specification (RFC
8200), section 4.5, has the receiving host do. IPv4 fragments, and IPv6
fragments on a port whose bit is clear, are trimmed under POLICY as before.
POLICY still decides the payload written by the IPv6 fragments that are not
abandoned.

A unit of a context is received when it lies in no hole and below ``T``, or in
no hole at all while ``T`` is unknown. A fragment overlaps when it covers at
least one received unit, unless it could be an exact duplicate. A fragment
could be an exact duplicate when every unit from ``a`` to ``b`` is received, it
ends no later than ``T`` where ``T`` is known, and it is either non-final or
final with ``E`` equal to ``T``. A fragment that ends past ``T`` can't be a copy,
since no received fragment did. Such a
fragment is applied as a ``duplicate``, as before. The block keeps no fragment
boundaries, so it can't tell an exact copy from another fragment that lies
wholly in received units. This is where the block differs from RFC 8200
section 4.5, under which a fragment that lies wholly in received data but is
not an exact copy abandons the datagram.

Two kinds of fragment overlap although they meet no hole:

* a final fragment that lies wholly in received units while ``T`` is unknown.
  It can't be a copy, since a copy of an earlier final fragment would have set
  ``T``.
* a fragment that the total length rules reject and that covers a received
  unit, because it carries bytes that the host also holds. A fragment that
  starts below ``T`` and ends past it always covers the last unit below ``T``.

A conflict that covers no received unit is rejected as before.

An abandoned datagram is dropped as for a hole overflow. The fragment and its
payload are discarded, the drop record carries reason OVERLAP with
out_meta_length giving the bytes received before the fragment, ``overlap``
counts the context once, and later fragments of the key find it closed and
count ``closed``. A fragment that overlaps never splits a hole, so it never
overflows the list as well.

Examples follow, all on an IPv6 port whose OVERLAP bit is set. They hold under
first-wins and last-wins alike.

* The context holds units 5 to 9, so its list is [0, 4], [10, 8191]. A
  non-final fragment on units 3 to 7 covers received units 5 to 7 and abandons
  the datagram. The drop record has reason OVERLAP and length 40. With the bit
  clear, the same fragment is trimmed to units 3 and 4 under first-wins.
* On the same context, a non-final fragment on units 5 to 9 lies wholly in
  received units and is a ``duplicate``. So is one on units 6 to 8.
* The context holds units 5 to 9 and 20 to 29, so its list is [0, 4],
  [10, 19], [30, 8191]. Fragments on units 0 to 4 or 10 to 19 each lie in one
  hole and are applied. A fragment on units 2 to 12 spans two holes and
  received units 5 to 9 between them, and abandons the datagram.
* A final fragment on units 40 to 49 (``E`` = 400) sets ``T`` = 400 and leaves
  the list [0, 39]. A non-final fragment on units 45 to 52 (``E`` = 424) is a
  conflict that covers received units 45 to 49, and abandons the datagram. A
  non-final fragment on units 50 to 52 starts at ``T``, covers no received unit
  and is rejected as a ``conflict``. A final fragment on units 30 to 45 with
  ``E`` = 368 covers received units 40 to 45 and abandons. A final fragment on
  units 10 to 19 with ``E`` = 160 lies in the hole and is a ``conflict``.
* A second final fragment on units 40 to 49 with ``E`` = 400 could be an exact
  copy and is a ``duplicate``. Had the first one ended at ``E`` = 397, a
  non-final fragment on units 40 to 49 (``E`` = 400) would lie in received units
  but end past ``T``, and would abandon the datagram.
* Units 0 to 49 and 50 to 99 arrive in non-final fragments, so the list is
  [100, 8191] and ``T`` is unknown. A final fragment on units 90 to 99
  (``E`` = 800) lies in received units but can't be a copy, and abandons the
  datagram.

Timeouts
--------

Every context gets an expiry slot when it is opened and is dropped with
reason EXPIRED if it is still open when the timer wheel reaches that slot. A
tick comes due every TICK core_clk cycles and takes effect, moving the wheel
on one slot, once every expiry of the slot before has been taken. A tick that
comes due while an earlier one still waits is merged with it, so the wheel then
moves one slot for both. A context opened while the wheel is at slot ``c`` gets
slot ``c + TIMEOUT`` (modulo 64), with TIMEOUT as latched at the last tick. It
therefore expires at the ``TIMEOUT``-th tick that takes effect after it was
opened, which is between ``TIMEOUT - 1`` and ``TIMEOUT`` times TICK cycles
later when no tick waits. A tick can wait because each expiry takes a pipeline
slot, at most one every two cycles, and expiries wait like descriptors for a
full job or metadata queue, an urgent read-back of address pairs or a held
egress (see `Handshake`_ and `Metadata and handshake`_). A context that is
completed or dropped first never expires.

TICK is counted in core_clk cycles and is 24 bits wide, and a core reset
returns it to 0x100000 (1,048,576 cycles). At 900 MHz that is a 1.17 ms tick,
and the longest setting is 18.6 ms. In the 1 GHz speed grade the same setting
takes 10% less time. The reset value gives a 1.05 ms tick, so the timeout after
a core reset is about 10% shorter until TICK is written, and the longest setting
is 16.8 ms. A 900 MHz setting keeps its time when multiplied by 10/9, which
fits the field only up to 15,099,493. In the grade, software must therefore
write TICK after every core reset.

Registers
---------

Registers are 32 bits wide and reached over the ring. The addresses, fields and
reset values are in the register map of the Catmint-FRU specification. The
rules below hold for all of them.

* A read returns the stored field in the low bits and zero above it. A read of
  an unmapped address returns 0.
* A write stores the low bits of the data that fit the field. A write to an
  unmapped address is ignored. Both get a response.
* Values outside a field's working range are stored as written and act as the
  nearest limit. TICK below 64 acts as 64, TIMEOUT below 2 acts as 2, and
  MAXLEN above 16,384 acts as 16,384.
* A POLICY or MAXLEN write applies to every fragment that reaches its check
  after the write, including fragments of contexts already open.
* An OVERLAP write (from release 1.2) applies to every fragment taken after
  the write's response has left the ring node. For a fragment taken earlier
  and still in the pipeline, either value may apply.
* TIMEOUT is latched at each tick. A write applies to contexts opened after
  the next tick, and contexts already open keep their slot.
* TICK is compared with the tick's cycle count in every cycle. A write changes
  the tick in progress, which comes due when its count reaches the new value,
  or in the next cycle if the count has already passed it.
* The signature mask (SIGMASK_LO, SIGMASK_HI) is copied to the working mask in
  every cycle in which no context is valid (open or closed). While contexts
  exist, a new mask waits. Write both halves while the block is idle, or the
  working mask can hold one new half until the next idle cycle.

Counters
~~~~~~~~

Counters are 32 bits and wrap. A write of any value clears a counter. An event
in the same core_clk cycle as the clearing write is kept, so the counter then
reads 1. A read returns the
value in the core_clk cycle in which the crossing samples it, so events in
flight may or may not be included. Every taken descriptor counts once in
``accepted``. Apart from ``framing`` and ``egress_beats``, every other counter
counts one fragment outcome or one closed context, as listed in the
specification.

Once the block is quiet (no descriptor or payload outstanding and the egress
empty), the counters match the ports exactly:

* ``accepted`` equals the descriptors taken,
* ``egress_beats`` equals the beats transferred on the egress,
* ``completed`` equals the datagram records sent,
* ``expired``, ``hole_overflow`` and ``overlap`` equal the drop records with
  reasons EXPIRED, HOLE_OVERFLOW and OVERLAP.

``buffer_overflow`` and ``oversize`` count fragments, so they can exceed the
drop records with those reasons.

Register ring
-------------

Flits
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - kind
     - 47:46
     - 0 read, 1 write, 2 response, 3 retry
   * - hop
     - 45:42
     - nodes still to pass before the addressed one
   * - address
     - 41:32
     - register address
   * - data
     - 31:0
     - write data, read data, or the request's data in a retry

ring_in_valid low is an empty slot, and ring_in_data is then ignored. The node
is one ring_clk register. A flit on ring_in in cycle ``n`` leaves on ring_out
in cycle ``n + 1``, changed as follows.

A read or write with hop 0 is a request for us. Every other flit, including
responses and retries of any hop, is forwarded with hop decreased by one modulo
16. The crossing is at rest when the node holds no request and has seen the
acknowledgement low. A response can still be waiting for a slot then.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - flit in
     - node
     - flit out
   * - empty slot
     - response waiting
     - the response (or retry, see `Resets`_)
   * - empty slot
     - no response waiting
     - empty slot
   * - request for us
     - crossing at rest, core side known to be running
     - the waiting response, or else an empty slot, and the crossing starts
   * - request for us
     - crossing busy, or core side in reset, clearing its memories or not yet
       known after a ring reset (see `Resets`_)
     - ``{3, hop 0, address, data of the request}`` (retry)
   * - any other flit
     - any
     - the flit with hop decreased

The response is ``{2, hop 0, address, data}``, where data is the read value or,
for a write, the 32 data bits of the request. A retried request has no effect,
and the master must send it again. Every request for us gets exactly one
response or one retry. At the rated clocks, a request for us on ring_in in
cycle ``n`` has its response ready for the slot of cycle ``n + 4``, so it leaves
on ring_out in cycle ``n + 5`` when that slot is empty. The crossing is at rest
again for a request in cycle ``n + 7``, whenever the response leaves, and a
request for us in cycles ``n + 1`` to ``n + 6`` gets retry.

Resets
------

core_rst_n and ring_rst_n are asynchronous. Each is synchronized in its own
domain by two flops, so the logic acts on a change of the pin from the third
rising edge of that clock after it. The port flops still show their last values
at that edge, so a transfer at any of the first three rising edges of core_clk
after core_rst_n falls can still be taken, and is then lost in the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low
     - what the ports show
   * - core_rst_n
     - 32 core_clk cycles
     - in_desc_ready, in_pay_ready and out_valid low during reset and the
       64-cycle memory clear after it. Ring requests get retry over the same
       time. ring_out keeps forwarding flits.
   * - ring_rst_n
     - 4 ring_clk cycles
     - ring_out_valid low and ring_in ignored. Core ports carry on as before.

After core_rst_n rises, in_desc_ready stays low for at least 64 core_clk cycles
and rises no later than 80 cycles after the rising edge. A descriptor offered in
the first cycle that in_desc_ready is high is taken. in_pay_ready stays low
until the first descriptor after the reset has been taken. Flits at the first
two rising edges of ring_clk after ring_rst_n rises are ignored. From the third,
flits are handled as in `Flits`_, except that a request for us at the third or
fourth edge gets retry, because the node does not yet know the state of the
core side.

A core reset clears every context, page, queue and counter and returns the
registers to their reset values. core_rst_n also resets the parser and the
flow-analysis engine, so the parser holds no payload of a descriptor taken
before the reset, and the engine drops a record it was receiving. A datagram
cut by the reset is not sent again.

A request whose crossing is cut by a core reset is answered in the next empty
slot, with a response when its acknowledgement reached the ring side first,
and with retry otherwise. A write answered with retry may or may not have taken
effect before the reset, which clears it anyway.

A ring reset forgets any request in progress and sends no response for it. The
core side finishes or drops its half of the crossing, so a write may or may not
have taken effect. The master must send again every request that had no
response when it reset the ring.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one context,
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Fragments of one context two cycles apart
     - Each sees the hole list, record and total that the one ahead left.
       Outcomes are as if they were handled one at a time in the order taken.
   * - First two fragments of a new datagram back to back
     - The second finds the context opened by the first and is applied to it.
       It is not counted as a collision.
   * - New keys in one bucket back to back
     - Ways are given in the order the fragments are taken, lowest free way
       first. A way being opened is never given to a second key.
   * - Signature of a new key equals that of an open context in the bucket
     - The fragment is a ``collision`` and is dropped. It never opens a
       second way.
   * - Fragment and expiry on one context
     - They take effect in pipeline order. An expiry ahead closes the context,
       and the fragment is then counted ``closed``. A fragment ahead is applied
       first. If it completes or drops the context, the expiry does nothing.
       An expiry waiting for the pipeline goes ahead of a waiting fragment.
   * - Expiry already read out of the wheel when its context is released and
       opened again
     - The expiry does nothing. It acts only when the context's own expiry
       slot equals the slot being expired, and a reopened context always has
       another slot.
   * - Fragment two cycles behind an allocation whose reservation fails
     - The second fragment is handled as if the first had not been taken. A
       fragment of the same key opens the context when its own pages can be
       reserved, and a new key in the same bucket can take the way that the
       first failed to open.
   * - Release of a context and a new key for its way
     - The way stays taken until the release has finished. A fragment of the
       old key in the meantime is counted ``closed``. A new key takes another
       way or, with none free, counts ``no_context``.

       Let P be the cycle in which the last beat of a datagram record, or a
       drop record, is first presented on out_*. Its context's way and pages
       are free from cycle F = P + 5. Releases are taken at most every 2
       cycles, so for consecutive records k - 1 and k,
       F(k) = max(P(k) + 5, F(k - 1) + 2), which adds a cycle for one-beat
       records that end in consecutive cycles. A timer tick can add up to 4
       cycles to F. The release is asked for when the last beat enters the
       egress skid buffer. With out_ready low that beat can wait behind an
       untaken beat while its release finishes, so F is then an upper bound,
       and the context can be free before its last beat is presented.

       A descriptor finds the way free when it reads the way flags in cycle F
       or later. It reads them at D2 of the context pipeline (Catmint-FRU
       specification, section Context pipeline), at least 4 cycles after it
       is taken at the port. A descriptor taken in cycle F - 4 or later
       therefore finds the way free. One taken earlier can find the way taken
       or free, because it may wait for its slot. For example, the last beat
       of a one-beat datagram presented in cycle 108 frees its way from cycle
       113. A fragment of the old key taken in cycle 109 or later opens a new
       context, one taken in cycle 107 or earlier is counted ``closed``, and
       one taken in cycle 108 can find either, because it may wait a cycle for
       its slot.
   * - Drain reads and payload writes
     - Order is free between contexts. A datagram is read only after every
       payload write of its context has finished, and its pages are freed only
       after the last read.
   * - Ring request while a crossing is busy
     - Retry. The request has no effect.
   * - Ring request during core reset or the memory clear
     - Retry. The request has no effect.
   * - TIMEOUT or TICK write while contexts are open
     - Open contexts keep their slots. A new TIMEOUT applies to contexts
       opened after the next tick. A new TICK applies to the tick in
       progress.
   * - Signature mask write while contexts are open
     - The new mask waits until no context is valid.
   * - POLICY write while contexts are open
     - Fragments checked after the write use the new policy. The hole list is
       the same under both.
   * - Conflicting final fragments
     - The first valid total is kept. Later conflicting fragments are dropped
       and counted as ``conflict``, or abandon the datagram where they overlap
       received units with the port's OVERLAP bit set.
   * - Fragment that abandons its datagram and a fragment of the same key
       two cycles behind
     - The second finds the context closed and is counted ``closed``.
   * - Fragment that abandons its datagram and the expiry of its context
     - As for any fragment and expiry. An expiry ahead closes the context and
       the fragment counts ``closed``. A fragment ahead drops the context with
       OVERLAP, and the expiry does nothing.
   * - OVERLAP write while fragments are in the pipeline
     - Fragments taken after the write's response use the new value. Either
       value may apply to fragments taken before it.
   * - IPv6 fragments with different Next Header
     - One context. The offset-zero fragment's value is reported.
   * - Counter clear and a counter event in one cycle
     - The event is kept, and the counter reads 1 after the write.
