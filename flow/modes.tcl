# Repairs in both modes
#
# The flow times the func mode, where scan_en is held low. The shift mode (scan_en high) has
# the chain paths from each flop's output to the next one's scan input, which func never sees,
# so hold on them is repaired here with the shift constraints, and the func constraints are then
# read again for the steps that follow. The constraint files come in through FRU_FUNC_SDC and
# FRU_SHIFT_SDC, since the flow's SDC_FILE is gone by the clock tree step.

proc fru_read_mode { mode } {
  set ::clock_tree_built 1
  if { $mode eq "shift" } {
    read_sdc $::env(FRU_SHIFT_SDC)
  } else {
    read_sdc $::env(FRU_FUNC_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Hold repair in the shift mode, then back to func. parasitics is placement or global_routing.
proc fru_repair_shift_hold { parasitics } {
  fru_read_mode shift
  estimate_parasitics -$parasitics
  puts "modes: hold repair in the shift mode"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  fru_read_mode func
  estimate_parasitics -$parasitics
}

# scan_en is a constant in both modes, so no repair looks at its buffer tree, while sign-off still
# holds every pin of it to the slew limit. Its slew and load are repaired here with the case
# analysis taken off.
proc fru_repair_scan_enable { parasitics } {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -$parasitics
  puts "modes: slew and load repair with scan_en free"
  repair_design -verbose
  fru_read_mode func
  estimate_parasitics -$parasitics
}
