signoff-3: make signoff from a clean checkout
==============================================

Two runs, each in a fresh clone of the repository with an empty HOME. The layout is route-1's
layout 6, pictured in doc/images/catmint_fru_routed.png.

First run, commit f070b6a
-------------------------

``.ci/run`` passed in 23 minutes (the two CI lanes: front end 877 s; synthesis 89 s,
placement 131 s, early sign-off 1,071 s and the placed equivalence proof 90 s). ``make signoff``
then rebuilt the layout from the committed files. The routed DEF, netlist and SPEF came out
byte for byte equal to route-1's layout 6, so the flow repeats exactly at its pinned thread
count. The merged GDS differs only in its file bytes (it carries the time it was written).

The sign-off command ended with SIGNOFF FAIL:

.. code-block:: text

   ERROR exceptions   0 of 1 items passed, 4730 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/catmint_fru/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 4730 s
   ERROR clocks       0 of 1 items passed, 4730 s
   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL catmint_fru (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The func SS timing audit, which feeds exceptions, constrained, clocks and sdc, ran out of its
60 minutes. In signoff-2 the same audit took 54 minutes with the machine to itself; here other
jobs shared the machine (a drc run with another seed, the hand-off views and a second
layout build). The record check failed only because those four figures were missing. Every
other check passed, and so did the project's own checks after it: scan-shift (17 chains),
scan-shift-fail, latency-routed, check-routed, clock-report, xcheck and handoff.

lock is not applicable in a clone outside the project's working area, which has no locked
copy to compare with. CI is in the same position.

Fix: ``patience = 2`` in signoff/catmint_fru.toml doubles every tool's time-out. The design
and its limits are unchanged.

Second run, commit d36ab29
--------------------------

The clone was made at 09e06aa, where ``make final`` rebuilt the layout, and brought forward to
d36ab29 before ``make signoff``. The commits between change documents and the sign-off
configuration only, so make found the layout up to date. The layout is again byte for byte
layout 6 (DEF, netlist and SPEF), and the bench is the one with four more mutants caught.
Nothing else ran on the machine. ``make signoff`` took 5,314 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3862 s
           note: the deck ran on 152 of the die's 756 windows; --seed draws others
           note: 106732 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3990 s
   PASS  exceptions   3 of 3 items passed, 4990 s
   PASS  clocks       16 of 16 items passed, 4992 s
   PASS  constrained  19 of 19 items passed, 4992 s
   PASS  sdc          21 of 21 items passed, 4993 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS catmint_fru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS    5044 s  signoff
   PASS      10 s  scan-shift
   PASS       8 s  scan-shift-fail
   PASS       3 s  latency-routed
   PASS      34 s  check-routed
   PASS      21 s  clock-report
   PASS       0 s  xcheck
   PASS     194 s  handoff
   8 passed, 0 failed, in 5314 s

The record check found every main figure within 2% of signoff-2's (they are equal). Mutants
were 28 of 30 over the whole design and 18 of 20 in control logic, with coverage at 99.4% of
lines and 99.3% of branches. Four mutants survive:

.. code-block:: text

   survivor 16 (all): rtl/catmint_fru.sv:88: context_init_done stuck at 1 in 'context_init_done && timer_init_done'
   survivor 17 (all): rtl/fru_buffer.sv:845: 'p0.mask[j] == 2'b01' stuck at 0
   survivor 90 (control): rtl/fru_context.sv:656: u_context.d5_slot_match stuck at 1
   survivor 102 (control): rtl/fru_ingress.sv:249: u_ingress.pay_valid stuck at 1 in '!pay_valid'

By our reading of the RTL, 16, 17 and 90 change no output under any input. 16: both clear-done
flags rise on the same cycle after every core reset. 17: a slot that is already done is never
offered for a read, and giving a slot out resets it. 90: an expiry reaches D5 only for a
context that was open when it was issued, and a release clears its wheel bits before the
context can open again. The command did not prove any of them. 102 holds one payload beat
instead of two while the buffer manager is not ready, which moves in_pay_ready and one beat by
a cycle and leaves every measured rate unchanged. No rule of the specification covers that
cycle, so a test from the specification cannot catch it, and none was written from the RTL.

The hand-off views of this run name the database by its checksum (sha256 34466dc8...), the
same as layout 6's.

Not checked: the windows that the deck's draw left out (604 of 756), and lock, which is not
applicable in a clone.
