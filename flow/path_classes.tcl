# Worst setup paths by class, in a session with the design, constraints and parasitics loaded

# Pin patterns by role
# The registers keep their RTL names through synthesis, so the same patterns serve the placed,
# the routed and a freshly synthesized netlist. FRU_PATH_PATTERNS, a Tcl dict of role and
# patterns, replaces the roles that it names.
set fru_path_patterns {
  reset_ports {core_rst_n ring_rst_n}
  crossing_launch {*.cross_req*/CLK *.cross_write*/CLK *.cross_addr*/CLK *.cross_wdata*/CLK
    *.cross_ack*/CLK *.cross_rdata*/CLK *.core_in_reset*/CLK}
  sram_clocks {*.u_macro/clk}
  sram_inputs {*.u_macro/ce_in *.u_macro/we_in *.u_macro/addr_in* *.u_macro/wd_in*}
  entry_gates {u_ingress.g_entry*.u_gate.u_icg/ENA}
  ready_flop {u_ingress.desc_ready_q*/D}
  depth_ends {u_context.u_holes.covered*/D {u_buffer.shape[*/D} u_buffer.edge_*/D u_buffer.slot_*/D}
  loop_ends {u_context.u_holes.*/D}
}

set fru_path_class_titles {
  ingress_gates "input ports to the descriptor queue's entry gates (in_desc_valid)"
  ingress_ready "input ports to desc_ready_q (in_pay_valid)"
  input_ports "other input ports, to any endpoint"
  output_ports "registers and SRAMs to output ports"
  logic_depth "covered of the hole-list engine, shape and the edge slots of the buffer manager"
  hole_loop "other registers of the hole-list engine (trim-and-insert loop)"
  sram_inputs "SRAM input pins (typical views only, 10% derate)"
  sram_outputs "SRAM clock to output (typical views only, 10% derate)"
  ring_crossing "ring crossing bound between the clocks"
  reset_bound "reset bound from the reset ports"
  other "everything else, worst five"
}

# Thresholds in ps, and the rows of the last class
set fru_path_near 50.0
set fru_path_other_rows 5

# The layout tool returns scene objects, OpenROAD their names.
proc fru_path_scene {} {
  set scenes [lmap scene [get_scenes] { expr { [sta::is_object $scene] ? [get_name $scene] : $scene } }]
  if { "slow" in $scenes } {
    return slow
  }
  if { [llength $scenes] == 1 } {
    return [lindex $scenes 0]
  }
  error "path_classes: no scene named slow among $scenes"
}

proc fru_path_ends { scene from } {
  return [find_timing_paths -path_delay max -scenes $scene -from $from \
    -group_path_count 100000000 -endpoint_path_count 1]
}

# Paths of the timer's full report: start, end pin, slack, launch and capture latency,
# reconvergence pessimism and the instances between the start and the end. A bound set with
# -ignore_clock_latency has no clock lines.
proc fru_path_blocks { text } {
  set blocks {}
  foreach chunk [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    set start [lindex [split $chunk] 0]
    set latencies {}
    set pessimism 0.0
    set slack ""
    set points {}
    set arrived 0
    foreach line [split $chunk \n] {
      if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value] } {
        lappend latencies $value
      } elseif { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value] } {
        set pessimism $value
      } elseif { [regexp {data arrival time} $line] } {
        set arrived 1
      } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack } $line -> value] } {
        set slack $value
        break
      } elseif { !$arrived && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)} $line -> point] } {
        lappend points $point
      }
    }
    if { $slack eq "" || [llength $points] == 0 } {
      continue
    }
    set end [lindex $points end]
    set instances {}
    foreach point $points {
      set instance [file dirname $point]
      if { $instance ne "." && $instance ne $start && $instance ne [file dirname $end] && $instance ni $instances } {
        lappend instances $instance
      }
    }
    set skew ""
    if { [llength $latencies] == 2 } {
      set skew [expr { [lindex $latencies 1] - [lindex $latencies 0] + $pessimism }]
    }
    lappend blocks [list $start $end $slack [llength $instances] $skew]
  }
  return $blocks
}

proc fru_path_report { scene from to report } {
  report_checks -path_delay max -scenes $scene -from $from -to $to -group_path_count 1000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint -format full -digits 3 > $report
  set handle [open $report]
  set blocks [fru_path_blocks [read $handle]]
  close $handle
  file delete $report
  return $blocks
}

proc fru_path_start { start_name start_pin } {
  if { [string first / $start_name] < 0 } {
    return $start_pin
  }
  return [get_cells -of_objects $start_pin]
}

proc fru_path_match { blocks row } {
  lassign $row start_name start_pin end_pin slack
  set start [expr { [string first / $start_name] < 0 ? $start_name : [file dirname $start_name] }]
  set end [get_full_name $end_pin]
  foreach block $blocks {
    lassign $block block_start block_end block_slack cells skew
    if { $block_start eq $start && $block_end eq $end && abs($block_slack - $slack) < 0.01 } {
      return [list $cells $skew]
    }
  }
  return {}
}

# Cell count and skew of each row (start name, start pin, end pin, slack). One report covers all
# rows. A row that it misses, because other starts of the report take the paths to its end,
# gets a report of its own.
proc fru_path_details { scene rows report } {
  set from {}
  set to {}
  foreach row $rows {
    lassign $row start_name start_pin end_pin
    lappend from [fru_path_start $start_name $start_pin]
    lappend to $end_pin
  }
  set blocks [fru_path_report $scene $from $to $report]
  set details {}
  foreach row $rows {
    lassign $row start_name start_pin end_pin
    set match [fru_path_match $blocks $row]
    if { $match eq "" } {
      set single [fru_path_report $scene [fru_path_start $start_name $start_pin] $end_pin $report]
      set match [fru_path_match $single $row]
    }
    if { $match eq "" } {
      puts "path_classes: no report of $start_name -> [get_full_name $end_pin] at its slack"
      set match {- -}
    }
    dict set details $row $match
  }
  return $details
}

proc fru_path_classes { file label } {
  global fru_path_patterns fru_path_class_titles fru_path_near fru_path_other_rows
  set started [clock milliseconds]
  set scene [fru_path_scene]

  set patterns $fru_path_patterns
  if { [info exists ::env(FRU_PATH_PATTERNS)] && $::env(FRU_PATH_PATTERNS) ne "" } {
    dict for {role value} $::env(FRU_PATH_PATTERNS) {
      if { ![dict exists $patterns $role] } {
        error "path_classes: FRU_PATH_PATTERNS names an unknown role $role"
      }
      dict set patterns $role $value
    }
  }

  # Pins of each pattern
  # hits counts, for every endpoint pattern, the endpoints that it placed in its class.
  set hits {}
  set pins_of {}
  set end_roles {sram_inputs entry_gates ready_flop depth_ends loop_ends}
  dict for {role list} $patterns {
    foreach pattern $list {
      if { $role eq "reset_ports" } {
        set found [get_ports -quiet $pattern]
      } else {
        set found [get_pins -quiet $pattern]
      }
      if { [llength $found] == 0 } {
        error "path_classes: pattern $pattern ($role) matches no [expr {$role eq "reset_ports" ? "port" : "pin"}]"
      }
      dict set pins_of $role $pattern $found
      if { $role in $end_roles } {
        dict set hits $pattern 0
      }
    }
  }

  # The class that each role's patterns must place paths in
  set role_class {
    sram_inputs sram_inputs entry_gates ingress_gates ready_flop ingress_ready
    depth_ends logic_depth loop_ends hole_loop
  }

  # Endpoint roles, the first match winning
  set end_role {}
  foreach pin [all_outputs] {
    dict set end_role [get_full_name $pin] [list output [get_full_name $pin]]
  }
  foreach role $end_roles {
    dict for {pattern found} [dict get $pins_of $role] {
      foreach pin $found {
        set name [get_full_name $pin]
        if { ![dict exists $end_role $name] } {
          dict set end_role $name [list $role $pattern]
        }
      }
    }
  }

  # Start groups
  # Every startpoint falls in exactly one group: input ports, reset ports, crossing launch
  # registers, SRAM clocks and the other registers.
  set groups {}
  set reset_names {}
  dict for {pattern found} [dict get $pins_of reset_ports] {
    foreach port $found {
      lappend reset_names [get_full_name $port]
    }
  }
  set inputs {}
  set resets {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] in $reset_names } {
      lappend resets $port
    } else {
      lappend inputs $port
    }
  }
  dict set groups inputs $inputs
  dict set groups resets $resets

  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set taken {}
  foreach {group role} {crossing crossing_launch sram sram_clocks} {
    set members {}
    dict for {pattern found} [dict get $pins_of $role] {
      set count 0
      foreach pin $found {
        set name [get_full_name $pin]
        if { ![dict exists $clock_pins $name] } {
          continue
        }
        incr count
        if { ![dict exists $taken $name] } {
          dict set taken $name 1
          lappend members $pin
        }
      }
      if { $count == 0 } {
        error "path_classes: pattern $pattern ($role) matches no register clock pin"
      }
    }
    dict set groups $group $members
  }
  set registers {}
  dict for {name pin} $clock_pins {
    if { ![dict exists $taken $name] } {
      lappend registers $pin
    }
  }
  dict set groups registers $registers

  # Timer's worst, for the check that every path fell in a class
  set timer_worst ""
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if { $timer_worst eq "" || $slack < $timer_worst } {
      set timer_worst $slack
    }
  }

  # Paths by class
  # One path per endpoint and group: within a group the class depends on the endpoint alone,
  # so no path of one class hides another's at the same endpoint.
  set found {}
  set steps [list timer [expr { ([clock milliseconds] - $started) / 1000.0 }]]
  dict for {group members} $groups {
    set step_start [clock milliseconds]
    if { [llength $members] == 0 } {
      continue
    }
    foreach end [fru_path_ends $scene $members] {
      set end_pin [get_property $end endpoint]
      set end_name [get_full_name $end_pin]
      set role ""
      set end_pattern ""
      if { [dict exists $end_role $end_name] } {
        lassign [dict get $end_role $end_name] role end_pattern
      }
      set start_pin [get_property $end startpoint]
      set start_name [get_full_name $start_pin]

      switch $group {
        inputs {
          switch $role {
            entry_gates { set class ingress_gates }
            ready_flop { set class ingress_ready }
            default { set class input_ports }
          }
        }
        resets {
          set class reset_bound
        }
        sram {
          switch $role {
            output { set class output_ports }
            sram_inputs { set class sram_inputs }
            default { set class sram_outputs }
          }
        }
        default {
          if { $group eq "crossing" && [get_name [get_property $end startpoint_clock]] ne \
               [get_name [get_property $end endpoint_clock]] } {
            set class ring_crossing
          } else {
            switch $role {
              output { set class output_ports }
              sram_inputs { set class sram_inputs }
              depth_ends { set class logic_depth }
              loop_ends { set class hole_loop }
              default { set class other }
            }
          }
        }
      }

      if { $end_pattern ne "" && [dict exists $role_class $role] && [dict get $role_class $role] eq $class } {
        dict incr hits $end_pattern
      }
      set slack [get_property $end slack]
      if { ![dict exists $found $class $end_name] || $slack < [lindex [dict get $found $class $end_name] 0] } {
        dict set found $class $end_name [list $slack $start_name $start_pin $end_pin]
      }
    }
    lappend steps $group [expr { ([clock milliseconds] - $step_start) / 1000.0 }]
  }

  # Checks
  dict for {pattern count} $hits {
    if { $count == 0 } {
      error "path_classes: pattern $pattern places no endpoint in its class"
    }
  }
  set class_worst ""
  dict for {class title} $fru_path_class_titles {
    if { ![dict exists $found $class] } {
      error "path_classes: class $class ($title) has no endpoint"
    }
    dict for {end_name entry} [dict get $found $class] {
      set slack [lindex $entry 0]
      if { $class_worst eq "" || $slack < $class_worst } {
        set class_worst $slack
      }
    }
  }
  if { abs($class_worst - $timer_worst) > 0.001 } {
    error "path_classes: worst of the classes [format %.3f $class_worst] ps, the timer's\
      [format %.3f $timer_worst] ps: a path fell in no class"
  }

  # Report
  set out [open $file w]
  set period [get_property [get_clocks core_clk] period]
  puts $out "# Setup paths by class, $label"
  puts $out "# scene $scene, core_clk period [format %.1f $period] ps, times in ps"
  if { [info exists ::env(FRU_PATH_PATTERNS)] && $::env(FRU_PATH_PATTERNS) ne "" } {
    puts $out "# patterns replaced: $::env(FRU_PATH_PATTERNS)"
  }
  puts $out "# slack: the class's worst. negative, near: endpoints whose worst path of the class is below 0\
    and below [format %.0f $fru_path_near] ps."
  puts $out "# cells: between the start and the end. skew: capture less launch clock latency, with the\
    reconvergence pessimism removed."
  puts $out [format "%-14s %9s %8s %6s %5s %8s  %s" class slack negative near cells skew "start -> end"]
  set step_start [clock milliseconds]
  set rows {}
  set lines {}
  dict for {class title} $fru_path_class_titles {
    set ends [lsort -real -index 1 [lmap {name entry} [dict get $found $class] {list $name [lindex $entry 0]}]]
    set negative 0
    set near 0
    foreach pair $ends {
      set slack [lindex $pair 1]
      if { $slack < 0 } {
        incr negative
      }
      if { $slack < $fru_path_near } {
        incr near
      }
    }
    set count [expr { $class eq "other" ? $fru_path_other_rows : 1 }]
    foreach pair [lrange $ends 0 [expr {$count - 1}]] {
      lassign [dict get $found $class [lindex $pair 0]] slack start_name start_pin end_pin
      set row [list $start_name $start_pin $end_pin $slack]
      lappend rows $row
      lappend lines [list $class $negative $near $row]
    }
  }
  set details [fru_path_details $scene $rows $file.report]
  set previous ""
  foreach line $lines {
    lassign $line class negative near row
    lassign $row start_name start_pin end_pin slack
    lassign [dict get $details $row] cells skew
    set skew_text [expr { [string is double -strict $skew] ? [format %+.1f $skew] : "-" }]
    if { $class eq $previous } {
      set negative ""
      set near ""
    }
    set previous $class
    set note [expr { [string match sram_* $class] ? "  estimate" : "" }]
    puts $out [format "%-14s %+9.1f %8s %6s %5s %8s  %s -> %s%s" $class $slack $negative $near $cells \
      $skew_text $start_name [get_full_name $end_pin] $note]
  }
  dict for {class title} $fru_path_class_titles {
    puts $out [format "# %-14s %s" $class $title]
  }
  lappend steps details [expr { ([clock milliseconds] - $step_start) / 1000.0 }]
  set seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]
  puts $out "# worst [format %+.1f $class_worst], the timer's [format %+.1f $timer_worst]; [format %.0f $seconds] s"
  close $out
  puts "path_classes: $label: written to $file in [format %.0f $seconds] s\
    ([join [lmap {step time} $steps {format "%s %.1f" $step $time}] ", "])"
}
