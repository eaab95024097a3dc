# Cones that the ECO may change (flow/eco1_cones.tcl): the hole-list engine's D6 outcome flops and
# the new abandon flop, the context unit's reason and event logic, the reason fields stored
# downstream, the new register and counter, and the ring read path.
*
