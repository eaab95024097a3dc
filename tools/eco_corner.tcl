# ECO on the routed design at one corner: hold in both modes, setup in func
#
# Sign-off times each corner in a session of its own, so each corner is repaired alone as well,
# TT included. In layout 7, 198 input-port paths that the two-corner repair passed missed hold by
# up to 13 ps at sign-off. The two-corner session had lost the port paths' checks to the shift
# mode's false paths, which flow/modes.tcl now takes off.

set corner $::env(ECO_CORNER)
switch -- $corner {
  SS { set libs $::env(SLOW_LIB_FILES) }
  TT { set libs $::env(TYPICAL_LIB_FILES) }
  FF { set libs $::env(FAST_LIB_FILES) }
  default { error "eco: ECO_CORNER must be SS, TT or FF, not '$corner'" }
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set flow_dir $::env(FRU_FLOW_DIR)
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]
set extract_args [list -ext_model_file $::env(RCX_RULES)]

proc eco_summary { label } {
  puts "eco $::corner $label: setup [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

fru_read_mode func
extract_parasitics {*}$extract_args -for_timing
fru_check_hold_coverage "func, extraction"
eco_summary "func before"
repair_routed_timing -extract_args $extract_args -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args {-hold_missed_only}
eco_summary "func after"

fru_read_mode shift
extract_parasitics {*}$extract_args -for_timing
fru_check_hold_coverage "shift, extraction"
eco_summary "shift before"
repair_routed_timing -extract_args $extract_args -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args {-hold_missed_only}
eco_summary "shift after"

fru_read_mode func
extract_parasitics {*}$extract_args -for_timing
eco_summary "func final"

check_placement
write_db $::env(RESULTS_DIR)/5_2_route.odb
