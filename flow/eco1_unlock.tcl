# ECO 1: the start cells that the netlist update locked are placed cells again, before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set count 0
set handle [open $::env(FRU_LOCKED)]
while { [gets $handle name] >= 0 } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco unlock: locked cell $name is gone"
  }
  if { [$inst getPlacementStatus] ne "LOCKED" } {
    error "eco unlock: $name is [$inst getPlacementStatus], not locked"
  }
  $inst setPlacementStatus PLACED
  incr count
}
close $handle
puts "eco unlock: $count start cells placed again"
write_db $::env(RESULTS_DIR)/5_2_route.odb
