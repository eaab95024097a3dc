# Inputs that the ECO may change (flow/eco1_cones.tcl, Tcl string match patterns): the hole-list
# engine's D6 outcome flops and the new abandon flop, the context unit's reason and event logic,
# the reason fields stored downstream, the new register and counter, and the ring read path.
u_context.u_holes.conflict$_DFF_P_/D
u_context.u_holes.overflow$_DFF_P_/D
u_context.u_holes.abandon$_DFF_P_*
u_context.event_*
u_context.*reason*
u_buffer.*reason*
u_drain.*reason*
u_regs.overlap\[*
u_regs.counter\[14\]*
u_regs.cross_rdata\[*
