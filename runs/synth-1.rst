synth-1: first synthesis of the full RTL
========================================

The first synthesis of every unit at full size, HOLES = 8, from commit 452c7e0, with the slow
corner LVT, RVT and SLVT libraries (no SLVT sequential cells), the approved list, registers and
clock gates kept, and the func constraints (1,111 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (macros included)
     - 85,732
   * - logic cells (no macros, buffers or ties)
     - 85,488
   * - flops
     - 24,403
   * - standard-cell area
     - 12,236 um2 (33,158 um2 with the 13 macros)
   * - disallowed instances
     - 0
   * - SLVT share
     - 3.5%
   * - worst setup slack on the synthesis layout estimate
     - +1 ps (u_buffer.p0 to a bank's wd_in)

The plan estimated about 56,000 cells. The count is 53% over it, and it breaks down roughly as
follows, from the units synthesized alone:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
     - what makes it up
   * - fru_buffer
     - 41,400
     - 20,000
     - page table in flops with its free list, chains, two lookup ports and owner match (19,000);
       job queue of eight 330-bit jobs; payload aligner, edge slots and write stage
   * - fru_drain
     - 19,500
     - 6,500
     - metadata FIFO (8 x 351 bits), 16 reorder rows of 256 bits for the per-bank read
       scheduling, the record register and the egress skid buffer: 9,900 flops
   * - fru_context with fru_holes and fru_hash
     - 14,000
     - 20,000
     - trim-and-insert 4,700; pipeline registers carrying the 300-bit key
   * - fru_timer
     - 4,100
     - 2,500
     - insertion and expiring rows, two-level pick
   * - fru_ingress
     - 3,200
     - 3,000
     - two-entry descriptor queue, D0, payload skid buffer
   * - fru_regs and fru_ring
     - 3,300
     - 4,000
     - fourteen 32-bit counters, configuration, crossing

The drain's reorder rows and the buffer's write-side staging answer the second plan review's
first case (drain reads losing bank conflicts); they were not in the plan's estimate. HOLES
moves the count by only about 2,500 cells between 8 and 6, so no setting of it comes near
50,000. The count is recorded here as it stands; nothing was cut or padded to move it.

Not checked in this run: timing with wires (see place-1), gate-level simulation.
