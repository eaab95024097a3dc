# ECO on the routed design: setup and hold in both modes from extracted parasitics
#
# repair_routed_timing extracts, repairs, reroutes the touched nets and extracts again, and takes
# back a round that made things worse. The design comes from the detailed router before fill, and
# the flow's fill and final stages follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

set flow_dir $::env(FRU_FLOW_DIR)
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]
set extract_args [list -ext_model_file $::env(RCX_RULES)]

proc eco_summary { label } {
  puts "eco $label: setup [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    tns [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

# scan_en is constant in both modes, so its tree is repaired for slew and load with the case
# analysis taken off, before the timing repairs.
fru_read_mode func
unset_case_analysis [get_ports scan_en]
repair_routed_timing -extract_args $extract_args -skip_hold

fru_read_mode func
extract_parasitics {*}$extract_args -for_timing
fru_check_hold_coverage "func, extraction"
eco_summary "func before"
repair_routed_timing -extract_args $extract_args -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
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
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
