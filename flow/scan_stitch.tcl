# Scan chains by location and clock gate after global placement, and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]

# chains per clock, numbered in this order
set chain_plan {core_clk 16 ring_clk 1}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set tree_fanout 24
set row_height [$block getDbUnitsPerMicron]

# buffer, inverter or other, from the Liberty function of the cell
proc cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { ![info exists ::cell_kinds($master)] } {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::cell_kinds($master) other
    if { $lib_cell ne "" && [get_property $lib_cell is_buffer] } {
      set ::cell_kinds($master) buffer
    } elseif { $lib_cell ne "" && [get_property $lib_cell is_inverter] } {
      set ::cell_kinds($master) inverter
    }
  }
  return $::cell_kinds($master)
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [expr { [cell_kind $inst] eq "buffer" }]
}

proc is_first_stage { inst } {
  return [regexp {(^|[./])stage1([^0-9A-Za-z]|$)} [$inst getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders {object x y} items along a snake: rows of about row_height from south
# to north, an even number of them, west to east and back.
proc snake_order { items row_height } {
  if { [llength $items] == 0 } {
    return {}
  }
  set items [lsort -real -index 2 $items]
  set low [lindex $items 0 2]
  set high [lindex $items end 2]
  set rows [expr { max(2, 2 * round(($high - $low) / (2.0 * $row_height))) }]
  set step [expr { max(1, ($high - $low) / double($rows)) }]
  set keyed {}
  foreach item $items {
    set row [expr { min($rows - 1, int(([lindex $item 2] - $low) / $step)) }]
    set along [expr { $row % 2 == 0 ? [lindex $item 1] : -[lindex $item 1] }]
    lappend keyed [list $row $along [lindex $item 0]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Removes a cell whose outputs drive nothing, and then whatever drove only that cell.
proc remove_dead_logic { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set next "NULL"
    if { $driver ne "NULL" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
          return
        }
      }
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Link cost for the chain being ordered: Manhattan length, plus gate_change_cost when the two
# flops hang under different clock gates. The two ports get gate ids of their own, which adds
# the same amount to every order and so changes nothing.
proc link_cost { a b } {
  expr { abs([lindex $::chain_x $a] - [lindex $::chain_x $b]) + abs([lindex $::chain_y $a] - [lindex $::chain_y $b]) \
    + ([lindex $::chain_gate $a] != [lindex $::chain_gate $b]) * $::gate_change_cost }
}

# Local search over one chain, whose first and last nodes are the fixed ports. For each flop it tries
# a 2-opt move towards a close neighbour, and failing that moves the flop, or its run of flops under
# one gate, in next to a close neighbour. Flops next to a change are looked at again.
proc improve_chain { tour cell } {
  set count [llength $tour]
  set last [expr { $count - 1 }]
  set position [lrepeat $count 0]
  for { set index 0 } { $index < $count } { incr index } {
    lset position [lindex $tour $index] $index
  }

  # candidates: the three nearest flops, and the five nearest under the same gate
  for { set node 1 } { $node < $last } { incr node } {
    lappend bucket([expr { [lindex $::chain_x $node] / $cell }],[expr { [lindex $::chain_y $node] / $cell }]) $node
    lappend members([lindex $::chain_gate $node]) $node
  }
  set candidates [list {}]
  for { set node 1 } { $node < $last } { incr node } {
    set x [lindex $::chain_x $node]
    set y [lindex $::chain_y $node]
    set column [expr { $x / $cell }]
    set row [expr { $y / $cell }]
    set near {}
    set rings_left -1
    for { set ring 0 } { $ring < 20 && $rings_left != 0 } { incr ring } {
      set cells {}
      for { set offset [expr { -$ring }] } { $offset <= $ring } { incr offset } {
        lappend cells [expr { $column + $offset }],[expr { $row - $ring }] [expr { $column + $offset }],[expr { $row + $ring }] \
          [expr { $column - $ring }],[expr { $row + $offset }] [expr { $column + $ring }],[expr { $row + $offset }]
      }
      foreach key [lsort -unique $cells] {
        if { [info exists bucket($key)] } {
          foreach other $bucket($key) {
            if { $other != $node } {
              lappend near [list $other [expr { abs([lindex $::chain_x $other] - $x) + abs([lindex $::chain_y $other] - $y) }]]
            }
          }
        }
      }
      # One ring past the first that holds enough, since square rings do not follow Manhattan distance.
      if { $rings_left < 0 && [llength $near] >= 3 } {
        set rings_left 2
      }
      incr rings_left -1
    }
    set same {}
    foreach other $members([lindex $::chain_gate $node]) {
      if { $other != $node } {
        lappend same [list $other [expr { abs([lindex $::chain_x $other] - $x) + abs([lindex $::chain_y $other] - $y) }]]
      }
    }
    set chosen [lmap item [lrange [lsort -integer -index 1 $same] 0 4] { lindex $item 0 }]
    foreach item [lrange [lsort -integer -index 1 $near] 0 2] {
      if { [lindex $item 0] ni $chosen } {
        lappend chosen [lindex $item 0]
      }
    }
    lappend candidates $chosen
  }

  set queue {}
  for { set node 1 } { $node < $last } { incr node } {
    lappend queue $node
    set queued($node) 1
  }
  set moves 0
  for { set head 0 } { $head < [llength $queue] && $moves < 20 * $count } { incr head } {
    set node [lindex $queue $head]
    unset queued($node)
    set changed {}

    # 2-opt, on the links after or before the two flops
    foreach other [lindex $candidates $node] {
      set i [lindex $position $node]
      set j [lindex $position $other]
      if { abs($i - $j) == 1 } {
        continue
      }
      set low [expr { min($i, $j) }]
      set high [expr { max($i, $j) }]
      set node_next [lindex $tour [expr { $i + 1 }]]
      set other_next [lindex $tour [expr { $j + 1 }]]
      set node_previous [lindex $tour [expr { $i - 1 }]]
      set other_previous [lindex $tour [expr { $j - 1 }]]
      if { [link_cost $node $other] + [link_cost $node_next $other_next] \
        < [link_cost $node $node_next] + [link_cost $other $other_next] } {
        set first [expr { $low + 1 }]
        set final $high
        set changed [list $node $other $node_next $other_next]
      } elseif { [link_cost $node_previous $other_previous] + [link_cost $node $other] \
        < [link_cost $node_previous $node] + [link_cost $other_previous $other] } {
        set first $low
        set final [expr { $high - 1 }]
        set changed [list $node $other $node_previous $other_previous]
      } else {
        continue
      }
      set tour [lreplace $tour $first $final {*}[lreverse [lrange $tour $first $final]]]
      for { set index $first } { $index <= $final } { incr index } {
        lset position [lindex $tour $index] $index
      }
      break
    }

    # segment move
    if { $changed eq {} } {
      set i [lindex $position $node]
      set gate [lindex $::chain_gate $node]
      set start $i
      while { [lindex $::chain_gate [lindex $tour [expr { $start - 1 }]]] == $gate } {
        incr start -1
      }
      set end $i
      while { [lindex $::chain_gate [lindex $tour [expr { $end + 1 }]]] == $gate } {
        incr end
      }
      set segments [list [list $i $i]]
      if { $end > $start && $end - $start < 50 } {
        lappend segments [list $start $end]
      }
      set best {}
      foreach segment $segments {
        lassign $segment start end
        set first [lindex $tour $start]
        set final [lindex $tour $end]
        set before [lindex $tour [expr { $start - 1 }]]
        set after [lindex $tour [expr { $end + 1 }]]
        set removed [expr { [link_cost $before $after] - [link_cost $before $first] - [link_cost $final $after] }]
        foreach end_node [list $first $final] {
          foreach other [lindex $candidates $end_node] {
            set j [lindex $position $other]
            foreach place [list $j [expr { $j - 1 }]] {
              if { $place >= $start - 1 && $place <= $end } {
                continue
              }
              set left [lindex $tour $place]
              set right [lindex $tour [expr { $place + 1 }]]
              set base [expr { $removed - [link_cost $left $right] }]
              set forward [expr { $base + [link_cost $left $first] + [link_cost $final $right] }]
              set backward [expr { $base + [link_cost $left $final] + [link_cost $first $right] }]
              if { $forward < 0 && ($best eq {} || $forward < [lindex $best 0]) } {
                set best [list $forward $start $end $place 0]
              }
              if { $backward < 0 && ($best eq {} || $backward < [lindex $best 0]) } {
                set best [list $backward $start $end $place 1]
              }
            }
          }
        }
      }
      if { $best ne {} } {
        lassign $best gain start end place reverse
        set changed [lmap index [list $start $end [expr { $start - 1 }] [expr { $end + 1 }] $place [expr { $place + 1 }]] {
          lindex $tour $index
        }]
        set moved [lrange $tour $start $end]
        if { $reverse } {
          set moved [lreverse $moved]
        }
        if { $place > $end } {
          set window [concat [lrange $tour [expr { $end + 1 }] $place] $moved]
          set first $start
          set final $place
        } else {
          set window [concat $moved [lrange $tour [expr { $place + 1 }] [expr { $start - 1 }]]]
          set first [expr { $place + 1 }]
          set final $end
        }
        set tour [lreplace $tour $first $final {*}$window]
        for { set index $first } { $index <= $final } { incr index } {
          lset position [lindex $tour $index] $index
        }
      }
    }

    if { $changed ne {} } {
      incr moves
      foreach item $changed {
        if { $item > 0 && $item < $last && ![info exists queued($item)] } {
          lappend queue $item
          set queued($item) 1
        }
      }
    }
  }
  return $tour
}

# Scan wire length and links across clock gates of an order of chain nodes
proc chain_figures { tour } {
  set length 0
  set across 0
  foreach a [lrange $tour 0 end-1] b [lrange $tour 1 end] {
    set length [expr { $length + abs([lindex $::chain_x $a] - [lindex $::chain_x $b]) \
      + abs([lindex $::chain_y $a] - [lindex $::chain_y $b]) }]
    if { [lindex $::chain_gate $a] >= 0 && [lindex $::chain_gate $b] >= 0 && [lindex $::chain_gate $a] != [lindex $::chain_gate $b] } {
      incr across
    }
  }
  return [list $length $across]
}

# Clock domains and gate groups, from each clock port through buffers, inverters and clock gates.
# A flop belongs to the innermost gate above it, or to the clock port when no gate is.
set domain [dict create]
set gate_of [dict create]
foreach {clock chains} $chain_plan {
  set pending [list [list [[$block findBTerm $clock] getNet] $clock]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF[HL]x} $master] && $pin eq "CLK" } {
        dict set domain $inst $clock
        dict set gate_of $inst $gate
      } elseif { [regexp {^ICG} $master] && $pin eq "CLK" } {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif { [cell_kind $inst] ne "other" } {
        lappend pending [list [output_net $inst] $gate]
      }
    }
  }
}

set unclocked {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $domain $inst] } {
    lappend unclocked [$inst getName]
  }
}
if { [llength $unclocked] > 0 } {
  error "scan stitch: [llength $unclocked] scan flops are not clocked by [dict keys $chain_plan], such as [lrange $unclocked 0 4]"
}

# Chains
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, clock, position from scan_in, flop."
puts $chain_file "# Every stage drives the next from QN, so each flop inverts the shifted data."

# A link between flops under different clock gates is charged as 2 um of extra wire, because the
# skew between two gates adds to the hold buffers on scan links. On this placement that removes
# nearly half of such links for 4% more wire than the snake, while 2.5 um took the placed chains
# 12% past the snake's wire.
set dbu [$block getDbUnitsPerMicron]
set ::gate_change_cost [expr { 2 * $dbu }]
set gate_id [dict create]
set total_across 0
set total_snake_across 0
set total_length 0
set total_snake_length 0

set chain 0
foreach {clock chains} $chain_plan {
  set items {}
  dict for {inst flop_clock} $domain {
    if { $flop_clock eq $clock } {
      lappend items [list $inst {*}[centre $inst]]
    }
  }

  # Each chain takes a strip of the core with an equal share of the flops. It starts as a snake
  # north along the strip's west half and back south along its east half, so both ends lie near
  # the scan pins.
  set items [lsort -real -index 1 $items]
  set count [llength $items]
  for { set strip 0 } { $strip < $chains } { incr strip } {
    set members [lrange $items [expr { $strip * $count / $chains }] [expr { ($strip + 1) * $count / $chains - 1 }]]
    if { [llength $members] == 0 } {
      error "scan stitch: chain $chain in $clock has no flops"
    }
    set half [expr { [llength $members] / 2 }]
    set order [concat [snake_order [lrange $members 0 [expr { $half - 1 }]] $row_height] \
      [lreverse [snake_order [lrange $members $half end] $row_height]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "scan stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # chain nodes: scan_in, the flops, scan_out
    set box [$scan_in getBBox]
    set ::chain_x [list [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set ::chain_y [list [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set ::chain_gate [list -1]
    set node_of [dict create]
    foreach inst $order {
      lassign [centre $inst] x y
      lappend ::chain_x $x
      lappend ::chain_y $y
      set gate [dict get $gate_of $inst]
      if { ![dict exists $gate_id $gate] } {
        dict set gate_id $gate [dict size $gate_id]
      }
      lappend ::chain_gate [dict get $gate_id $gate]
      dict set node_of $inst [expr { [llength $::chain_x] - 1 }]
    }
    set box [$scan_out getBBox]
    lappend ::chain_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ::chain_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend ::chain_gate -2
    set nodes [llength $::chain_x]
    set snake_tour {}
    for { set node 0 } { $node < $nodes } { incr node } {
      lappend snake_tour $node
    }
    lassign [chain_figures $snake_tour] snake_length snake_across

    set tour [improve_chain $snake_tour [expr { 2 * $dbu }]]
    if { [lsort -integer -unique $tour] ne $snake_tour || [lindex $tour 0] != 0 || [lindex $tour end] != $nodes - 1 } {
      error "scan stitch: the search lost or repeated flops of chain $chain"
    }
    set order [lmap node [lrange $tour 1 end-1] { lindex $order [expr { $node - 1 }] }]

    # A chain must neither end nor start on the first stage of a synchronizer, so that no scan
    # port meets one directly. The nearest other flop moves to that end.
    set others [lsearch -all -not [lmap inst $order { is_first_stage $inst }] 1]
    if { [llength $others] == 0 } {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if { [is_first_stage [lindex $order end]] } {
      set index [lindex $others end]
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    if { [is_first_stage [lindex $order 0]] } {
      set index [lindex [lsearch -all -not [lmap inst $order { is_first_stage $inst }] 1] 0]
      set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
    lassign [chain_figures [list 0 {*}[lmap inst $order { dict get $node_of $inst }] [expr { $nodes - 1 }]]] \
      length across

    # scan_in, behind its port buffer where there is one
    set previous [$scan_in getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set port_loads [$previous getITerms]
    if { [llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]] } {
      set previous [output_net [[lindex $port_loads 0] getInst]]
    }

    set position 0
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if { [$shift_in getNet] ne "NULL" } {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_file "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }

    # scan_out: the RTL ties it low, often on a constant net that other pins share. The port
    # gets a net of its own, and a driver that then drives nothing is removed.
    set port_net [$scan_out getNet]
    set driver "NULL"
    set shared [expr { $port_net eq "NULL" || [llength [$port_net getBTerms]] > 1 }]
    if { !$shared } {
      foreach iterm [$port_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        } elseif { [$iterm isInputSignal] } {
          set shared 1
        }
      }
    }
    if { $shared } {
      set name "scan_out\[$chain\]"
      if { $port_net ne "NULL" } {
        $scan_out disconnect
        if { [$port_net getName] eq $name } {
          $port_net rename "scan_out_constant_$chain"
        }
      }
      if { [$block findNet $name] ne "NULL" } {
        set name "scan_out_port_$chain"
      }
      set port_net [odb::dbNet_create $block $name]
      $scan_out connect $port_net
    } elseif { $driver ne "NULL" } {
      $driver disconnect
      set unused [odb::dbNet_create $block "scan_out_unused_$chain"]
      $driver connect $unused
      remove_dead_logic $unused
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan stitch: chain %d in %s, %d flops, %d links across clock gates (snake %d), %.1f um (snake %.1f)" \
      $chain $clock [llength $order] $across $snake_across [expr { $length / double($dbu) }] \
      [expr { $snake_length / double($dbu) }]]
    incr total_across $across
    incr total_snake_across $snake_across
    incr total_length $length
    incr total_snake_length $snake_length
    incr chain
  }
}
close $chain_file
puts [format "scan stitch: %d links across clock gates (snake %d), %.1f um of scan wire (snake %.1f)" \
  $total_across $total_snake_across [expr { $total_length / double($dbu) }] [expr { $total_snake_length / double($dbu) }]]

# scan_en tree: the enable pins are collected through whatever buffers and inverters placement
# put on the net, those cells are removed, and a tree is built by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set pending [list [list $scan_enable 0]]
set sinks {}
set old_cells {}
set inverted {}
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if { $kind ne "other" } {
      lappend pending [list [output_net $inst] [expr { $parity ^ ($kind eq "inverter") }]]
      lappend old_cells $inst
    } elseif { $parity } {
      lappend inverted "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    } else {
      lappend sinks $iterm
    }
  }
}
if { [llength $inverted] > 0 } {
  error "scan stitch: [llength $inverted] pins take scan_en inverted, such as [lrange $inverted 0 4]"
}
foreach inst $old_cells {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" } {
    odb::dbNet_destroy $output
  }
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set level 0
set nodes {}
foreach iterm $sinks {
  lappend nodes [list $iterm {*}[centre [$iterm getInst]]]
}
while { [llength $nodes] > $tree_fanout } {
  set row_height [expr { sqrt($core_area * $tree_fanout / [llength $nodes]) }]
  set order [snake_order $nodes $row_height]
  set next {}
  for { set index 0 } { $index * $tree_fanout < [llength $order] } { incr index } {
    set group [lrange $order [expr { $index * $tree_fanout }] [expr { ($index + 1) * $tree_fanout - 1 }]]
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach iterm $group {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
      lassign [centre [$iterm getInst]] item_x item_y
      set x [expr { $x + $item_x / double([llength $group]) }]
      set y [expr { $y + $item_y / double([llength $group]) }]
    }

    # The buffer goes where the member nearest the centroid stands, which is a row and never a macro.
    set nearest {}
    foreach iterm $group {
      lassign [centre [$iterm getInst]] item_x item_y
      set distance [expr { abs($item_x - $x) + abs($item_y - $y) }]
      if { $nearest eq {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance [expr { int($item_x) - [$buffer_master getWidth] / 2 }] \
          [expr { int($item_y) - [$buffer_master getHeight] / 2 }]]
      }
    }
    lassign $nearest distance x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set nodes $next
  incr level
}
foreach node $nodes {
  set iterm [lindex $node 0]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $scan_enable
}
puts "scan stitch: scan_en drives [llength $sinks] enable pins through $level levels of buffers,\
  replacing [llength $old_cells] buffers and inverters from placement"
