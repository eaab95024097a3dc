paths-1: worst paths and hold buffers of layout 7
=================================================

Layout 7 is the signed-off layout (run signoff-4, the flow of commit 6322a55, database sha256
df366c24...). We read it, without changing it, to see which paths hold its four slack figures and
why it carries 26,983 hold buffers. Our worst slacks equal signoff-4's in all four lists.

What was run
------------

.. code-block:: text

   make -j 4 worst-paths hold-buffers

It starts with the sign-off timing check of build/flow/final, for its parasitics and figures:

.. code-block:: text

   signoff run signoff/catmint_fru.toml --only slack -v -j 4 -D layout=build/flow/final --out build/signoff/paths
   PASS  slack        36 of 36 items passed, 542 s
           pass setup/func/SS: 0.028057 ns (at least 0), u_context.u_holes.back[0]$_DFF_P_/QN to u_context.u_holes.covered[13]$_DFF_P_/D
           pass setup/shift/SS: 0.28426 ns (at least 0), u_ring.cross_addr[5]$_DFFE_PP_/QN to u_regs.counter[10][6]$_SDFF_PP0_/D
           pass hold/func/FF: 0.009747 ns (at least 0), ring_in_data[36] to u_ring.cross_addr[4]$_DFFE_PP_/D
           pass hold/shift/FF: 0.010657 ns (at least 0), u_drain.output_beat[162]$_DFF_P_/QN to u_drain.output_beat[158]$_DFF_P_/SI

Then scripts/worst_paths.tcl runs in openroad for each mode and corner, on that run's SPEF and
the mode's SDC. scripts/worst_paths.py takes the ten worst endpoints of each list, holds our worst
slacks to the sign-off run's within 2 ps and refuses any DEF but the one that run extracted
(24d6d32a... here). scripts/hold_buffers.py counts the hold buffers in the DEF and reads the FF
sessions' reports on a sample of them. The run ended with rc=0 and equal worst slacks.

We then changed scripts/hold_buffers.py and ran the same command again, which reran only the two
Python scripts (15 s). Hold buffer names repeat from one layout to the next, so a stale sample
would still resolve in the sessions. The script now fails when the sample is not the one that the
DEF gives, as it did on a copy with one buffer name changed. It also counts, for each class, what
the buffers were put in for.

Worst paths
-----------

Names drop the synthesis suffix (``$_DFF_P_`` and the like). Cells are counted between the two
registers, and skew is the capture clock less the launch clock after pessimism removal. None of
the 40 paths starts or ends at an SRAM pin.

Setup, func, SS:

.. csv-table::
   :header: "rank", "start", "end", "slack (ps)", "limit"

   1, ``u_context.u_holes.back[0]/QN``, ``u_context.u_holes.covered[13]/D``, +28.1, "logic depth, 22 cells, skew -15.1"
   2, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_read[0]/D``, +47.1, "skew -33.3, 36 cells"
   3, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_addr[15]/D``, +48.4, "skew -33.8, 32 cells"
   4, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_read[7]/D``, +49.1, "skew -33.1, 36 cells"
   5, ``in_desc_valid`` (port), ``u_ingress.g_entry[0].u_gate.u_icg/ENA``, +49.7, "port budget, early gate clock"
   6, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_read[6]/D``, +49.8, "skew -33.1, 35 cells"
   7, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_addr[14]/D``, +51.1, "skew -34.2, 32 cells"
   8, ``in_pay_valid`` (port), ``u_ingress.desc_ready_q/D``, +51.4, "port budget, 12 cells"
   9, ``u_buffer.shape[62]/QN``, ``u_buffer.edge_read[4]/D``, +52.2, "skew -33.2, 36 cells"
   10, ``u_buffer.emit_ptr[2]/QN``, ``u_buffer.shape[63]/D``, +52.2, "logic depth, 32 cells, skew -18.2"

Setup, shift, SS (all ten under the 1,111 ps ``set_max_delay`` of the ring crossing):

.. csv-table::
   :header: "rank", "start", "end", "slack (ps)", "limit"

   1, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][6]/D``, +284.3, "crossing bound, 12 cells"
   2, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][8]/D``, +285.7, "crossing bound, 12 cells"
   3, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][4]/D``, +286.6, "crossing bound, 12 cells"
   4, ``u_ring.cross_addr[5]/QN``, ``u_regs.cross_rdata[4]/D``, +309.0, "crossing bound, 13 cells"
   5, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][9]/D``, +310.2, "crossing bound, 13 cells"
   6, ``u_ring.cross_addr[5]/QN``, ``u_regs.cross_rdata[1]/D``, +318.7, "crossing bound, 13 cells"
   7, ``u_ring.cross_addr[5]/QN``, ``u_regs.cross_rdata[9]/D``, +320.7, "crossing bound, 13 cells"
   8, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][1]/D``, +321.0, "crossing bound, 12 cells"
   9, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][14]/D``, +324.7, "crossing bound, 12 cells"
   10, ``u_ring.cross_addr[5]/QN``, ``u_regs.counter[10][10]/D``, +326.4, "crossing bound, 12 cells"

Hold, func, FF:

.. csv-table::
   :header: "rank", "start", "end", "slack (ps)", "limit"

   1, ``ring_in_data[36]`` (port), ``u_ring.cross_addr[4]/D``, +9.7, "port budget"
   2, ``ring_in_data[42]`` (port), ``u_ring.ring_out_data[42]/D``, +9.9, "port budget"
   3, ``ring_in_data[39]`` (port), ``u_ring.cross_addr[7]/D``, +9.9, "port budget"
   4, ``u_drain.output_beat[162]/QN``, ``u_drain.output_beat[158]/SI``, +10.7, "skew 11.3, SI hold 8.1"
   5, ``ring_in_data[37]`` (port), ``u_ring.cross_addr[5]/D``, +10.7, "port budget"
   6, ``u_regs.counter[9][1]/QN``, ``u_context.event_hole_overflow/SI``, +11.0, "SI hold 9.5, skew 0.4"
   7, ``ring_in_data[38]`` (port), ``u_ring.cross_addr[6]/D``, +11.7, "port budget"
   8, ``scan_in[16]`` (port), ``u_ring.ring_out_data[1]/SI``, +11.7, "port budget, one hold buffer"
   9, ``u_context.event_oversize/QN``, ``u_regs.counter[9][1]/SI``, +11.7, "skew 4.9, SI hold 4.7"
   10, ``ring_in_data[30]`` (port), ``u_ring.cross_wdata[30]/D``, +11.8, "port budget"

Hold, shift, FF:

.. csv-table::
   :header: "rank", "start", "end", "slack (ps)", "limit"

   1, ``u_drain.output_beat[162]/QN``, ``u_drain.output_beat[158]/SI``, +10.7, "skew 11.3, SI hold 8.1"
   2, ``u_regs.counter[9][1]/QN``, ``u_context.event_hole_overflow/SI``, +11.0, "SI hold 9.5, skew 0.4"
   3, ``scan_in[16]`` (port), ``u_ring.ring_out_data[1]/SI``, +11.7, "port budget, one hold buffer"
   4, ``u_context.event_oversize/QN``, ``u_regs.counter[9][1]/SI``, +11.7, "skew 4.9, SI hold 4.7"
   5, ``u_buffer.u_pages.release_match[26]/QN``, ``u_buffer.u_pages.g_entry[49].entry_index[5]/SI``, +11.9, "SI hold 7.8, skew 6.0"
   6, ``u_buffer.g_queue[3].entry[258]/QN``, ``u_buffer.g_queue[4].entry[258]/SI``, +11.9, "skew 12.0, SI hold 6.8"
   7, ``u_context.d5_record[35]/QN``, ``u_context.d5_op[76]/SI``, +12.3, "skew 11.0, SI hold 8.6"
   8, ``u_buffer.u_pages.release_match[43]/QN``, ``u_buffer.u_pages.g_entry[49].entry_owner[4]/SI``, +12.4, "SI hold 7.8, skew 5.6"
   9, ``u_buffer.u_pages.release_match[109]/QN``, ``u_buffer.wk2_ctx[5]/SI``, +12.5, "SI hold 8.5, skew 0.9"
   10, ``u_buffer.g_plan[5].entry[18]/QN``, ``u_buffer.g_plan[2].entry[18]/SI``, +12.7, "skew 9.5, SI hold 8.3"

Groups and what would move them
-------------------------------

**Units covered, in the hole-list engine** (setup func 1). ``covered`` is the sum over the holes
of the units that a fragment fills, taken at D5 for the byte count at D6. Synthesis built it as a
ripple of full adders (22 cells, 1,004 ps in cells and 4 ps in wire). The two ends sit behind
``u_d5_gate`` and ``u_d6_gate``, which costs 15.1 ps of skew. On layout 6 the same cone had +53.6
ps, with a data path 29 ps shorter. Unlike the hole list, ``covered`` is not fed back into D5, so
the sum can be split over D5 and D6 if the record update at D6 has room. A faster adder, or a
later clock on ``u_d6_gate``, would also move it.

**Edge-slot planner in the buffer manager** (setup func 2 to 4, 6, 7, 9, 10). ``shape`` sits
between the two halves of the planner, behind ``u_buffer.u_shape_gate``. The paths out of it to
``edge_read`` and ``edge_addr`` lose 33 ps to skew, and the path into it from ``emit_ptr`` loses
18 ps. A later clock on ``edge_read`` and ``edge_addr`` would give up to about 33 ps, if their own
paths to the bank macros can spare it. Otherwise a register between slot placement and the edge
grant would cost a cycle of edge-read latency.

**Ingress ports** (setup func 5 and 8). The 450 ps budget counts from the mean clock arrival, so
the data reach the block at 740.5 ps, while the queue entry's clock gate takes its clock at 112.6
ps, high in the tree. Its enable is ``in_desc_valid && desc_ready_q`` for the entry at the write
pointer, which is free whenever ``desc_ready_q`` is high, so ``in_desc_valid`` could be left out.
``in_pay_valid`` reaches ``desc_ready_q`` through the count of descriptors ahead of their payload.
A ready that ignores a payload pop in the same cycle would take the port off the path, at the cost
of holding off a descriptor one cycle longer at times.

**Ring crossing** (all setup shift). The 1,111 ps bound from ``u_ring.cross_addr`` applies in
both modes and ignores clock latency, so its +284.3 ps is the same in func. With a 10 ns period
nothing else in shift comes near it. Nothing needs to change.

**Ring input ports** (hold func 1 to 3, 5, 7, 10). The ring inputs have a minimum input delay of
0 ps at the mean ring_clk arrival, and inside the block a port buffer and one or two gates (28 ps).
They end at 9.7 to 11.8 ps, around the 10 ps margin of the flow's hold repairs. The ECO on the
routed database repairs only to 5 ps. A minimum input delay from the ring neighbour, or a 10 ps
ECO margin, would move them.

**Scan links just above the margin** (hold func 4, 6, 9 and shift 1, 2, 4 to 10). Each is a
flop's output wired straight to its neighbour's scan input, with 0.4 to 12 ps of skew and 4.7 to
9.5 ps of SI hold time. At +10.7 to +12.7 ps they were above the margin and left alone.
``scan_in[16]`` (func 8, shift 3) is the same case at a port. Only the margin or the skew between
chain neighbours would move them.

Hold buffers
------------

The flow's hold repair names every buffer it inserts ``hold<N>``. The name decides, because setup
repair and the port buffers use the same HB cells. A buffer is followed through further hold
buffers to the pins it reaches and counted once, in the first of scan input, D pin, SRAM pin and
other that it feeds (404 feed more than one). The cells are 23,436 HB1, 2,436 HB2, 922 HB3 and
189 HB4.

The FF sessions reported the hold path through the first buffer of 200 chains of each class
(seed 1), and the buffers' delay was taken out of it. Figures are medians in ps, func mode. A
chain is short when its slack without the buffers is below the 10 ps margin (``HOLD_SLACK_MARGIN``
in flow/config.mk). A short chain that still meets hold is there for the margin alone. For a chain
that misses hold we asked whether it would meet hold with no skew, or with a D pin's hold time
(7.6 ps, the D class median).

.. csv-table::
   :header: "", "scan links (SI)", "D inputs", "SRAM inputs", "other (logic)"

   "buffers (chains)", "22,180 (13,504)", "3,821 (2,566)", 355 (349), 627 (548)
   "hold slack", 27.6, 32.5, 44.9, 30.8
   "hold buffers' delay", 17.9, 24.8, 46.2, 34.0
   "slack without the buffers", +4.4, +11.1, +0.3, -6.0
   "skew after pessimism removal", 16.1, 24.7, 17.1, 23.2
   "register hold time", 9.9, 7.6, 50.0, 7.6
   "launch to endpoint without the buffers", 37.9, 47.8, 76.6, 29.7
   "wire on that path", 0.1, 0.5, 2.2, 3.6
   "short of the margin, of 200", 161, 95, 173, 136
   "of which meet hold (margin alone)", 110, 25, 74, 10
   "of which miss hold", 51, 70, 99, 126
   "missing, met with no skew", 51, 70, 95, 126
   "missing, met with a 7.6 ps hold time", 13, 0, 99, 1
   "starting at an input port", 0, 72, 0, 128
   "what sets the need", "margin, then skew", "skew", "SRAM hold time", "skew at ports"

**Scan links.** The 10 ps margin sets the need of most links, since 110 of 200 chains meet hold
without their buffers. The other 51 miss hold because of skew, and all would meet it with none.
The scan input's own hold time is only 2.3 ps above a D pin's (13 of the 51 would meet hold with
a D pin's), and wire plays no part. The smallest buffer adds 13 to 15 ps, so the buffers' delay is
3.4 times the shortfall (median) and the links end at about +28 ps. The skew comes from neighbours
behind different clock gates (``u_drain.g_meta[3]`` and ``g_meta[2]``, for example).

**D inputs.** Skew sets the need. All 70 chains that miss hold would meet it with no skew. 72 of
the 200 start at an input port, where the 0 ps minimum input delay counts from the mean arrival.

**SRAM inputs.** The macros' 50 ps hold time sets the need, and skew adds to it. In the sampled
chains the macro clock arrives 17 ps after the launch clock, although the Catmint-FRU
specification (Clocking) has the macros clocked slightly ahead of the flops that drive them.
With no skew, 95 of the 99 chains that miss hold would meet it. An earlier macro clock could
therefore save most of these 355 buffers, 1.3% of the total.

**Other.** These chains feed logic ahead of a register, and 128 of 200 start at an input port.
Skew against the mean-arrival reference sets the need, for all 126 chains that miss hold.

In shift mode the scan links give the same figures. Of the D and other chains only 145 and 72
have a hold check there, and 24 and 8 are short, so func sets their need.

The Liberty copy
----------------

The kit's clock gates pass the falling clock edge from CLK to GCLK under a ``when`` condition on
ENA and SE. With the kit's own Liberty, the gated flops had no clock in our shift session, and on
layout 6 21,035 of the 26,085 scan inputs had no hold check at FF, although the worst figure still
agreed with sign-off. Our sessions therefore read a copy without that condition, as the sign-off
timing does, and worst_paths.py fails if any scan input is untimed. On layout 7 every scan input
has a hold check in both modes. 290 (func) and 1,271 (shift) D pins have none, nor do the 26,085
SE pins and the 100 SRAM ``wd_in`` pins that are tied low.

Layout 6
--------

The same targets on layout 6 (route-1, signed off by signoff-2 and signoff-3) gave:

.. csv-table::
   :header: "figure", "layout 6", "layout 7"

   "worst setup, func SS / shift SS (ps)", "+45.7 / +250.7", "+28.1 / +284.3"
   "worst hold, func FF / shift FF (ps)", "+10.0 / +11.0", "+9.7 / +10.7"
   "hold buffers, SI / D / SRAM / other", "21,491 / 3,398 / 289 / 1,100", "22,180 / 3,821 / 355 / 627"
   "hold buffers, total", "26,278", "26,983"

The worst setup path moved from the edge-slot planner (+45.7 ps on layout 6, +47.1 now) to the
units-covered sum. Each class has the same diagnosis as on layout 6. We did not look into why the
other class fell and the SRAM class rose.

Not checked
-----------

- TT was not read. Setup was read only at SS and hold only at FF.
- The slack without buffers is the reported slack less the buffers' delay. The design was not
  timed again without them.
- Which flow stage inserted each buffer was not traced, nor why 105 of the sampled D chains meet
  the margin without their buffers.
- None of the proposed changes was tried or checked against the other paths of the flops and
  macros involved. Where the macro clocks arrive for inputs without buffers was not checked.
- 179 drivers have no parasitics in our sessions, which read the sign-off run's SPEF. We did not
  list them. The netlist that the sessions read has no recorded checksum.
- The sign-off run here was ``--only slack``, not signoff-4's whole release run.
- Paths into the SRAMs rest on the fakeram macros' typical-only views, so they are estimates.
