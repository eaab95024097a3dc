# ECO 1 on the routed start layout: the patched netlist, new scan flops, placement and routing
#
# update_layout changes only what the patched netlist's registers, blocks and ports need, keeps
# every cell that still carries the same signal, places and repairs the new cells and routes them
# globally. After the new flops are stitched, follow_edits routes the changed nets in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc

set flow_dir $::env(FRU_FLOW_DIR)
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]
fru_read_mode func

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Start cells stay where they are: the fillers go, since the flow's fill stage puts them back, and
# every other cell is locked while new cells are placed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { ![string match FILLER* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

set extract_args [list -ext_model_file $::env(RCX_RULES)]
update_layout -extract_args $extract_args -setup_margin $::env(ECO_SETUP_MARGIN) $::env(FRU_ECO_TARGET)
source [file join $flow_dir eco1_new_flops.tcl]
set result [follow_edits -detailed -extract_args $extract_args]
puts "eco update: follow_edits $result"

# The start cells stay locked through the timing ECO, so that its sizing moves none of them, and
# flow/eco1_unlock.tcl frees them before fill.
set handle [open $::env(FRU_LOCKED_OUT) w]
foreach name $locked {
  if { [$block findInst $name] ne "NULL" } {
    puts $handle $name
  }
}
close $handle

# cells that went, came or moved
set gone 0
set moved {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr gone
  } elseif { [lrange $entry 1 2] ne [$inst getLocation] } {
    lappend moved $name
  }
}
set came 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    incr came
  }
}
puts "eco update: $gone start cells removed (fillers included), $came cells added, [llength $moved] start cells moved"
if { [llength $moved] > 0 } {
  puts "eco update: moved [lrange $moved 0 19]"
}

check_placement
puts "eco update: [check_wiring] wiring faults"
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
