Catmint-FRU specification
=========================

Catmint-FRU reassembles IPv4 and IPv6 fragments for one 200 Gb/s ingress pipe
of the appliance's ingress ASIC, which carries four of them. The header parser
hands us each fragment as a descriptor and a 256-bit payload stream. We keep up
to 127 datagrams in reassembly at once, in 256 contexts, and send each
completed datagram, in offset order, to the flow-analysis engine. The limit is
127 because each datagram holds at least one of the 128 pages and a new one
must reserve at least two (see `Reservation and anchor`_). Contexts that time
out or overflow leave as drop records on the same egress.

The block is one hardened level, ``catmint_fru``, in ASAP7 with 13 SRAM macros
and about 88,000 standard cells. It runs on core_clk at 900 MHz (1.111 ns at
SS, 0.63 V, 100 C), with a register ring on its own 125 MHz ring_clk. The ports,
record formats and register behaviour as seen from outside are given in the
Catmint-FRU interface document. The same design is also laid out for core_clk
at 1 GHz, and section `1 GHz speed grade`_ gives what changes with the clock.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - figure
   * - descriptors
     - one every 2 core_clk cycles, sustained
   * - payload
     - one 256-bit beat a cycle, in and out
   * - fragment accepted to hole list written back
     - 9 cycles, 10 at most without contention
   * - contexts
     - 256, in 64 buckets of 4 ways, context index = {bucket, way}
   * - hole descriptors a context
     - HOLES = 6 (6 to 8 accepted, see `Units`_)
   * - payload buffer
     - 128 pages of 256 bytes in eight 256x128 banks (32 KB)
   * - largest datagram
     - 16,384 bytes (64 pages), lowered by the MAXLEN register
   * - timer wheel
     - 64 slots, timeout 2 to 63 ticks
   * - fragments ahead of payload
     - up to JOB_DEPTH + 4 = 12

Latency is counted from the cycle in which the descriptor is taken at the port
to D6, the cycle in which the hole-list write is presented to the macro. The
descriptor spends the next cycle in the two-entry input queue and reaches D0,
the ingress output register, two cycles after it was taken. When it arrives
there on the wrong parity it waits one cycle for its slot, and D6 comes six
cycles after the cycle in which the context unit takes it. That gives 8 or 9
cycles, and 9 is the figure measured on the RTL and on the routed netlist (runs
route-1 and release-1.1). At 900 MHz the 9 cycles take 10.0 ns. Every figure of
this section is counted in cycles and holds for the 1 GHz speed grade too, whose
figures in time are in `1 GHz speed grade`_.

Contention is anything else that holds the descriptor before the context unit
takes it: an expiry taking the slot ahead of it, a full job or metadata queue,
an urgent address read-back or a held egress (see `Jobs, records and
release`_), or earlier descriptors still waiting in the queue or in D0. The
context unit takes a descriptor no sooner than two cycles after the one ahead
of it, so of three descriptors taken in consecutive cycles the third reaches D6
10 or 11 cycles after it was taken.

Units
-----

The cell counts are those of the synthesized netlist of the frozen RTL, and the
plan column gives the estimates that the plan started from.

.. list-table::
   :header-rows: 1
   :widths: 14 13 33 14 8 10 8

   * - unit
     - module
     - job
     - macros
     - plan
     - cells
     - flops
   * - ingress
     - fru_ingress
     - descriptor skid and queue, fragment checks, payload intake
     -
     - 3,000
     - 3,660
     - 1,811
   * - hash
     - fru_hash
     - bucket index and 64-bit signature, one stage
     -
     - 3,000
     - 430
     - 70
   * - context unit
     - fru_context
     - lookup, key compare, allocation with in-flight bypass, valid and
       closed flags, expiry, page reservation, address read-back
     - signature, address pair, context record
     - 9,000
     - 9,067
     - 2,484
   * - hole-list engine
     - fru_holes
     - one-cycle trim-and-insert over HOLES descriptors, overlap policy,
       total length, completion and overflow
     - hole list
     - 8,000
     - 3,133
     - 419
   * - buffer manager
     - fru_buffer
     - payload aligner, page table, free list and chains, edge merge, bank
       arbiter, job queue, release
     - banks 0 to 7
     - 20,000
     - 39,934
     - 7,835
   * - timer wheel
     - fru_timer
     - tick prescaler, insertion row, expiry scan
     - timer wheel
     - 2,500
     - 4,518
     - 608
   * - drain unit
     - fru_drain
     - metadata, address pair and record queues, per-bank reorder rows, page
       reads in offset order, egress skid buffer
     -
     - 6,500
     - 23,598
     - 12,039
   * - register ring
     - fru_ring, fru_regs
     - ring node in ring_clk, crossing, configuration and counters in
       core_clk
     -
     - 4,000
     - 3,181
     - 815
   * - clock gates
     - fru_clock_gate
     - the ICG cells of every unit
     -
     -
     - 217
     -
   * - scan
     - catmint_fru
     - buffers that hold scan_out low until the chains are stitched
     -
     -
     - 17
     -
   * - reset synchronizers
     - fru_reset_sync
     - one for each clock domain
     -
     -
     - 8
     - 4
   * - total
     -
     -
     - 13
     - 56,000
     - 87,763
     - 26,085

The statement of work planned about 50,000 cells, and the plan about 56,000.
The first synthesis (run synth-1) gave 85,732 cells at HOLES = 8. HOLES moves
the count by only about 2,500, so we took 6, the setting nearest the planned
size. Nothing was cut or padded to move the count. The frozen RTL gives 87,763
cells at HOLES = 6, so the planned size is corrected to about 88,000. Most of
the growth is in the buffer manager, whose page table alone (fru_page_table,
3,014 flops) is 18,101 cells, and in the drain, whose metadata FIFO and
per-bank reorder rows hold 12,039 flops. The sustained rates need both, and the
plan had counted neither in full. Layout adds about 27,000 cells more, among
them 9,739 hold buffers, of which 6,328 sit on scan links, and the routed block
has 115,082 (layout 10, run hold-1). Layout 7 of release 1.0 had 26,983 hold
buffers and 132,053 cells (run paths-1).

The counts come from ``make unit-cells`` (scripts/unit_cells.py) on the netlist that
synthesis wrote at commit 646a04d,
whose RTL is that of the freeze (commit 6e76165), with 87,763 standard cells
and the 13 SRAMs. The netlist is flat. Registers, clock gates and SRAMs keep
their RTL path in their instance names (``u_buffer.u_pages.`` for the page
table, ``u_context.u_holes.`` for the hole-list engine), and are counted by that
prefix. Every other cell has a generated name. It is counted to the unit of the
nearest register, SRAM or output port that its output reaches, found by walking
back from those endpoints one cell at a time. A cell reached from two units at
the same depth goes to the unit with more paths to it. Logic shared by two units
therefore lands in one of them, so the split between the hash, the context unit
and the hole-list engine is good to a few hundred cells. Clock gates are counted
on their own row, and their enable logic with the unit that they gate. The flops
become scan flops in layout, which adds no cells.

SRAMs, clock gates and synchronizers sit behind wrappers: fru_sram_64x256,
fru_sram_256x256 and fru_sram_256x128 around the kit's fakeram7_64x256,
fakeram7_256x256 and fakeram_256x128, fru_clock_gate around ICGx1_ASAP7_75t_L,
and fru_sync and fru_reset_sync. Every wrapper gives read data in the cycle
after the read and only then. Types and constants are in the package fru_pkg.

Context pipeline
----------------

Every fragment and every expiry goes through the context pipeline as one
operation (op). The pipeline starts at most one op every two cycles, and only
on cycles of one parity, kept by a free-running phase flop. The spacing between
ops is therefore always even, which the slot parity below depends on. An expiry
waiting for a slot goes ahead of a waiting fragment. A fragment that
failed the ingress checks still takes a slot, but only to queue the job that
discards its payload.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - work
   * - D0
     - Descriptor in the ingress output register. The context unit takes it
       in a free slot when it holds a job credit and a metadata credit, no
       address read-back is urgent, and, while the egress is held, fewer
       than HELD_RECORDS = 15 metadata credits are out (see `Jobs,
       records and release`_).
   * - D1
     - Hash gives the bucket and the signature.
   * - D2
     - Signature row of the bucket read.
   * - D3
     - 4-way masked compare of the row, corrected by the op at D5 when it
       allocates in the same bucket, and qualified by the way-valid flops.
       Way chosen (the hit, or the lowest free way). Context record and hole
       list read at {bucket, way}, and the address pair too when a way hits.
       An expiry reads all three at its own context.
   * - D4
     - Full key compare. Key, record and hole list taken from the op at D6
       instead of the macros when that op is on the same context. Fragment
       compared with every hole.
   * - D5
     - Trim-and-insert completed, total length checks, completion, overflow,
       overlap abandon, page reservation (with the anchor page on
       allocation), expiry check.
       Signature row written on allocation.
   * - D6
     - Hole list and record written, address pair too on allocation. Valid
       and closed flags updated. Job and metadata pushed, and for a record
       the address pair to the drain or the context to the owed queue. Timer
       insertion on allocation.

Slot parity
~~~~~~~~~~~

Every macro is single-ported. Because ops are two cycles apart, each macro on
the pipeline is read on one parity of cycle and written on the other, and a read
never meets a write.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - macro
     - read
     - write
     - parity (cycle of the op, from D0)
   * - signature
     - D2
     - D5
     - reads even, writes odd
   * - address pair
     - D3 (on a hit or an expiry), read-backs
     - D6 (allocation only)
     - reads odd, writes even, read-backs in cycles that no op uses
   * - context record
     - D3
     - D6
     - reads odd, writes even
   * - hole list
     - D3
     - D6
     - reads odd, writes even

The address pair macro also serves the read-backs of the drain's address pairs
(see `Jobs, records and release`_). A fragment that misses needs no stored pair,
because its pair comes from the descriptor, so an op reads the macro at D3 only
when a way hits or for an expiry, and writes it at D6 only when it allocates. A
read-back takes the macro in any cycle in which no op reads or writes it. Each
op of the sustained workload uses the macro at most once, so at the full op
rate at least half of the cycles are left for read-backs. Only an allocation
after the op ahead failed its reservation uses it twice, a read at D3 on the
failed way and the write at D6, and that needs a full buffer.

The timer wheel and the eight banks are not on the pipeline. Each has its own
scheduler, described below.

Forwarding
~~~~~~~~~~

An op two cycles behind another (B behind A) reads its macros one cycle before A
writes them, so B can see stale data in exactly two places. The design handles
both, and one level of forwarding is enough everywhere because an op four
cycles behind reads after the write.

* The signature row. B reads it at D2 while A is at D4, and A writes it at D5.
  B's compare at D3 therefore applies A's allocation, which is at D5 in that
  cycle. The row that B writes at D5 is the row it read, with A's change
  applied, because the macro has no write mask.
* The address pair, record and hole list. B reads them at D3 while A is at D5.
  At D4, when A sits in its D6 register on the same context index, B takes
  A's key, record and hole list from that register instead of the read data.

The hole-list engine registers the compares of the fragment with every hole at
the end of D4 and builds the new list at D5 into the D6 register. The D6
register feeds the D4 mux of the next op, so a same-context fragment two cycles
behind trims the list that its predecessor left, and each half of the trim is
one cycle from a register that forwards its own result. The valid and closed
flags are flops updated at D6, so an op at D5 always sees the flags left by the
op ahead.

An expiry op does not use the hash or the signature row. It reads the record at
D3 at its own context index and goes through the same D4 forwarding, so it sees
the slot of an allocation just ahead of it.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

A way hits at D3 when its way-valid flop is set (or the op at D5 is allocating
it) and ``(signature & mask) == (row signature & mask)``. The mask is the
working signature mask. At most one way can hit, because a new key is only
allocated when no valid way of the bucket matches its masked signature, and the
mask changes only while no context is valid. A way being allocated by the op at
D5 is never offered to a second key.

On a hit the op compares its full key at D4 with the address pair and the
record's port, ipv6, ident and, for IPv4, proto, or with the key of the op at D6
when that op allocated the way. Equal keys put the op on that context. A
different key is a ``collision`` and the fragment is dropped. The collision path
can be exercised on purpose by narrowing the signature mask.

With no hit the op allocates the lowest way that is neither valid nor being
allocated. With none free the fragment is dropped as ``no_context``. Allocation
is final only when the reservation at D5 succeeds. Then the signature row is
written at D5, and at D6 the valid flag is set, the closed flag cleared, the
record and address pair written and the context inserted in the timer wheel.
A released way keeps its old signature in the row. The cleared valid flag hides
it, so a release never writes the signature macro.

The correction at D3 takes an op at D5 as allocating whenever it is a fragment
that passed the ingress checks, found no hit and chose a free way, because its
reservation result is only known late in D5. If that reservation then fails,
the op two cycles behind learns it at D4 from the failed op's D6 flop. It drops
a hit on that way and chooses again among every way that is not valid, as if
the failed op had never been taken. A fragment of the same key therefore
allocates the way with a reservation of its own, and a new key of the bucket
can take it too.

Key and hash
~~~~~~~~~~~~

The key of an IPv4 fragment is {port, ipv6 = 0, src, dst, ident, proto}. The
key of an IPv6 fragment leaves out proto, because RFC 8200, section 4.5,
identifies the datagram by addresses and identification alone. The hash uses
exactly the key bits through a 300-bit key vector ``K``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits of K
     - content
   * - 7:0
     - proto for IPv4, zero for IPv6
   * - 39:8
     - ident
   * - 167:40
     - dst
   * - 295:168
     - src
   * - 296
     - ipv6
   * - 299:297
     - port

The bucket is the XOR of the fifty 6-bit groups of ``K``::

    bucket[5:0] = XOR over i = 0 .. 49 of K[6i+5 : 6i]

The signature folds ``K``, padded to 320 bits, in five 64-bit chunks with
distinct rotations (rotl rotates left within 64 bits)::

    Kp = {20'b0, K}
    C_i = Kp[64i+63 : 64i]                      for i = 0 .. 4
    signature[63:0] = C0 ^ rotl(C1, 13) ^ rotl(C2, 26) ^ rotl(C3, 39) ^ rotl(C4, 52)

Two examples, for checking the model against the RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - key
     - bucket
     - signature
   * - port 1, IPv4, src 192.168.0.1, dst 10.0.0.2, ident 0x1234, proto 17
     - 4
     - 0x0000620022b37415
   * - port 2, IPv6, src 2001:db8::1, dst 2001:db8::2, ident 0xdeadbeef
     - 3
     - 0x0004343effbeffdf

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 30 24

   * - macro
     - kit cell
     - address
     - word
     - accesses
   * - signature
     - fakeram7_64x256
     - bucket
     - 4 signatures
     - read D2, written D5 on allocation
   * - address pair
     - fakeram7_256x256
     - context
     - {src, dst}
     - read D3 on a hit or an expiry, read back for waiting records, written
       D6 on allocation
   * - context record
     - fakeram_256x128
     - context
     - record_t
     - read D3, written D6
   * - hole list
     - fakeram7_256x256
     - context
     - HOLES descriptors
     - read D3, written D6
   * - timer wheel
     - fakeram7_64x256
     - slot
     - one bit a context
     - merge, expiry and release clears
   * - banks 0 to 7
     - fakeram_256x128
     - 2p + w/8
     - 16 payload bytes
     - payload writes, edge reads, drain reads

Word formats
~~~~~~~~~~~~

Signature row (64 bits a way, way-valid bits in flops):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - 64w+63 : 64w
     - signature of way w, for w = 0 to 3

Address pair:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - 255:128
     - src, IPv4 in bits 159:128
   * - 127:0
     - dst, IPv4 in bits 31:0

Context record (``record_t``):

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - bits
     - field
     - content
   * - 31:0
     - ident
     - identification
   * - 39:32
     - proto
     - protocol reported at egress
   * - 42:40
     - port
     - ingress port
   * - 43
     - ipv6
     - IPv6 flag
   * - 75:44
     - first_arrival
     - in_desc_time of the allocating fragment
   * - 91:76
     - total
     - datagram length ``T`` in bytes
   * - 92
     - total_valid
     - ``T`` is known
   * - 108:93
     - received
     - bytes received, saturating
   * - 115:109
     - anchor
     - chain anchor page
   * - 121:116
     - slot
     - expiry slot
   * - 122
     - complete
     - set by the fragment that completes the context
   * - 127:123
     - spare
     - written as zero

Hole list (``hole_list_t``, entry i = ``hole_t``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - 32i+31 : 32i+16
     - first unit of hole i (13 bits used, upper 3 zero)
   * - 32i+15 : 32i
     - last unit of hole i (13 bits used, upper 3 zero)

Entries are sorted ascending and compacted to the low entries. An entry with
first greater than last is empty, and the RTL writes empty entries as first =
8191, last = 0. With HOLES below 8 the upper bits of the word are zero.

A timer row holds bit c for context c.

A bank word holds 16 bytes of one page, byte j in bits 8j+7 : 8j.

Hole list
---------

A context starts with one hole, [0, 8191]. Unit 8191 (UNIT_OPEN) marks the
open-ended hole, which stands for "everything past the data seen so far" until
the datagram length is known. Because MAXLEN is at most 16,384 bytes, a real
fragment never reaches unit 2048, so the open-ended hole always exists while the
length is unknown.

Trim and insert
~~~~~~~~~~~~~~~

A fragment covers units ``a`` to ``b`` (see the interface document for the
conventions). At D5 it is compared with every hole [f, l] at once, and each hole
is:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - condition
     - action
     - result
   * - b < f or a > l
     - kept
     - [f, l]
   * - a <= f and b >= l
     - removed
     -
   * - a <= f <= b < l
     - cut at its start
     - [b+1, l]
   * - f < a <= l <= b
     - cut at its end
     - [f, a-1]
   * - f < a and b < l
     - split
     - [f, a-1] and [b+1, l]

Only one hole can split, so the new list has at most HOLES + 1 entries. A
valid final fragment then cuts every hole to ``last <= b`` and removes holes
that become empty. The list overflows when HOLES + 1 entries are left after
that cut. A final fragment therefore never overflows it, since the upper part
of a hole that it splits lies past b. The result is compacted and sorted, and
written back at D6.

The units written are the parts of [a, b] that lay inside a hole under
first-wins, and all of [a, b] under last-wins. The hole list comes out the same
under both. POLICY bit ``port`` picks the policy at D5.

A fragment that meets no hole is a ``duplicate``. It adds no data but is
otherwise applied. The received count grows by 8 bytes for every unit of [a, b]
that lay inside a hole, less ``8(b+1) - E`` when the fragment is final and unit
b lay inside a hole. A completed datagram therefore has received equal to ``T``.
The record's proto is written at allocation and rewritten by every fragment
that writes unit 0, so for IPv6 the offset-zero fragment's Next Header is
reported.

Total length
~~~~~~~~~~~~

The first valid final fragment sets ``total = E`` and ``total_valid``. The
rules that reject a fragment as a ``conflict`` are given in the interface
document, under the total length rules. In the pipeline they are three compares
at D5: ``E > total`` when total_valid, ``E != total`` for a final fragment when
total_valid, and ``b + 1 < f`` of the open-ended hole for a final fragment
otherwise. A rejected fragment leaves the record and hole list as they were.
These rules make sure that every unit below ``T`` has been written when the list
becomes empty, so the drain only reads pages that exist.

The context is complete when the list is empty after the trim, which needs
``T`` known because the open-ended hole is removed only by a final fragment.

Examples
~~~~~~~~

Overlap under both policies. The context holds units 5 to 9, so its list is
[0, 4], [10, 8191]. A non-final fragment arrives at offset 3 with 40 bytes
(units 3 to 7). Hole [0, 4] is cut at its end to [0, 2], and [10, 8191] is kept.
The new list is [0, 2], [10, 8191] under either policy. First-wins writes units
3 and 4 only and keeps the old data of units 5 to 7. Last-wins writes units 3
to 7. Received grows by 16 bytes.

A split. A new context gets a non-final fragment on units 10 to 15. Hole
[0, 8191] splits into [0, 9] and [16, 8191].

A final fragment. The list is [0, 9], [16, 8191] and a final fragment arrives at
offset 20 with 30 bytes, so ``a`` = 20, ``b`` = 23 and ``E`` = 190. ``b + 1`` =
24 is not below 16, so the fragment is valid. The trim splits [16, 8191] into
[16, 19] and [24, 8191], and the cut to ``last <= 23`` removes [24, 8191]. The
list is [0, 9], [16, 19] and ``T`` = 190 bytes.

An overflow. With HOLES = 6 the list is [0, 0], [2, 2], [4, 4], [6, 6], [8, 8],
[10, 8191]. A non-final fragment on units 20 to 21 splits the last hole into
[10, 19] and [22, 8191], which makes seven holes. The context
is dropped with reason HOLE_OVERFLOW and the fragment is discarded.

Overlap abandon
~~~~~~~~~~~~~~~

A port whose OVERLAP bit is set abandons an IPv6 datagram at the first fragment
that overlaps received data. The rules, and the one place where the block
differs from RFC 8200, section 4.5, are given in the Catmint-FRU interface
document, section "Overlapping IPv6 fragments". In the pipeline the check is a
flag formed at D5 beside the trim. It needs no new stage and reads registers
that D5 already has: the hole bounds and fragment units ``a`` and ``b`` of the
hole-list engine's D5 register, its compares and final flag, and the context
unit's D5 copy of the record's total and total_valid. The port's bit and the
ipv6 flag are read from the configuration at D5, so a write applies to every
fragment that reaches D5 after it.

A unit is received when it lies in no hole and below ``T``. We don't count
units to find whether the fragment covers one. It covers none exactly when a
single hole [f, l] holds all of it (``f <= a`` and ``b <= l``), or when ``T``
is known and ``8a >= T``. Only the start is compared with ``T``. Units at or
past ``T`` lie in no hole, but the last unit below ``T`` is always received
(the final fragment that set ``T`` covered it), so a fragment that starts below
``T`` and ends past it covers a received unit. A fragment that
covers a received unit sets the flag when it is a conflict, when it also meets
a hole, or when it is final while ``T`` is unknown. What is left lies wholly in
received units and is non-final, or final with ``E`` equal to ``T``, and it
stays a duplicate. A final fragment with ``T`` known and ``E`` different from
``T`` is already a conflict, so no compare of ``E`` with ``T`` is added.

The flag enters the D6 outcome flops of the hole-list engine and one new flop.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - D6 flop
     - D input
   * - overflow
     - the split overflow, or the flag
   * - conflict
     - the total length conflict, cleared by the flag
   * - abandon
     - the flag

The context unit drops the context when overflow is set and conflict is
clear, as for a hole overflow, and gives reason OVERLAP when abandon is set. A
fragment that covers a received unit never lies inside one hole, so it can't
split one, and the two causes of overflow can't meet. Oversize and a failed
reservation still come first. Because the flag reaches the rest of the design
only through these flops, the write and close decisions, the forwarding select
and the trim-and-insert result keep their functions of the D6 register.

An example on a port whose bit is set. A final fragment on units 40 to 49 has
set ``T`` = 400, so the list is [0, 39] and 80 bytes are received. A
non-final fragment on units 45 to 52 (``E`` = 424) arrives. Hole [0, 39] lies
below it, so no hole holds it, and ``8a`` = 360 is below ``T``, so it covers a
received unit. It is a conflict because ``E > T``, so the flag is set. At D6
overflow is set and conflict is clear, and the context is dropped with reason
OVERLAP and length 80. A non-final fragment on units 50 to 52 has ``8a`` = 400,
covers no received unit and stays a conflict. With the bit clear, the first
fragment is a conflict as well.

Context states
--------------

Each context has two flags in flops, valid and closed. Together they give three
states.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - valid
     - closed
     - state
     - meaning
   * - 0
     - x
     - free
     - the way can be allocated
   * - 1
     - 0
     - open
     - fragments are applied, the context can expire
   * - 1
     - 1
     - closed
     - its record is queued or draining, its pages are held

Allocation opens a context. Completion, a drop (hole overflow, buffer overflow,
oversize or overlap) and an expiry each close an open context and do nothing to
a closed one. Every allocation therefore gives exactly one egress record and one
release. The release clears valid, and only then can the way be allocated again,
so a way is never reused under a release still in flight. A fragment that finds
its context closed is dropped and counted ``closed``. The open flag is read at
D4, so a fragment that found its way taken at D2 and whose context is released
before D5 is counted ``closed`` as well.

An expiry op acts at D5 only when its context is open and the record's slot
equals the slot being expired. A context that was released and allocated again
while its expiry was in flight has a different slot, so the stale expiry does
nothing.

Payload buffer
--------------

Pages and banks
~~~~~~~~~~~~~~~

Pages are placed by datagram offset, so page index k of a context holds bytes
256k to 256k + 255. Each context c has a bank rotation
``rot = c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6]``, which spreads the first rows of
different contexts over the four bank pairs. Inside a physical page p of
context c, 16-byte word w (0 to 15) lies in bank ``(w + 2 rot) mod 8`` at
address ``2p + w/8``. A 32-byte row r (0 to 7), which is one egress beat, is
words 2r and 2r + 1, in bank pair ``(r + rot) mod 4``, that is banks
``2((r + rot) mod 4)`` and ``2((r + rot) mod 4) + 1``, at address ``2p + r/4``.
A stream of rows therefore walks the four bank pairs in turn, and any run of up
to eight consecutive words touches each bank at most once. For example, context
0x1B has rot = 3 ^ 2 ^ 1 ^ 0 = 0, and context 0x01 has rot = 1, so its word 0
lies in bank 2.

The page table is held in flops, 128 entries of {valid, owner context[7:0],
page index[5:0], next[6:0]}. It maps {context, page index} to a physical page
in one cycle, through one lookup port for writes and one for the drain. The
free list is linked through next, and so is each context's chain, which is
circular and starts at the anchor page.

Reservation and anchor
~~~~~~~~~~~~~~~~~~~~~~

At D5 the context unit reserves pages for every fragment that passed the
ingress checks and either allocates a context or found its context open. The
count is the pages spanned by the whole fragment,
``floor(b/32) - floor(a/32) + 1``, plus one for the anchor when the fragment
allocates. The reservation comes before the fragment is judged against the hole
list, so a duplicate, a conflict and a fragment that overflows the hole list
reserve pages as well, although they write nothing. The count does not look at
pages the context already holds, so it is a worst case. It succeeds when it is
no more than ``pages_avail``, which is the free pages less the reservations not
yet used. A reservation is already taken off ``pages_avail`` when the op two
cycles behind reaches D5. On failure an open context is dropped with reason
BUFFER_OVERFLOW, and a new key is not allocated. Either way the fragment counts
as ``buffer_overflow``, and in the second case no record is made.

On a successful allocation the context unit takes ``anchor_page``, the head of
the free list, with ``resv_anchor``, stores it in the record and passes it in
every job of the context. When the buffer manager's page walker reaches the
allocating fragment's job, it enters the anchor in the page table as page index
0, wherever the fragment lies. Every other page index is taken from the free
list when the walker first meets a job that writes into it, and is linked in
after the anchor, so the record is never written by the buffer manager. A
context therefore holds one page for each page index that it has written, and
the anchor as well while page index 0 is still empty. A completed datagram
always has data in page index 0, so the anchor costs an extra page only for a
context that is dropped or expires before its first 256 bytes arrive.

The walker resolves a job's pages ahead of its payload, into a page queue of 8
from which the planner takes them. As soon as every page that a writing job spans has been found or
taken, the part of its reservation that it did not take is returned, which can
be well before the payload arrives. A job that writes nothing gets its whole
reservation back when the walker reaches it, in queue order. The anchor counts
as one of the pages that an allocating fragment took, so its extra page comes
back only when the fragment starts in page index 0 and finds the anchor there.
A fragment that opens a context at byte 256 or above keeps the anchor and its
own pages. Allocation can therefore never fail in the middle of a payload, and
``pages_avail`` may rise while a job's payload is still held back.

A test that fills the buffer can predict ``pages_avail`` exactly once the
walker has finished every earlier job. It is then 128 less the pages held by
the contexts that are open, or closed and not yet released. A job that the
walker may not have finished still holds the part of its reservation that it
will not take, and the test needs that much margin for it: one page for an
allocating fragment that starts in page index 0, the pages of its range that
its context already holds, or the whole reservation of a job that writes
nothing. The walker stops while 8 pages wait for the planner, and the planner
stops while its plan queue is full, so a job queued behind a payload that is
held back can stay unfinished for as long as that payload is held.

For example, three contexts opened by 64-byte fragments at byte 256 hold two
pages each, which leaves 122. A 16,384-byte fragment of a new key at byte 0
reserves 65 of them, and the page reserved for its anchor comes back when its
last page is resolved, which leaves 58. A fragment of another new key at byte 0
can then reserve at most 58 pages, so one of 57 pages (58 with its anchor) is
accepted and one of 58 pages is refused. If the three contexts had been opened
at byte 0, they would hold one page each and 61 pages would be left.

Payload writes
~~~~~~~~~~~~~~

Payload beats are accepted only for the job at the head of the queue, whose
trim is done. Writes go by 16-byte word with an address for each bank. A beat
writes the two or three consecutive words that it completes, always in
different banks, and keeps an 8-byte carry, so a misaligned fragment needs no
cycle beyond its beats. The page lookup runs one beat early for a beat that
crosses a page.

Under first-wins only units that lay inside a hole are written. A word of which
one 8-byte unit is written is merged with its old contents, unless its other
unit is still in a hole. That unit has never been written, so the word is then
written whole. The buffer manager reads the old word from its bank ahead of the
write (an edge read) into one of 8 edge slots, and every later write to that
word is copied into the slot too, so the merge sees the writes of older beats.
Payload writes have first claim on a bank, then edge reads, then drain reads.

Example. A non-final fragment at offset 5 with 64 bytes covers datagram bytes
40 to 103 in page index 0, held in physical page p of a context whose bank
rotation is 0, and bytes 32 to 39 and 104 to 111 arrived earlier. Its beats
carry bytes 40 to 71 and 72 to 103.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - beat
     - words written
     - banks
     - note
   * - 0
     - w2 (bytes 40 to 47), w3
     - 2, 3
     - w2 is half written and merged, bytes 64 to 71 carried
   * - 1
     - w4, w5, w6 (bytes 96 to 103)
     - 4, 5, 6
     - w4 takes the carry, w6 is half written and merged

All five words are at bank address 2p. The old contents of w2 and w6 are read
ahead of their writes and merged with them. For a context of rotation 1 every
bank is 2 higher, modulo 8.

The page walker looks up every page that a writing job spans, one page a
cycle, and a second stage takes the registered result and takes a page from
the free list on a miss. The walker enters a new context's anchor in the page
table in the cycle of its first lookup, beside any allocation that the second
stage makes for the job ahead, which is always on another page. That lookup
cannot see the anchor yet, so the second stage takes a lookup of page index 0
in that cycle as a hit on the anchor. A new context therefore costs the walker
no cycle. The walker holds for one cycle when the context unit takes a page
from the free list in the cycle in which the second stage needs one.

The planner turns each beat into a plan (words, unit masks, bank addresses and
edge slots) in a plan queue of 8, once the walker has found the beat's pages.
It never waits for the drain. The write stage has two register stages. A beat
taken in cycle h is registered at h + 1 and merged and written at h + 2. A
record leaves for the drain with the last write of its job, at h + 2. A plan
without payload (a record-only job, or a fragment of length 0) leaves the head
without a beat and passes both stages in the same order, so its record follows
the one ahead by at least a cycle. A job whose payload is discarded takes its
beats like any other and writes none of them.

Edge reads are granted one cycle ahead of the read, at most two a cycle and on
different banks, oldest slot first. A slot that the planner fills in a cycle
can be granted in that cycle. A read granted in cycle g goes to its bank in
g + 1, which is when the beat now in the first register stage writes, so the
read is granted only on a bank that this beat will not write. The word arrives
at g + 2 and is held in the slot from g + 3, in time for the merge of a beat
taken at g + 1. A payload write to the same word in g + 2 is taken into the slot
in place of the returned word, because the read left the bank before that write. The buffer manager therefore takes a beat in cycle h (its ready
flop loaded in h - 1) only when each edge word of the beat's plan is held in
its slot, is being read, or is granted in h - 1. A plan is offered for the
take only from the cycle after the planner writes it.

After the plan queue has run empty, the take of a beat that is not the last of
its job waits until PLAN_LEAD = 8 plans are queued (the whole queue), the
planner is held by a full queue or by too few free edge slots, no job is on its
way, or PLAN_WAIT = 16 cycles have passed since plans were first queued. A job
is on its way while the planner or its job queue holds one, or while the
context unit has a fragment op anywhere from D1 to D6 (its jobs_coming flag). A
descriptor still in the input queue or at D0 does not count. A job of one beat does not wait, because a stream of one-beat fragments
leaves the take idle in every other cycle and builds a lead by itself. The wait
is armed at reset and whenever the plan queue is empty, and it ends with the
first cycle in which the head plan may be taken, a one-beat job's included.
From then on the take takes a beat in every cycle in which the ingress offers
one and the edge words of the head plan are in hand.

A stream of several-beat fragments at the full rate fills the queue 8 to 10
cycles after its first plan, so PLAN_WAIT ends only the wait of a sparser
stream, whose take has idle cycles and builds a lead by itself. A stream that
keeps a fragment op in D1 to D6 in every cycle but adds plans slowly, such as
one-beat fragments every 6 cycles behind a 64-byte one, would otherwise hold
its head beat until 8 plans were queued. The limit bounds the wait to 16 cycles
after the first plan, whatever holds the planner.

The planner emits at most one plan a cycle. In a stream that takes a beat every
cycle the lead built by the wait is therefore the most the stream keeps, and
every cycle in which the planner emits nothing while a beat is taken shortens it
for good. The wait lets the descriptors run ahead until the queue is full. With
the descriptors ahead of the take, the planner did not wait for a page in any of
the 384 orders of run rev2-4, where a take that started with a short lead waited
once or twice in most of them. A plan emitted in cycle e and taken in e + L can have its edge reads granted in L
cycles (e to e + L - 1). L is the number of plans queued at the take, the
head included. In the workload's mix 7 plans are queued at nearly every take,
so L is 7.

An edge slot is held from the cycle in which its plan is emitted until its beat
is written. In the sustained workload a plan has at most one edge word. When
every plan has one, as in the workload_56_first case (see `Sustained
workload`_), the 8 slots hold at most 5 queued plans, the 2 in the write stages
and the one being emitted. The wait still ends with the queue full, since no plan
is in the write stages yet, but the planner is then held by slots until the
queue has fallen to 5 plans, and L is 5 at most takes and 6 or 7 at the others.
Plans without an edge word take no slot. A beat
whose edge word is not in hand is not taken, so a short lead can cost payload
cycles but never data. The port's in_pay_ready is a separate flop in the ingress and
follows the rules in the Catmint-FRU interface, section Payload flow control.

The lead must be long because the edge words of a stream can all fall on two
banks that its payload writes also use. The bank rotation is an even number of
banks, so every word keeps the parity of its word index. Take datagrams of one
56-byte and seven 64-byte fragments with the 56-byte one first in offset order.
Every later fragment starts at byte 56 + 64j, half-way through word 3 + 4j, and
ends half-way through word 7 + 4j, so every edge word of the datagram lies in
the same two odd banks. The fragment at byte 56, for example, writes words 3 to
7 in its two beats, three of them on odd banks, and reads words 3 and 7 ahead
once the fragments beside it have arrived. While consecutive fragments put their
edge words on the same two banks, each of those banks takes one write and one
edge read in every two cycles, which leaves no spare cycle, and a read that
meets a write on its bank waits for the next free cycle. With a lead of 4 plans
or fewer, the payload writes of the beats in the first write stage can refuse
such a read until a cycle too late, and in_pay_ready falls for a cycle.

PLAN_LEAD = 8 is not shown to be enough for every legal order. The evidence is
the four workload cases of 16 orders (see `Sustained workload`_), which give
2,000 and 1,000 on each of their 64 orders at 1.111 and 1.000 ns, and 384
random orders of the mix and of the 56-first shape, among them the 32 of
workload_mix_starts and workload_56_first, which all give 2,000 and 1,000 with
no cycle in which the planner waited for a page (run rev2-4). On the same 384
orders, a take whose wait ends at the planner's first idle cycle starts with 1
to 7 plans queued and loses a payload slot on 31 of them.

Jobs, records and release
-------------------------

Every fragment op pushes one job at D6 (``job_t``) into the buffer manager's job
queue, JOB_DEPTH = 8 deep. The payload part says how many beats to take and
whether to write them, with the context, anchor, offset, length, hole list
before the trim, policy and reservation. The record part, when present, asks for
a datagram or drop record after the payload. An expiry that closes a context
pushes a record-only job, and one that does nothing pushes none. The metadata of
each record (``meta_t``, 95 bits) is pushed at the same time into the drain's
metadata queue, META_DEPTH = 72 deep. The record's address pair is not part of
the metadata. It goes into the drain's pair queue, which holds ADDRESS_DEPTH =
16 pairs of 256 bits, either with the metadata or later by a read-back.

The context unit admits an op at D0 only with a job credit and a metadata credit
in hand. The credits start at JOB_DEPTH and META_DEPTH. The buffer manager
returns a job credit when it pops a job. The drain returns a metadata credit
when the first beat of the record enters the egress skid buffer, and the
context unit can use it 2 cycles later. An op that made no record returns its
metadata credit at D6. Nothing stalls after D0.

A record's pair goes into the pair queue at D6 when the queue has a credit and
no earlier pair is owed or on its way back. Otherwise the record owes its pair,
and the context unit keeps its context number in the owed queue, which has
META_DEPTH entries because every owing record holds a metadata credit. In any
cycle in which no op uses the address pair macro (see `Slot parity`_) and a
pair credit is in hand, the context unit reads the pair of the oldest owing
record from the macro and pushes it into the pair queue two cycles later.
Pairs therefore enter the queue in record order. A context is released only
after its record has left, so its macro entry still holds the record's pair
when it is read back. The drain returns a pair credit with the metadata credit,
and a read-back that uses it at once has its pair in the queue 5 cycles after
the first beat that freed it.

Two more rules hold an op at D0:

* No op is admitted while a read-back is urgent, which is while pairs are owed
  and more than ADDRESS_DEPTH - ADDRESS_URGENT = 6 pair credits are in hand
  (ADDRESS_URGENT = 10). Up to 2 credits can be on their way back from the
  drain, so at least 7 pairs are still queued or being read when the flag
  rises. The flag,
  readback_urgent, is a flop. The ops in flight then finish, taking the macro
  at most 3 more times, and read-backs take every cycle that they leave free. A pair
  freed by a first beat is back in the queue 5 cycles later, and the flag
  takes one more, so those pairs keep the queue ahead of records of one beat
  that leave back to back.
  Records of the sustained workload have 3 beats or more and leave at most one
  every 3 cycles, while read-backs come at least one every 2 cycles, so the
  rule never acts there.
* While the egress has held a beat back (out_valid high and out_ready low) in
  any of the last HELD_CYCLES = 32 cycles (egress_held), an op is admitted only
  while fewer than HELD_RECORDS = 15 metadata credits are out. An op admitted
  then never takes the credits out above 15, so a slow or stopped egress stops
  the ingress instead of letting more and more waiting records hold pages. The
  flag looks back 32 cycles rather than one, so that an egress taking a beat
  every second cycle is seen as held whatever the slot parity. Records admitted
  before the egress was held keep their credits.

The buffer manager hands a record to the drain with the last payload write of
its job (see `Payload writes`_), after every earlier write in the queue, so the
drain never reads a page that is still being written. The drain keeps the record
in its record queue until the record's last page has been looked up. Every
record in that queue still holds its metadata credit, except the one whose pages
are being looked up, which may already have sent its first beat. The queue
therefore never overflows, and the buffer manager hands records on without
waiting for the drain.

.. list-table:: Queues between the units
   :header-rows: 1
   :widths: 22 22 56

   * - queue
     - entries
     - size from
   * - job queue (buffer manager)
     - JOB_DEPTH = 8
     - sets the fragments that may run ahead of their payload, JOB_DEPTH + 4
       = 12
   * - metadata queue (drain)
     - META_DEPTH = 72
     - a bound on the records waiting in the sustained workload, below
   * - address pair queue (drain)
     - ADDRESS_DEPTH = 16
     - the pairs of the oldest waiting records, of which the urgent rule
       keeps at least 7 queued or being read while pairs are owed
   * - owed queue (context unit)
     - META_DEPTH = 72 context numbers
     - every owing record holds a metadata credit
   * - record queue (drain)
     - META_DEPTH + 1 = 73
     - every queued record but one holds a metadata credit
   * - release queue (drain)
     - RELEASE_DEPTH = (META_DEPTH + 2) / 2 + 2 = 39
     - one burst of 73 records, one a cycle, less the 36 releases taken
       meanwhile, plus 2 held back by one tick (see `Drain and egress`_)
   * - reorder buffer (drain)
     - 32 rows
     - four lanes of LANE_DEPTH = 8 rows, from measurement (see `Drain and
       egress`_)

A record holds its metadata credit from D0 until its first beat leaves. With a
free egress the sizing below takes that as 29 cycles, 15 issue slots: 6 cycles
to D6, up to about 14 waiting behind the payload that JOB_DEPTH lets run ahead,
7 from the hand-off to the first beat and 2 for the credit to come back. The two
write stages, and the take's wait for a full plan queue after the queue has run
empty (see `Payload writes`_), can make the wait behind the payload a few cycles
longer, and the count below leaves room for that. At full egress load a record also waits for the beats of the
records ahead of it, and META_DEPTH = 72 bounds the credits that those waits can
take in any order of the sustained workload.

We count the backlog in beats. A fragment taken into a datagram that is still
open counts 2, a record of k fragments counts 2k until its first beat leaves,
and the record being sent counts the beats it has left. While the egress sends
a beat every cycle this count cannot grow, because the context unit takes at
most one fragment every 2 cycles and a record of k fragments of at most 64
bytes has at most 2k beats.

META_DEPTH is sized from that count. When the egress starts to be busy, no
record has waited for it yet, and the open datagrams count at most 224 beats
(16 with 7 fragments received). A waiting record counts 2k, at least 4 because
a datagram has 2 to 8 fragments, so 56 records can wait behind such a backlog.
With the 15 slots of a free egress and the one record whose first beat is
leaving, that gives 15 + 56 + 1 = 72.

At that moment the count also holds the records closed in the last 15 slots that
have not reached the egress yet. Their fragments taken in those slots add at
most 30 beats, so the count stays within 254, and at most 63 records hold a
credit before their first beat leaves, the records of the 15 slots among them.
At most 3 ops in the pipeline hold a credit without making a record, so at most
3 + 63 + 1 = 67 credits are out, within the 72. A count of up to 275 beats still
gives at most 68 records and 72 credits, so the count has 21 beats of room. Each
issue slot added to a record's wait with a free egress takes 2 of them. A probe
on the workload cases found at most 63 credits out, on workload_close16 (run
rev2-2).

The bound counts on the drain sending a beat every cycle while records wait,
which holds in every workload case of the testbench but which the design does
not guarantee. A row of a ready record waits while payload writes and edge reads
take its banks, and the reorder buffer covers such a wait only up to the lead
that it has built (see `Drain and egress`_). Each idle egress cycle while
records wait lets the count grow by one beat. The room above covers some of
them. Once every credit is out, D0 holds the next op, so a descriptor slot is
lost and nothing is dropped. Records of one or two beats, longer datagrams or a
held egress can also take every credit outside the sustained workload, with the
same result.

The payload buffer can fill before the credits run out, and that case is open.
Where every datagram needs the egress in every cycle, as datagrams of one
56-byte and four 64-byte fragments do, each lost egress cycle leaves one more
beat waiting for good. The waiting records hold two pages each, so with the 16
open datagrams they fill the 128 pages at about 48 records, before the 72
credits are out. Reservations then fail and datagrams are dropped with reason
BUFFER_OVERFLOW. `Drain and egress`_ gives the orders that lose such cycles.

After the last row of a datagram, or after a drop record, the drain queues a
release of the context on a path of its own, never through the job queue. This
is safe because the record already followed all the context's writes, and a
closed context gets no more. The buffer manager takes a release when the wheel
clear of the release ahead is being written, so it takes one every 2 cycles at
most. Each release then runs two parts side by side:

#. The page table matches the owner over all entries in one cycle, counts the
   context's pages and clears their entries in the next, and splices the chain
   onto the free list tail in the third. Each step holds one release, and a new
   release could enter every cycle, but at one release every 2 cycles the page
   table holds at most two.
#. The timer reads the wheel row of the context's slot and writes it back
   without the context's bit in the next cycle (see `Timer wheel`_). A tick
   goes ahead of a clear that has not started and holds it back for up to 4
   cycles.

``release_done`` pulses with the context in the cycle after both parts have
finished, and valid and closed are cleared at the end of that cycle. free_count
takes the released pages at the end of the splice cycle, and ``pages_avail``,
which is registered from it, a cycle later. A reservation at D5 therefore counts
the released pages only from the second cycle after the splice, when the free
list already holds them. None of this uses a pipeline slot, and releases finish
in the order in which the drain asks for them.

For example, the record_train case offers 16 datagrams of one 8-byte fragment,
each on a key of its own, back to back to an idle block. The first four
descriptors are taken in consecutive cycles and the rest every 2 cycles. The
records leave every 2 cycles, and each ``release_done`` comes 4 cycles after
the cycle in which the context's beat is first presented.

Drain and egress
----------------

The drain takes records in the order in which the buffer manager hands them on,
which is the order in which their contexts were closed. For a datagram it reads
rows 0 to ``ceil(T/32) - 1`` in order, one row a beat. Row n is row n mod 8 of
page index n/8.

Drain reads are queued per bank, with a reorder buffer of 32 rows. The rows of
a record go in turn to four lanes, one for each bank pair, and each lane holds
LANE_DEPTH = 8 rows. A row is sent when both of its words have arrived, in row
order, so one bank held by payload writes does not stall reads in the others. A
two-entry skid buffer at the east edge registers out_ready, and every out_*
port is a flop of that buffer.

Drain reads have last claim on a bank, and in any cycle payload writes can take
up to three banks and edge reads up to two. The drain hands out rows in order,
one a cycle, and stops at a row whose lane is full. We call the rows handed out
and not yet sent the lead. While records wait and the egress sends a beat every
cycle, the lead stays as it is. It grows by one in each cycle in which the
egress waits for its head row, and it falls only while the next row's lane is
full. A row can be read from the cycle after it is handed out, and its word
reaches it 2 cycles after the bank is given to the read, so a row handed out n
cycles before the egress needs it can wait n - 3 cycles for its banks. The
egress waits only when one of the head row's banks has been taken in every one
of those cycles, and at full egress load a cycle lost in this way is never made
up.

The lead that the egress needs is therefore the longest run of cycles in which
payload writes and edge reads take one bank, and the workload's rules do not
bound it. A fragment of the sustained workload writes a bank at most once and
reads at most one edge word on it, so a bank is taken in every cycle only across
consecutive fragments that each write it and read an edge word on it, two cycles
a fragment. A fragment reads an edge word only where the fragment that shares
the word arrived first (see `Payload writes`_). Fragments that start at byte 56
+ 64j have their edge words at words 3 + 4j and 7 + 4j, which a context of even
rotation puts in banks 3 and 7 and one of odd rotation in banks 1 and 5. Take
datagrams of one 56-byte fragment at offset 0 and four 64-byte fragments, opened
16 at a time, with the fragments at even places in offset order sent before
those at odd places, as in workload_even_first (see `Sustained workload`_). Each
of the 32 fragments at odd places reads two edge words. If every context has an
even rotation, they take banks 3 and 7 in all 64 of their cycles, while half of
the 64 rows sent meanwhile need one of those banks, so the egress keeps sending
only with a lead of at least 64 rows, 16 of them in each of lanes 1 and 3.
Datagrams of one 56-byte and seven 64-byte fragments in the same order need
about 100. No reorder buffer that fits the block covers the rules in full, and
orders like these are an open fault. They lose egress cycles until the waiting
records and the open datagrams hold every page, and datagrams are then dropped
with reason BUFFER_OVERFLOW (see `Jobs, records and release`_).

LANE_DEPTH = 8 rests on measurement, not on the rules. A record of ten rows
gives three rows to two lanes and two to the others, so the lanes fill unevenly
and the lead reaches 24 to 32 rows. With random keys the two rotation classes
mix in every group, and the runs are shorter. On the 4 orders of
workload_even_first, each of 6,400 fragments, the egress loses 38 to 106 cycles
at 1.000 ns and nothing is dropped, where lanes of four rows lost 431 to 572
cycles and dropped datagrams in every order (run rev2-5). Over 64,000 fragments
of the same construction, lanes of eight rows still lose about 500 cycles,
spread over the whole order, and datagrams are dropped after about 40,000
fragments. A trial with lanes of 32 rows kept a lead of at most 52 rows on those
orders and lost no cycle after cycle 72,180. In the 56 + 7 x 64 shape with keys
that favour even rotations, lanes of eight rows lost 72 cycles in the first
13,308 and none in the rest of 64,000 fragments.

A record that is ready follows the one ahead with no idle cycle, unless the
banks of its first row are taken, and the rows of a record follow one another
unless the banks of a row are taken. For example, two-fragment datagrams
offered at the full rate behind a burst of one-beat records left 1 or 2 idle
egress cycles between ready records, since every one-beat record reads banks 0
and 1 and the payload writes took them first (run rev2-2). The workload cases
of the testbench keep both rates and drop nothing.

The first beat of a record leaves only when the record's metadata and its
address pair are both at the heads of their queues, and it takes both out of
them. The drain holds the pair with the metadata for the rest of the record, so
every beat of the record carries the same out_meta_* values.

When the last row of a record enters the skid buffer, its context, anchor page
and wheel slot go into the release queue of RELEASE_DEPTH = 39 entries. The last
row waits only while that queue is full. Releases are taken every 2 cycles, and
records come no faster while none has waited, because each record comes from its
own op and ops are 2 cycles apart. The queue grows only while records that
waited end faster than one every 2 cycles, which takes one-beat records. When
such a burst starts, at most META_DEPTH + 1 = 73 records are ready, because each
still holds its metadata credit except the one being looked up. If all of them
have one beat, they leave in 73 cycles while 36 releases are taken, and one tick
holds back 2 more, which gives 39. A record admitted during the burst needs at
least 20 cycles from D0 to its last beat, which is shorter than such a burst, so
later records can join its end and fill the queue. The last row then waits for
room, records end one every 2 cycles until the burst is over, and nothing is
lost. A record that waits for its banks only slows such a burst. Every record of
the sustained workload has 3 beats or more, so the queue never grows there. For
example, 14 one-beat records that waited while out_ready was low leave back to
back when it rises and fill the release queue to 7.

RELEASE_DEPTH allows one tick in a burst. With one-fragment datagrams at the
full rate, releases use every cycle of the wheel macro, so every tick leaves 2
more releases queued. At TICK = 64 the queue is full after about 20 ticks
(some 1,250 cycles), and from then on each tick costs about 4 cycles of
descriptor and egress rate, about 6%. That loss has not been measured with the
39 entries (Catmint-FRU design review, finding 37, gives the simulation of a
shorter queue). At the reset value of TICK it is a few cycles in a million.
This order is outside the sustained workload.

Timer wheel
-----------

A prescaler makes a tick due every TICK core_clk cycles, and the tick advances
the current slot. It compares its count with TICK in every cycle, so a TICK
write changes the tick in progress. TIMEOUT is latched at each tick. An
allocation in a tick at current slot c goes into slot ``(c + TIMEOUT) mod 64``,
which the timer presents as ``insert_slot`` and the record keeps. Insertions
collect in a 256-bit row register, which is merged into its row of the macro
(read, OR, write) at the next tick. TIMEOUT is at least 2, so the row is merged
before the slot comes round.

At each tick the row of the new current slot is read and cleared, and masked
with the open contexts. Each bit left is kept in a pending row register and
offered as an expiry op (context, slot), lowest context first. The next tick
waits until the context unit has taken every expiry of the pending row, and it
can start in the cycle after the last one is taken, while that expiry is still
on its way to D5. The expiry carries its slot and acts only when its context is
open and holds that slot, so the tick does not change its outcome. A tick that
comes due while an earlier one still waits is merged with it, so the wheel then
moves one slot for both.

A release clears its context's bit wherever it is. The bit is cleared in the
insertion row register and the pending row register, and in the macro row by a
read in one cycle and a write of the row without the bit in the next. It then
acknowledges. A tick starts only while the scheduler is idle, so it never falls
between a clear's read and its write. A release therefore removes a pending
expiry that has not been taken yet, and the slot check at D5 covers one that
has.

The wheel macro has one port, so the merge, the tick's read and clear and the
release clears take turns under a small scheduler. A tick holds the macro for
4 cycles (read and write of the row of the insertion slot, then read and clear
of the row of the new current slot) and goes ahead of a clear that has not
started, so a clear waits at most 4 cycles. After core reset the wheel is
cleared row by row in 64 cycles, alongside the signature macro.

Register ring
-------------

The ring is a daisy chain of nodes in ring_clk. Flits are 48 bits,
{kind[1:0], hop[3:0], address[9:0], data[31:0]}, and the rules for taking,
forwarding, responses and retry are in the interface document. Our node
(fru_ring) is one ring_clk register with a request holder and a response
holder.

A request taken while the crossing is at rest goes to core_clk by a four-phase
handshake with held data. The ring side raises ``cross_req`` with ``cross_write``,
``cross_addr`` and ``cross_wdata`` held. The core side (fru_regs) sees the
synchronized request, performs the access, and raises ``cross_ack`` with
``cross_rdata`` held. The ring side sees the synchronized acknowledgement,
captures the read data and lowers the request, and the core side then lowers the
acknowledgement. The crossing is at rest again when the ring side has seen the
acknowledgement low. The response leaves in the next empty slot, which can be
the slot of the next request taken. Each direction has a two-flop synchronizer,
so at the rated clocks the response is ready four ring_clk cycles after its
request is taken, and the crossing is at rest three cycles after that, whenever
the response leaves. Only the request and acknowledgement flags are
synchronized. The data buses are held stable while the flag that covers them
settles.

The core side also drives ``core_in_reset``, high during core reset and the
memory clear after it. The ring side synchronizes it and answers retry to every
request while it is high. When it rises during a crossing, the ring side
answers retry and lowers its request, unless the acknowledgement was seen first.

Register map and counters
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 18 46

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x000
     - POLICY
     - 7:0
     - 0x00
     - port p is last-wins when bit p is set and first-wins when it is clear
   * - 0x001
     - TIMEOUT
     - 5:0
     - 8
     - ticks from allocation to expiry, acts as 2 below 2
   * - 0x002
     - TICK
     - 23:0
     - 0x100000
     - core_clk cycles a tick, acts as 64 below 64
   * - 0x003
     - MAXLEN
     - 14:0
     - 0x4000
     - largest fragment end E in bytes, acts as 16,384 above it
   * - 0x004
     - SIGMASK_LO
     - 31:0
     - 0xFFFFFFFF
     - signature compare mask, bits 31:0
   * - 0x005
     - SIGMASK_HI
     - 31:0
     - 0xFFFFFFFF
     - signature compare mask, bits 63:32
   * - 0x006
     - OVERLAP
     - 7:0
     - 0x00
     - port p abandons an IPv6 datagram at an overlapping fragment when bit p
       is set (from release 1.2)
   * - 0x010 to 0x01E
     - counters
     - 31:0
     - 0
     - see below

At reset TICK is 1,048,576 cycles (1.17 ms) and TIMEOUT 8 ticks, so a context
lives 8.2 to 9.3 ms. The longest setting is 63 ticks of 18.6 ms. These times
are for 900 MHz. The 1 GHz speed grade has shorter ones and needs TICK written
after every core reset (see `1 GHz speed grade`_).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - address
     - counter
     - increments once for each
   * - 0x010
     - accepted
     - descriptor taken at the port
   * - 0x011
     - malformed
     - fragment dropped by the ingress checks
   * - 0x012
     - no_context
     - fragment of a new key that found no free way
   * - 0x013
     - collision
     - fragment whose signature hit a context of another key
   * - 0x014
     - duplicate
     - applied fragment that met no hole
   * - 0x015
     - completed
     - context closed complete (datagram record)
   * - 0x016
     - expired
     - context closed by expiry
   * - 0x017
     - hole_overflow
     - context dropped for hole overflow
   * - 0x018
     - buffer_overflow
     - fragment whose reservation failed, on an open context or a new key
   * - 0x019
     - oversize
     - fragment with ``E`` > MAXLEN
   * - 0x01A
     - closed
     - fragment that found its context closed
   * - 0x01B
     - conflict
     - fragment rejected by the total length rules
   * - 0x01C
     - framing
     - payload beat whose in_pay_last disagreed with the beat count
   * - 0x01D
     - egress_beats
     - beat transferred on the egress
   * - 0x01E
     - overlap
     - context dropped for an overlapping IPv6 fragment (from release 1.2)

The ingress counts ``accepted``, ``malformed`` and ``framing``, the context unit
the fragment outcomes and closings, and the drain ``egress_beats``. Each unit
pulses one bit of ``events_t`` in fru_regs, in the order above. ``events_t``
has 15 bits, and bit 14 is the context unit's ``overlap``.
Configuration and counters live in core_clk.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 24 38

   * - clock
     - func
     - shift
     - pin
     - drives
   * - core_clk
     - 1.111 ns
     - 10 ns
     - west edge, mid-height
     - everything but the ring node
   * - ring_clk
     - 8 ns
     - 10 ns
     - south edge
     - ring node and its half of the crossing

The two clocks are asynchronous. The only paths between them are the crossing
flags and core_in_reset through fru_sync, and the held buses cross_write,
cross_addr, cross_wdata and cross_rdata. The buses are constrained with a
bounded delay of one core_clk period rather than cut, so they settle well before
the flag that covers them. The periods are those of the 900 MHz block. The
1 GHz speed grade runs core_clk at 1.000 ns in func, which makes the bound
1.000 ns too, and keeps the other periods (see `1 GHz speed grade`_).

core_rst_n and ring_rst_n are asynchronous inputs. Each is synchronized by
fru_reset_sync in its own domain and then used as a synchronous reset, and each
domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low
     - reason and effect on the other domain
   * - core_rst_n
     - 32 core_clk
     - Covers the 2-flop synchronizer and is longer than 4 ring_clk cycles, so
       the ring side sees core_in_reset even without the 64-cycle clear that
       follows. Meanwhile the ring node keeps forwarding and answers retry to
       every request for us. At 1 GHz the reason rests on the clear (see
       `1 GHz speed grade`_).
   * - ring_rst_n
     - 4 ring_clk
     - Covers the 2-flop synchronizer and 2 more cycles in which the core side
       sees the request fall and lowers its acknowledgement. Core traffic is
       unaffected.

A core-only reset clears every context, page, queue, counter and
configuration register. core_rst_n also resets the parser and the flow-analysis
engine, which share core_clk, so no payload is left over from a descriptor taken
before the reset, and the engine forgets a record cut in half. After the core
reset the context unit and the timer clear the signature and timer macros row by
row (64 cycles) with in_desc_ready and in_pay_ready low, and then raise them.

The modes are func and shift. Scan is full, with SDFH flops and 17 chains kept
within one clock domain, so no lockup latches are needed. Chains 0 to 15 hold
the core_clk flops, balanced in length, and chain 16 the ring_clk flops. scan_en
drives the test enable of every clock gate, so gated flops shift. In the RTL
scan_in is unread and scan_out is tied to zero. The chains are stitched after
the first global placement, each over its own strip of the core. Within a strip
the order starts as a snake and is then improved by a local search in which a
link between flops behind different clock gates costs 2 um of wire more. This
keeps neighbours behind one gate where the wire allows, because a link across
two gates shares little of the clock tree and needs hold delay. On layout 7's
placement it cut the links across gates from 16,329 to 8,772 of 25,917 for 2%
more scan wire (run hold-1).

Floorplan and clocking
----------------------

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 16 20

   * - macro
     - count
     - size (um)
     - area (um²)
     - total (um²)
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 1,556
     - 3,112
   * - fakeram7_256x256
     - 2
     - 33.25 x 84.0
     - 2,793
     - 5,586
   * - fakeram_256x128
     - 9
     - 16.72 x 84.0
     - 1,404
     - 12,640
   * - all macros
     - 13
     -
     -
     - 21,340

The plan took the standard cells at about 8,700 um² (13,000 scan flops at
0.36 um² and 43,000 other cells at 0.09 um²), which gave a starting outline of
119 x 476 um. The synthesized netlist replaced that estimate. Its 87,763 cells
take 12,730 um². The flow swaps every one of its 26,085 flops for the scan flop
of the same drive before placement (SDFHx1 for DFFHQNx1), so the floorplan
counts each flop at the scan flop's area. That gives 14,632 um² of standard
cells and, with the macros at 21,338 um², 35,971 um² in all.

At 53% starting utilization the core needs 35,971 / 0.53 = 67,869 um². The core
is inset by 2.16 um on every side of a 4:1 die, so the die width w satisfies
(w - 4.32)(4w - 4.32) = 67,869, which gives w = 132.97 um. We round w to a
multiple of the 0.27 um row height, so that the die height is a whole number of
rows too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - size (um)
     - area (um²)
   * - die
     - 132.84 x 531.36
     - 70,586
   * - core
     - 128.52 x 527.04
     - 67,735
   * - cells and macros at placement
     -
     - 35,971 (53.1% of the core)

The outline was fixed at RTL freeze (commit 6e76165), and route-1 placed the
design at 53.1% of the core. Hold buffers and the clock tree take the routed
design to 56.5% (layout 10, run release-1.1; layout 7 had 57.9%).

The repaired design of release 1.8 has 41,546 flops and 689 clock gates. The
read-back of address pairs with the deeper queues that come with it (see `Jobs,
records and release`_) and the second payload write stage (see `Payload
writes`_) added about 9,650 flops to the 27,012 of release 1.4, and the drain's
lanes of 8 rows (see `Drain and egress`_) 4,874 more (runs release-1.4, rev2-3
to rev2-5). The outline stays as it was frozen, so at the floorplan the
standard cells now take 64.0% of the core, and the plan's 53% is missed (run
rev2-5). The miss is listed as pending. Layout 20 has 161,124 cells after
routing, and its routed design stands at 68.5% of the core (run rev2-5).

Regions
~~~~~~~

Fakeram pins all lie on the macro's west edge on M4, and M1 to M4 are blocked
over the macro. Every macro must therefore face a logic channel, and signals
cross a macro only on M5 to M7, which leaves M6 for east-west crossings.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - region
     - x (um)
     - contents
   * - column A
     - 2.16 to 35.41
     - Mirrored so that pins face east, with a 2 um halo. From north to south
       it holds the timer wheel, signature, address pair, hole list and
       context record (345.6 um of macros), stacked with 0.96 um between
       macros.
   * - centre channel
     - 35.41 to 68.20
     - Ingress registers, hash, context unit, the hole-list engine beside the
       hole list macro, buffer manager write side and page table.
   * - column B
     - 68.20 to 101.64
     - Four bank pairs of 33.4 x 84 um back to back (336 um), split by a
       10.8 um gap between the second and third pair and 0.96 um between
       the others. The west bank of each pair faces the centre channel and
       the east bank the east strip.
   * - east strip
     - 101.64 to 130.68
     - Drain unit and egress registers beside their pins.

Stacked macros are never abutted. The lowest read-data pin of each macro lies
48 nm above its bottom edge, and a wire into it from an abutted neighbour
breaks metal spacing against that neighbour's obstruction. The columns are
centred north-south, which leaves about 89 um at each end across the full
width. The south end holds the ring node, the register file and
the scan ports. Half of every row crosses column B on M6, as writes going east
to the east-facing banks and drain reads coming east from the west-facing
banks. Ingress pins alongside column A reach the centre over it on M6, and M4
pins sit where the column leaves the edge free.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - edge
     - layers
     - pins
     - ports
   * - west
     - M4, M6
     - 625
     - in_desc_*, in_pay_*, core_clk, core_rst_n
   * - east
     - M4, M6
     - 617
     - out_*
   * - south
     - M5
     - 135
     - ring_*, scan_*, ring_clk, ring_rst_n

Power is delivered on M8 and M9, which carry nothing else, with block pins on
M9. The macros' M4 supply stripes are strapped on M5. Signals use M1 to M7.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - layer
     - width (um)
     - pitch for each rail (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the row edges
   * - M5
     - 0.12
     - 5.4 (2.7 over SRAMs)
     - vertical straps, and the SRAMs' M4 stripes
   * - M6
     - 0.288
     - 10.8
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - vertical straps
   * - M8
     - 2.0
     - 7.2
     - horizontal straps
   * - M9
     - 2.0
     - 7.2
     - vertical straps, the block's supply pins (18 for each rail)

The specification allows 3% of static drop on each rail, with every 256-word
SRAM at 3 mW and every 64-word SRAM at 1.5 mW, and the chip and the block share
it. We assume the chip's bumps 50 um apart on each rail, each feeding one point
of the nearest M9 strap. One bump then carries about 6 mA. M8 and M9 have
0.401 ohm a square, so with a single 1.6 um strap of each rail every 21.6 um the
mesh had 5.4 ohm a square for each rail, and the spread of that current from one
point dropped 3.6% (run ir-1). The deck allows at most 2 um on M8 and M9, so the
straps are that wide and three to each 21.6 um, which gives 1.4 ohm a square.
Layout 7 then dropped 1.33% on its worse rail under the bump feed (run ir-1).
Layout 10 drops 1.06% (run release-1.1) and the ECO layout 1.07% (run
release-1.2). Layout 20 of release 1.8 drops 1.34% on VSS (run rev2-5), which
leaves the chip 1.66%. The 1 GHz speed grade keeps this grid and aims to hold
its drop under the same feed to 1.25% (see `1 GHz speed grade`_). Layout 21
drops 1.24% (run rev2-5).

Clocking
~~~~~~~~

core_clk enters at mid-height on the west edge, close to the centre of the
register load, and ring_clk on the south edge next to the ring node. Wide
register groups loaded under one enable (queue entries, the page table) are
gated through fru_clock_gate. The entries of the drain's record queue (73), row
queue (16), page queue and release queue (39) and of the context unit's owed
queue (72), the 128 next pointers of the page table and the 15 event counters
each have a gate of their own, like the entries of the other queues, so they are
clocked only in a cycle that loads them, which cuts clock power. The tree
builder hangs each clock gate (217 in the frozen RTL, 689 in release 1.8) off
the common tree and builds a subtree of three levels below it, so two flops
behind different gates share only the root buffer and the first levels, and the
5% derate on the rest is most of the skew that their hold paths see (about 18 ps
at FF on a scan link, run hold-1). On layout 20 sign-off puts the core_clk
latency at 338.0 ps at SS, with a skew of 38.3 ps and a port skew of 12.4 ps,
and the ring_clk latency at 214.7 ps (run rev2-5).

The SRAM macros sit on the common tree with the flops, each on a clock buffer of
its own, and the tree balances them with the registers. Their inputs need 50 ps
of hold at every corner, so a macro clocked one buffer stage early would need
fewer delay cells there. We tried that on layout 9 by moving each macro's buffer
one level up after the tree. It saved 260 of the 534 delay cells at the macro
inputs, but the upper nets then carried the long wires to the macros, and the
flop skew after the tree rose from 28 to 62 ps. That cost 361 more delay cells
elsewhere and 12 ps of setup at SS (run hold-1). The macro read paths do not need the
early clock either: the worst of them has 134 ps of setup slack at SS and the
worst write path 104 ps (layout 7). So the macros stay balanced with the
registers.

Scan order follows the clock gates where the placement allows (section Clocks,
resets and modes).

Budgets
-------

Figures in this section come from the kit's SS libraries and are estimates. The
fakeram models are abstract and typical-only, so every SRAM figure is an
estimate too. The budgets are worked at 1.111 ns. At the 1 GHz speed grade's
1.000 ns the same items leave 807 ps for the trim logic and 582 ps for the
compare at D3. The grade's worst paths by class at SS are in run grade-1.

Trim-and-insert in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst case is the whole trim in one cycle, from a register through the
forwarding mux and every compare to the built list.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core_clk period
     - 1,111
   * - setup uncertainty
     - -30
   * - clock to output of the launching flop (SDFHx1, LVT, SS, 6 fF)
     - -90
   * - setup of the capturing flop
     - -30
   * - 5% OCV on the rest
     - -48
   * - left for trim logic and wires
     - 913

The logic is four 13-bit compares per hole in parallel, the keep, cut or split
choice, the final-fragment cut, a prefix count of the surviving entries over
HOLES + 1 positions and a compaction mux, which is about 20 gate levels. At
about 40 ps a level at SS that is 800 ps, leaving about 110 ps. That margin
is thin, so the hole-list engine registers the compares at the end of D4 and
builds the list at D5, which puts about half the levels in each cycle. At HOLES = 8
the placed design met this path with margin, and HOLES = 6 shortens it. SLVT flops
would save about 20 ps of clock to output but are not on the approved list.

SRAM clock to output
~~~~~~~~~~~~~~~~~~~~

The fakeram clock to output is 218 ps and its setup and hold 50 ps. The tightest
macro path is at D3: the signature row comes out of its macro, is compared, and
chooses the way, whose two bits address the three context macros.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core_clk period
     - 1,111
   * - setup uncertainty
     - -30
   * - signature macro clock to output
     - -218
   * - setup of the address pins of the context macros
     - -50
   * - wires, signature macro to centre and way bits to three macros
     - -120
   * - left for compare, correction and way choice
     - 693

The masked 64-bit compare of four ways, the correction by the op at D5 and the
priority pick need about 10 gate levels (400 ps), which leaves close to 300 ps.
Both ends are macros, so clocking the macros early does not change this path.
Paths from a macro into flops (D4 key compare, forwarding mux) start 218 ps into
the cycle and gain whatever early clock the macros get.

Egress and bank bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained workload a fragment is 40 to 64 bytes (52 on average), always
two ingress beats, and a datagram has 2 to 8 fragments (5 on average, 260
bytes). A datagram leaves as ``ceil(T/32)`` beats, 1.72 a fragment on average.
At one fragment per two cycles the egress must therefore carry 0.86 beats a
cycle, which leaves the egress idle 14% of the time.

Each cycle the banks see on average 1.87 word writes (3.75 a fragment), 0.5 edge
reads and 1.72 drain word reads, 4.1 accesses out of 8 bank ports. The drain
must sustain 0.86 rows a cycle while writes take the banks first. Reads in
strict row order, stepping through the bank pairs, give only about 0.56 rows a
cycle when fragments start in the middle of a word, because a row whose two
words are both being written waits for both beats. That is why drain reads are
queued per bank with a reorder buffer.

Sustained workload
------------------

The sign-off limits hold the block to its two rates through the testbench's
workload run, which prints ``FIGURE cycles_per_kilofragment`` and
``FIGURE cycles_per_kilobeat``. The limits are 2,000 and 1,000.

The workload offers descriptors and payload back to back with out_ready held
high. Fragments are 40 to 64 bytes (two beats each), with lengths of non-final
fragments a multiple of 8, and 2 to 8 make a datagram. The fragments of each
datagram come in random order, and up to 16 datagrams are open at once. The
measurement window leaves out the first and last 500 fragments. Over the
window the testbench reports, rounded up to a whole cycle::

    cycles_per_kilofragment = 1000 * (cycle of the last descriptor taken - cycle of the first) / (descriptors - 1)
    cycles_per_kilobeat     = 1000 * (cycle of the last beat taken - cycle of the first) / (beats - 1)

where the beats are the payload beats of the window's fragments. Every datagram
must be delivered, so the run fails on any drop record.

Both limits are exactly the design rates (one fragment per two cycles and two
beats a fragment), so the steady state allows no lost slot on either port. The
default TICK is far longer than the run, so no expiry takes a slot.

Besides the random workload, the cases workload_close16 and
workload_close16_small hold the block to the worst orders that we know within
these rules. In each round, 16 datagrams of eight (or six) 64-byte fragments
close back to back and leave about 224 (or 160) beats at the egress, and the
records of 60 short datagrams then wait behind them, which is the order that
META_DEPTH is sized for (see `Jobs, records and release`_).
workload_full64_seeds runs the workload with every fragment 64 bytes from six
more seeds. Four cases run 16 orders of about 3,200 fragments each, every
order from a core reset and measured over a window of its own.
workload_mix_orders takes the workload's mix from seeds 2721 to 2736.
workload_56_64 gives every datagram one 56-byte and seven 64-byte fragments, the
56-byte one at a random place in offset order, from seeds 2741 to 2756, which
puts the edge words of each datagram from the 56-byte fragment on into two odd
banks (see `Payload writes`_). workload_mix_starts (the mix) and
workload_56_first (the 56-byte fragment at offset 0) take orders whose streams
start with few plans queued when the take's wait ends early, and each order
draws its keys from its own seed. workload_even_first takes 4 orders of 6,400
fragments of one 56-byte fragment at offset 0 and four 64-byte fragments, 16
datagrams opened together, with the fragments at even places in offset order of
all 16 sent before those at odd places (see `Drain and egress`_). The
generator's description of the cases gives their seeds. Every workload case
gives exactly 2,000 and 1,000 and drops nothing.

1 GHz speed grade
-----------------

The chip's next revision runs its ingress pipes at 1 GHz. For it, release 1.8
lays out the repaired design a second time as layout 21, for core_clk at
1.000 ns at SS, 0.63 V, 100 C, beside layout 20 at 900 MHz. The RTL is the
frozen RTL with the ECO 1 patch, the throughput repair, the read-back of
address pairs, the second payload write stage, the per-entry clock gates, the
take's wait for a full plan queue and the drain's lanes of 8 rows, and the
model and testbench are those of layout 20, so every rule of this specification and every figure counted in
cycles hold unchanged. Layout 21 takes the flow settings of layout 11, and 30 registers of the buffer manager's
edge-slot planner (edge_read, edge_addr and edge_bank) take their clock two
buffers later. The grade drops into the place of the 900 MHz block. Its
outline, pins, pin order, macro places and power grid are those of layout 20,
which keeps those of layout 10. ring_clk, the shift mode, the clock
uncertainties, the 5% OCV, the SRAM derate and the port budgets stay the same.

What changes is whatever depends on the length of a core_clk cycle:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 900 MHz (layout 20)
     - 1 GHz (layout 21)
   * - core_clk in func at SS (constraints, sign-off, timing views)
     - 1.111 ns
     - 1.000 ns
   * - bound on the ring crossing buses and the reset pins
     - 1,111 ps
     - 1,000 ps
   * - descriptors, one every 2 cycles
     - 450 million a second
     - 500 million a second
   * - payload, one beat a cycle
     - 900 million beats a second
     - 1,000 million beats a second
   * - fragment accepted to hole list written back, 9 cycles
     - 10.0 ns
     - 9.0 ns
   * - tick at the TICK reset value of 1,048,576 cycles
     - 1.17 ms
     - 1.05 ms
   * - context lifetime at the reset values (TIMEOUT 8)
     - 8.2 to 9.3 ms
     - 7.3 to 8.4 ms
   * - longest tick, 16,777,215 cycles
     - 18.6 ms
     - 16.8 ms
   * - core_rst_n minimum, 32 cycles
     - 35.6 ns
     - 32.0 ns
   * - power on the sustained workload at TT
     - 100.75 mW (measured, run rev2-5)
     - at most 109 mW (aim)
   * - static IR drop under the bump feed, worse rail
     - 1.34% (measured, run rev2-5)
     - at most 1.25% (aim)

The rates are the same in cycles, so the grade carries about 11% more
fragments and beats a second. The sign-off limits of 2,000 cycles per
kilofragment and 1,000 per kilobeat do not change. Layout 21 meets 1.000 ns
with +18.0 ps at SS, drops 1.24% on its worse rail, keeps the latency of 9
cycles on the routed netlist and takes 108.16 mW, within the aim, and the
grade is signed off (run rev2-5).

TICK at 1 GHz
~~~~~~~~~~~~~

TICK counts core_clk cycles, so a setting gives a tick 10% shorter at 1 GHz. To
keep a tick's length in time, software writes 10/9 of the 900 MHz setting.
The 24-bit field reaches 16.8 ms, so a 900 MHz setting above 15,099,493 has no
equal at 1 GHz. A core reset returns TICK to 0x100000, which is a 1.05 ms tick
at 1 GHz, and until TICK is written again the timeout after a core reset is
about 10% shorter than at 900 MHz. Software must therefore write TICK after
every core reset.

Core reset minimum at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum of 32 core_clk cycles still covers the synchronizer, but at 1 GHz
it is 32 ns, exactly four 8 ns ring_clk cycles, so the reset alone no longer
outlasts four ring cycles. The ring side still sees every core reset, because
core_in_reset does not fall when the reset ends. fru_regs sets it during reset
and afterwards drives it with the inverse of run, and run rises only when the
context unit and the timer have both finished their 64-row clear. core_in_reset
is therefore high for at least 96 core_clk cycles, which is 96 ns or twelve
ring_clk cycles at 1 GHz. The minimum stays 32 core_clk cycles, and at 1 GHz it
rests on the synchronizer and on the clear that follows the reset.

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade aims at no more than 109 mW on the sustained workload at TT. The aim
was set from release 1.2's 98.5 mW, of which 36 mW is the stated power of the
13 SRAMs (3 mW for each 256-word macro and 1.5 mW for each 64-word one), which
does not change with the clock. The other 62.5 mW grows to 69.4 mW at the same
energy per cycle, which makes 105.4 mW, and we allow 3% on top for SLVT leakage
and the sizing that the shorter period needs (108.6 mW, rounded up to 109 mW).
The same rule applied to the 100.75 mW of layout 20 at 900 MHz (run rev2-5)
gives 111.2 mW, above the aim. Layout 21 takes 108.16 mW, of which 75.3 mW is
in the SRAMs and 6.9 mW in the clock tree (run rev2-5), within the aim by
0.84 mW.

The drop grows with the power, and the grid and straps are those of layout 10.
The grade therefore holds its static drop under the chip's assumed bump feed to
1.25% on each rail, which leaves the chip 1.75% of the 3%. Layout 21 drops
1.24% (run rev2-5). Layout 20 drops 1.34% and leaves the chip 1.66% (see
`Power grid`_). The Catmint-FRU integration notes give the shares, in section 1 GHz
speed grade.
