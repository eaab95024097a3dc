# catmint_fru scan shift mode, 1 GHz speed grade. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# core_clk, west edge
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk, south edge
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Register ring crossing, ring_clk to core_clk
# cross_req enters a two-flop synchroniser in core_clk. cross_write, cross_addr and
# cross_wdata are loaded on the edge that raises the request and held until it is
# acknowledged, and the core side reads them two edges after the request reaches the first
# stage. A bound of one core_clk period on every path leaves them a period to settle. The
# clocks have no phase relation, so hold is not checked.
set ring_launch [get_pins {*.cross_req*/CLK *.cross_write*/CLK *.cross_addr*/CLK *.cross_wdata*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
set_false_path -hold -from $ring_launch -to [get_clocks core_clk]

# Register ring crossing, core_clk to ring_clk
# cross_ack and core_in_reset enter two-flop synchronisers in ring_clk. cross_rdata is loaded
# on the edge that raises the acknowledge and held until the next request, so the same bound
# applies.
set core_launch [get_pins {*.cross_ack*/CLK *.cross_rdata*/CLK *.core_in_reset*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]

# The flow sets ::clock_tree_built to 1 and reads this file again after clock tree synthesis,
# so that the clocks propagate and the port budgets below take their reference pins.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# This mode only shifts, so scan_en is held high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Neighbours
# Every output sees one BUFx4 input of the abutting block plus about 20 um of wire.
set_load 4 [all_outputs]

# The hand-off timing views are written with ::timing_views set to 1, because the model would
# otherwise fold the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan ports, chains 0 to 15 on core_clk and chain 16 on ring_clk
# The tester side takes 4000 ps of the 10000 ps shift cycle at each scan port, the budget of the
# ring ports beside them on the south edge. The interface document gives the same figure.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# Ingress, west edge, with its functional budget
set ingress_inputs [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
set_input_delay {*}$core_outside -max 450 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 450 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress, east edge, with its functional budget
set egress_inputs [get_ports -filter "direction == input" out_*]
set egress_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core_outside -max 500 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Register ring, south edge, with its functional budget
set_input_delay {*}$ring_outside -max 3600 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# While scan_en is high every flop loads from its scan input and the neighbours hold their
# ports still, so no data crosses the functional ports in this mode. Their budgets above are
# timed in the functional mode only.
set_false_path -from [concat $ingress_inputs $egress_inputs [get_ports ring_in_*]]
set_false_path -to [concat $ingress_outputs $egress_outputs [get_ports ring_out_*]]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# core_rst_n and ring_rst_n are asynchronous and reach only the first stage of their reset
# synchroniser. The zero input delay above gives the bound a start, and one core_clk period
# keeps the reset wire short. A hold check against an asynchronous edge means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
