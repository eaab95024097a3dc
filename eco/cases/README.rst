Release 1.2 bench vectors
=========================

These cases test the IPv6 overlap discard of release 1.2, which adds the
OVERLAP register at 0x006, drop reason 5 and the ``overlap`` counter at 0x01E.
The files are generated from fixed seeds, so do not edit them. They come from
model/gen_cases.py and the release 1.2 model in the ECO copy under
build/eco1, where eco/model.patch is applied. ``make eco-cases`` refreshes the
copy, runs ``python3 build/eco1/model/gen_cases.py --eco --out eco/cases`` to
rewrite this folder, and copies the result beside the frozen twelve in
build/eco1/tests/cases. Run without ``--eco``, the same generator still writes
the frozen twelve exactly as they are.

The files have the format of the frozen cases (Bench vectors, File format),
except that counters.txt lists 15 counters, from ``accepted`` at 0x010 to
``overlap`` at 0x01E. The frozen cases keep their 14.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - case
     - descriptors
     - payload beats
     - egress beats
     - contents
   * - eco_overlap
     - 407
     - 2,347
     - 744
     - The interface examples of overlapping IPv6 fragments under first-wins and last-wins with the bit set, the same with the bit clear and for IPv4, random overlapping sets on all eight ports, and a conflict and an overlap on a full buffer.

The case comes to about 16,000 core_clk cycles of traffic and gaps.

eco_overlap
-----------

config.txt writes POLICY 0xAA, so odd ports are last-wins, and OVERLAP 0x3C,
so ports 2 to 5 abandon an IPv6 datagram at its first overlapping fragment.
The case runs in phases, each starting with a settle gap. The table gives the
first line of each phase in desc.txt and pay.txt, counted from 1.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - phase
     - desc.txt
     - pay.txt
     - descriptors
     - checks
   * - IPv6 on port 2, bit set
     - 1
     - 1
     - 49
     - abandon under first-wins, duplicates kept, reason 5, closed after abandon
   * - IPv6 on port 3, bit set
     - 50
     - 178
     - 49
     - the same under last-wins, where duplicates write
   * - IPv6 on port 0, bit clear
     - 99
     - 355
     - 49
     - release 1.1 trimming under first-wins
   * - IPv6 on port 1, bit clear
     - 148
     - 532
     - 49
     - release 1.1 trimming under last-wins
   * - IPv4 on port 2, bit set
     - 197
     - 709
     - 49
     - IPv4 ignores the bit, first-wins
   * - IPv4 on port 3, bit set
     - 246
     - 886
     - 49
     - IPv4 ignores the bit, last-wins
   * - random sets
     - 295
     - 1,063
     - 105
     - abandon and trimming mixed across ports
   * - full buffer
     - 400
     - 1,340
     - 8
     - reservation ahead of OVERLAP and the conflict

The first six phases send the same eleven sequences, each on a key of its own
and with its fragments back to back. Units are 8 bytes and ``T`` is the
datagram length set by the first valid final fragment.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - sequence
     - fragments (units, final ones with ``E``)
     - with the bit set on IPv6
   * - partial
     - 5-9, 3-7, 0-4, final 10-11 (96)
     - 3-7 covers received 5-7 and abandons with length 40
   * - copies
     - 5-9, 5-9, 6-8, 0-4, final 10-11 (96)
     - both copies are duplicates, the datagram completes
   * - holes
     - 5-9, 20-29, 0-4, 10-19, final 30-31 (256)
     - each fragment lies in one hole, the datagram completes
   * - two holes
     - 5-9, 20-29, 2-12, 0-29, final 30-31 (256)
     - 2-12 spans two holes and received 5-9, abandons with length 120
   * - past total
     - final 40-49 (400), 50-52, 45-52, 0-39
     - 50-52 starts at ``T`` and is a conflict, 45-52 covers received
       45-49 and abandons with length 80
   * - final end
     - final 40-49 (400), final 10-19 (160), final 30-45 (368), 0-39
     - 10-19 lies in the hole and is a conflict, 30-45 covers received
       40-45 and abandons with length 80
   * - final copy
     - final 40-49 (400) twice, 0-39
     - the copy has ``E`` equal to ``T`` and is a duplicate, the datagram
       completes
   * - total unknown
     - 0-49, 50-99, final 90-99 (800)
     - 90-99 lies in received units while ``T`` is unknown and abandons
       with length 800
   * - below open hole
     - 60-69, final 62-66 (536), final 60-69 (560), 0-59
     - 62-66 ends below the open hole, a conflict that covers received
       units, and abandons with length 80
   * - past open hole
     - 60-69, final 40-49 (400), final 70-71 (576), 0-59
     - 40-49 is a conflict that covers no received unit, the context stays
       open and completes
   * - hole overflow
     - 1, 3, 5, 7, 9, 11, 0, 2
     - 11 overflows the list (HOLE_OVERFLOW, length 40) as without the bit

With the bit clear, and for IPv4 on a port whose bit is set, every sequence
but the last completes as in release 1.1. Under first-wins, for example, 3-7 of
the partial sequence is trimmed to units 3 and 4, and the total unknown
sequence completes an 800-byte datagram. The fragments behind an abandoning
one, and the two behind the hole overflow, find their context closed and count
``closed``.

The random phase sends 16 datagrams, two on each port, six open at once and
interleaved. Four of them are IPv4, on ports 1, 3, 4 and 6. Each is a random
split of 100 to 700 bytes with exact copies of some pieces and up to two
overlapping pieces with other data, in random order. On a port whose bit is
set an IPv6 datagram ends at its first overlapping fragment, and nothing more
of its key is sent.

The last phase fills the buffer. Two contexts are opened, one with a final
fragment on units 20-29 (port 2, ``T`` = 240) and one on units 5-9 (port 3).
Three fillers of 8,192 bytes then hold 96 pages. A held fragment of a new key
reserves the last 30 pages, and right behind it a conflict (30-32) and an
overlap (3-7) arrive for the two contexts. Both reservations fail, so both
contexts are dropped with BUFFER_OVERFLOW and neither OVERLAP nor a conflict
is counted.
The fillers and the held key stay open to the end of the case and send no
record.

Timing the case relies on
-------------------------

The case uses the settle gaps and the held payload of the frozen cases (Bench
vectors, Timing the cases rely on). Two descriptors with GAP 0 right behind an
abandoning fragment find its context closed. The held fragment has a payload
GAP of 0x1000 cycles. That GAP counts from the previous payload beat, so it
covers the settle gap of the held descriptor as well as the two descriptors
behind it.

What is predicted
-----------------

expect.txt and counters.txt are exact under these constructions, and no
counter is written as ``-``. Every outcome of the case follows from the
register writes in config.txt, so the case needs no register write in
mid-traffic. The case holds no first-wins duplicate on a full buffer and no
fragment that is at once a conflict and wholly in received units.

On the RTL of release 1.1 the case must fail. It drops no context with
OVERLAP, completes the total unknown sequence on ports 2 and 3, and its
counters.txt has one counter more than that bench reads.
