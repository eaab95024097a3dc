# Worst setup paths by class of a routed layout, one corner

# Inputs
set out_dir $::env(FRU_OUT)
file mkdir $out_dir
set label "netlist $::env(FRU_NETLIST), SPEF $::env(FRU_SPEF), SDC $::env(FRU_SDC)"
if {[info exists ::env(FRU_LABEL)] && $::env(FRU_LABEL) ne ""} {
  set label $::env(FRU_LABEL)
}

# Design
suppress_message STA 1212
foreach lef $::env(FRU_LEFS) {
  read_lef $lef
}
foreach lib $::env(FRU_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FRU_NETLIST)
link_design catmint_fru

# Constraints
# The SPEF is read on both sides of the SDC, as in the worst-paths sessions: the port budgets take
# their reference pins from the propagated clock arrivals, and the timer keeps the net models
# that it built for those arrivals.
read_spef $::env(FRU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRU_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FRU_SPEF)

# Classes
source [file join [file dirname [info script]] .. flow path_classes.tcl]
fru_path_classes [file join $out_dir path_classes.txt] $label
