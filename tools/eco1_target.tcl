# ECO 1 target netlist: the patched synthesis with the start layout's scan, for update_netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc

source [file join $::env(FRU_FLOW_DIR) eco1_scan_target.tcl]
write_verilog $::env(FRU_ECO_TARGET)
