# Clock tree report: insertion delay and skew by clock, for flops, SRAM macros and port registers
#
# For every register clock pin of each clock, the latest and earliest arrival of the rising edge
# (the timer's arrival_max_rise and arrival_min_rise, with the constraints' derates; where several
# corners are loaded, the latest is the slow corner's and the earliest the fast one's). Every
# register here is clocked on the rising edge. Port registers are those whose
# data comes from an input port or reaches an output port of the clock's own interface.
# The figures are written as 'name value' lines under a heading for each group.

proc fru_clock_stats { pins } {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if { [llength $late] == 0 } {
    return {}
  }
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set late_sorted [lsort -real $late]
  set early_sorted [lsort -real $early]
  return [list count [llength $late] \
    late_min [lindex $late_sorted 0] late_max [lindex $late_sorted end] \
    late_mean [expr {$sum / [llength $late]}] \
    late_skew [expr {[lindex $late_sorted end] - [lindex $late_sorted 0]}] \
    early_min [lindex $early_sorted 0] early_max [lindex $early_sorted end]]
}

proc fru_clock_pins_of { cells clock_pins } {
  set wanted {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if { $name ne "" } {
      dict set wanted $name 1
    }
  }
  set found {}
  foreach pin $clock_pins {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $wanted $owner] } {
      lappend found $pin
    }
  }
  return $found
}

proc fru_clock_report { file parasitics } {
  set out [open $file w]
  puts $out "Clock tree report, parasitics from $parasitics, times in ps"
  puts $out "rising edge; late: arrival_max_rise (slow corner where two are loaded); early: arrival_min_rise (fast corner)"
  set interfaces {
    core_clk {in_* out_*}
    ring_clk {ring_in_* ring_out_*}
  }
  foreach {clock patterns} $interfaces {
    set clock_pins [all_registers -clock $clock -clock_pins]
    set macro_pins {}
    set flop_pins {}
    foreach pin $clock_pins {
      if { [string match "*u_macro/*" [get_full_name $pin]] } {
        lappend macro_pins $pin
      } else {
        lappend flop_pins $pin
      }
    }
    set in_ports [get_ports -quiet -filter "direction == input" $patterns]
    set out_ports [get_ports -quiet -filter "direction == output" $patterns]
    set port_cells {}
    if { [llength $in_ports] > 0 } {
      set port_cells [concat $port_cells [get_fanout -from $in_ports -endpoints_only -only_cells]]
    }
    if { [llength $out_ports] > 0 } {
      set port_cells [concat $port_cells [get_fanin -to $out_ports -startpoints_only -only_cells]]
    }
    set port_pins [fru_clock_pins_of $port_cells $clock_pins]
    foreach {group pins} [list registers $clock_pins flops $flop_pins macros $macro_pins port_registers $port_pins] {
      puts $out "\[$clock $group\]"
      set stats [fru_clock_stats $pins]
      if { $stats eq {} } {
        puts $out "count 0"
        continue
      }
      dict for {key value} $stats {
        if { $key eq "count" } {
          puts $out "count $value"
        } else {
          puts $out [format "%s %.1f" $key $value]
        }
      }
    }
  }
  close $out
  puts "clock report: written to $file"
}
