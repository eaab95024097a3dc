# Repairs in both modes
#
# The flow times the func mode, where scan_en is held low. The shift mode (scan_en high) has
# the chain paths from each flop's output to the next one's scan input, which func never sees,
# so hold on them is repaired here with the shift constraints, and the func constraints are then
# read again for the steps that follow. The constraint files come in through FRU_FUNC_SDC and
# FRU_SHIFT_SDC, since the flow's SDC_FILE is gone by the clock tree step.

# read_sdc adds to the constraints in the session and keeps earlier exceptions. The shift mode's
# false paths on the functional ports are therefore taken off when the func constraints come
# back, or the func repairs that follow would not time the port paths.
proc fru_read_mode { mode } {
  set ::clock_tree_built 1
  if { $mode eq "shift" } {
    read_sdc $::env(FRU_SHIFT_SDC)
  } else {
    unset_path_exceptions -from [get_ports -filter "direction == input" {in_* out_* ring_in_*}]
    unset_path_exceptions -to [get_ports -filter "direction == output" {in_* out_* ring_out_*}]
    read_sdc $::env(FRU_FUNC_SDC)
  }
  set_propagated_clock [all_clocks]
}

# Options of the layout tool's own for hold repair, from its settings file
proc fru_hold_repair_args {} {
  if { [info exists ::env(HOLD_REPAIR_ARGS)] } {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}

# Hold repair in the shift mode, then back to func. parasitics is placement or global_routing.
proc fru_repair_shift_hold { parasitics } {
  fru_read_mode shift
  estimate_parasitics -$parasitics
  fru_check_hold_coverage "shift, $parasitics"
  puts "modes: hold repair in the shift mode"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[fru_hold_repair_args] -verbose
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

# Hold checks at the register inputs in the mode that is loaded. Every scan input must have one
# in both modes. With the kit's clock gate view the flops behind a gate have no clock in the
# shift mode, so their scan inputs would get no check and no repair. D inputs are counted only,
# since those that a constant drives have no check in either mode.
proc fru_check_hold_coverage { label } {
  set counted [dict create SI 0 D 0]
  set untimed [dict create SI 0 D 0]
  foreach pin [all_registers -edge_triggered -data_pins] {
    set kind [get_property $pin lib_pin_name]
    if { $kind ni {SI D} } {
      continue
    }
    dict incr counted $kind
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      dict incr untimed $kind
    }
  }
  puts "modes: hold checks, $label: scan inputs [dict get $untimed SI] of [dict get $counted SI] untimed,\
    D inputs [dict get $untimed D] of [dict get $counted D] untimed"
  if { [dict get $counted SI] == 0 || [dict get $untimed SI] > 0 } {
    error "modes: $label: [dict get $untimed SI] of [dict get $counted SI] scan inputs have no hold check"
  }
}
