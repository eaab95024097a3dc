# After the clock tree: port budgets from the tree, timing repair in both modes, clock report
#
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again here (::clock_tree_built = 1) and the
# flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING = 1).

set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]

fru_read_mode func
if {[info exists ::env(FRU_LATE_CLOCK)] && $::env(FRU_LATE_CLOCK) ne ""} {
  source [file join $flow_dir late_clock.tcl]
  fru_late_clock $::env(FRU_LATE_CLOCK) $::env(FRU_LATE_CLOCK_CELLS)
}
fru_repair_scan_enable placement
fru_check_hold_coverage "func, placement"
repair_timing_helper {*}[fru_hold_repair_args]
fru_repair_shift_hold placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $flow_dir clock_report.tcl]
fru_clock_report $::env(REPORTS_DIR)/clock_tree_cts.rpt placement
write_def $::env(RESULTS_DIR)/4_cts.def
