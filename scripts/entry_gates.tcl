# Clock structure of the descriptor queue's entry gates: clock arrival at each gate and at the
# flops behind it, and the worst setup path to each gate's enable, one corner a session

suppress_message STA 1212
foreach lef $::env(FRU_LEFS) {
  read_lef $lef
}
foreach lib $::env(FRU_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FRU_NETLIST)
link_design catmint_fru

# The SPEF goes in before and after the SDC, as in scripts/worst_paths.tcl.
read_spef $::env(FRU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRU_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_spef $::env(FRU_SPEF)

proc rise_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrivals of all core_clk registers, for the mean
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "entry_gates: no core_clk register has a clock arrival"
}
puts [format "core_clk registers %d, mean clock arrival %.1f ps" $count [expr {$total / $count}]]

foreach entry {0 1} {
  set gate u_ingress.g_entry\[$entry\].u_gate.u_icg
  if {[llength [get_cells -quiet $gate]] != 1} {
    error "entry_gates: no cell $gate"
  }
  set flops {}
  foreach cell [get_cells -quiet u_ingress.g_entry*] {
    if {[string first "u_ingress.g_entry\[$entry\].entry\[" [get_full_name $cell]] == 0} {
      lappend flops $cell
    }
  }
  if {[llength $flops] == 0} {
    error "entry_gates: no flops behind $gate"
  }
  set arrivals {}
  foreach flop $flops {
    lappend arrivals [get_property [get_pins -of_objects $flop -filter "is_clock"] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set enable_slack [get_property [get_pins $gate/ENA] slack_max]
  puts [format "entry %d: gate %s clock at %.1f ps; %d flops behind it at %.1f to %.1f ps, mean %.1f; enable slack %.1f ps" \
    $entry [get_property [get_cells $gate] ref_name] [rise_arrival $gate/CLK] \
    [llength $flops] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {$sum / [llength $flops]}] $enable_slack]
}
