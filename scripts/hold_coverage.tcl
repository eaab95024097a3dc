# Hold checks at every scan input of the routed design, in both modes, in the open timer

suppress_message STA 1212
foreach lef $::env(FRU_LEFS) {
  read_lef $lef
}
foreach lib $::env(FRU_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FRU_NETLIST)
link_design catmint_fru
read_spef $::env(FRU_SPEF)

source [file join [file dirname [info script]] .. flow modes.tcl]
foreach mode {func shift} {
  fru_read_mode $mode
  fru_check_hold_coverage "$mode, routed ($::env(FRU_CORNER))"
}
puts "hold_coverage: every scan input has a hold check in both modes"
puts "HOLD COVERAGE PASS"
