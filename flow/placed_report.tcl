# After timing repair of the placed design: the placed timing report, the DEF and the netlist

set report_dir $::env(REPORTS_DIR)

# Timing at the slow corner with 5% on-chip variation on cells and wires, as the constraints set it
estimate_parasitics -placement
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

check_setup -verbose -unconstrained_endpoints > $report_dir/placed_unconstrained.rpt
set unconstrained [llength [regexp -all -inline -line {^\s+\S} [read [set handle [open $report_dir/placed_unconstrained.rpt]]]]]
close $handle

set timing [open $report_dir/placed_timing.rpt w]
puts $timing "Placed timing, func mode, slow corner, derate 0.95 early and 1.05 late"
puts $timing "wns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $timing "tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $timing "hold_wns [sta::format_time [sta::worst_slack_cmd min] 4]"
puts $timing "unconstrained_endpoints $unconstrained"
close $timing
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report_dir/placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  >> $report_dir/placed_timing.rpt

if { $unconstrained > 0 } {
  error "placed: $unconstrained unconstrained endpoints, listed in $report_dir/placed_unconstrained.rpt"
}

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
