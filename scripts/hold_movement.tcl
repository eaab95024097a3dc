# Hold slack of every endpoint and of the listed hold-buffer chains, one mode a session

# Inputs
set mode $::env(FRU_MODE)
set corners $::env(FRU_CORNERS)
set parasitics $::env(FRU_PARASITICS)
set prefix $::env(FRU_OUT)
file mkdir [file dirname $prefix]

# Libraries
# FRU_CORNERS names the session's corners and FRU_LIBS_<corner> lists the Liberty of each. The
# flow's repair stages load slow and fast together, while sign-off loads one corner a session.
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FRU_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Design
if {[info exists ::env(FRU_ODB)]} {
  read_db $::env(FRU_ODB)
} else {
  foreach lef $::env(FRU_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FRU_NETLIST)
  link_design catmint_fru
}

# Parasitics and constraints
# Estimates are made before the constraints are read, as in the repair stages, because the SDC
# takes its port reference pins from the propagated clock arrivals. A SPEF is read on both sides
# of the SDC, as in the sign-off timing, since the timer keeps the net models that it built for
# those arrivals.
set ::clock_tree_built 1
if {$parasitics in {placement global_routing}} {
  source $::env(FRU_RC)
  estimate_parasitics -$parasitics
  read_sdc $::env(FRU_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
  read_sdc $::env(FRU_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $parasitics
}

# Endpoint slacks
# One line per endpoint and path group, in ps. Endpoints without a hold check are left out.
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1 \
    -format end -digits 4 > $prefix.$corner.end
}

# Chain slacks
# Chains that feed logic rather than a register pin have no endpoint of their own, so we take the
# worst hold path through the first buffer's input.
foreach corner $corners {
  set through_file $prefix.$corner.through
  close [open $through_file w]
  set heads [open $::env(FRU_HEADS)]
  while {[gets $heads pin_name] >= 0} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "hold_movement: $pin_name names no single pin"
    }
    set report [open $through_file a]
    puts $report "through $pin_name"
    close $report
    report_checks -path_delay min -scenes $corner -through $pin -format end -digits 4 >> $through_file
  }
  close $heads
}

puts "hold_movement: $mode $corners $parasitics done, worst hold [format %.3f [worst_slack -min]] ps"
