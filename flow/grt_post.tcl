# After global routing and its repairs: shift-mode hold, then the clock report
set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]

global_route -start_incremental
fru_check_hold_coverage "func, global_routing"
fru_repair_scan_enable global_routing
fru_repair_shift_hold global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing

source [file join $flow_dir clock_report.tcl]
fru_clock_report $::env(REPORTS_DIR)/clock_tree_grt.rpt global_routing
write_def $::env(RESULTS_DIR)/5_1_grt.def
