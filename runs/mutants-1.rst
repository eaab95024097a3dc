mutants-1: the four surviving mutants
=====================================

signoff-3 left four mutants alive: 16, 17 and 90, which by our reading of the RTL change no
output, and 102, which moves one payload beat and in_pay_ready by a cycle. The RTL stays
frozen and the draw of mutants is the sign-off command's, so each survivor was either proved
harmless or met by a better test. The patches and the proof setup are in tests/mutants/.

Proofs of 16, 17 and 90
-----------------------

``make mutant-proofs`` (commit 7fefa30) synthesizes each mutated copy of the RTL, proves the
netlist equal to the mutant's own RTL, and then proves it against the frozen RTL sequentially
from a reset held for 4 core_clk cycles, with registers free. Both clocks are one in the proof
top (the ring runs on core_clk), because the checker counts reset cycles only under one clock.
Units that a mutant does not touch are kept as black boxes, whose inputs are compared and whose
outputs are free, and the SRAMs are always boxes. Each job had 900 s on 4 threads.

===========  ===============================  =====================================================
Survivor     netlist against its own RTL      netlist against the frozen RTL, from reset
===========  ===============================  =====================================================
16           equivalent, 5 s                  undecided at 692 s: no relation between the registers
17           equivalent, 13 s                 undecided at 702 s: no relation between the registers
90           equivalent, 31 s                 undecided at 890 s: end of the time budget
102 (bad)    equivalent, 2 s                  not equivalent in 5 s, in_pay_ready differs
===========  ===============================  =====================================================

The checker gives no unrolling depth, so the bound reached is the time budget. None of the three
gave a counterexample, so there was no new bench test to write from them. Mutant 102 is the bad
input of the machinery (``make mutant-proofs-fail``), and the proof failed on it as it must.

Survivor 16 was then settled by the open tools. ``make mutant-lemma`` proves with sby (abc pdr),
in 3 s, that after the first reset the init_done outputs of the context unit and the timer wheel
are equal in every cycle. The mutant replaces ``context_init_done && timer_init_done`` with
``timer_init_done``, which under that invariant is the same signal, so 16 changes no output. On a
copy in which the timer's clear ends one row early, the lemma fails. This is a proof by an
invariant, not a direct proof of the mutant against the frozen RTL.

Survivors 17 and 90 stay undecided. 17 needs the invariant that a slot already done is never
offered for a read, and 90 that an expiry reaches D5 only for a context open when it was issued.
The second rests on SRAM contents, which a proof with boxed SRAMs cannot see.

Survivor 102
------------

Mutant 102 holds one payload beat ahead of the buffer manager instead of two. That is visible at
the port, so the rule was written into the interface document (section Ingress, Payload flow
control): the port holds at most two beats that the buffer manager has not taken, in_pay_ready
falls only in the cycle after a beat is taken, and on an idle block the first two beats of a
fragment whose descriptor was taken in cycle n are taken in cycles n+2 and n+3. The rule was
found by simulating the frozen RTL at its ports, with 600 random fragments and no breach.

The bench checks the first rule in every run, and the idle-block case in test=backpressure with
12 fragments of 1 to 6 beats. Each check was seen to fire on a broken copy of the RTL, and on the
mutant the bench reports ``second beat taken 16 cycles after its descriptor, not 3``.

The front-end sign-off on the new bench (``--only lock,design,bench,mutants,coverage``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 511 s
           pass all 93.333 % (at least 85), 28 of 30 caught
           pass control 95 % (at least 70), 19 of 20 caught
   PASS  coverage     3 of 3 items passed, 154 s
           pass lines 99.389 %, 1301 of 1309 covered
           pass branches 99.292 %, 561 of 565 covered

=====================  ==================  ==================
figure                 signoff-3           mutants-1
=====================  ==================  ==================
mutants, all           28 of 30            28 of 30
mutants, control       18 of 20            19 of 20
survivors              16, 17, 90, 102     16, 17, 90
=====================  ==================  ==================

Not tested from the ports: the parts of the rule that depend on when the buffer manager stalls
in a steady stream (one more beat, and ready again one cycle after the stall ends), since the
ports do not show the stall. They are stated in the document only.
