# ECO 1 cone list on the start layout, before anything is placed: update_netlist, then the trace

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc

set block [ord::get_db_block]
set eco_start_pins [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  dict set eco_start_pins [$inst getName] $pins
}

update_netlist $::env(FRU_ECO_TARGET)
source [file join $::env(FRU_FLOW_DIR) eco1_cones.tcl]
