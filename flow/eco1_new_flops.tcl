# ECO 1: the patch's new flops become scan flops, join their clock gate's tree and the chains
#
# The netlist update places each new flop near its logic as a plain flop on some net of its clock.
# Here it becomes the scan flop of the same drive and Vt, takes the leaf net of its own clock gate
# whose buffer is nearest and still has room, the scan enable of its nearest scan neighbour, and a link in the chain
# of its strip. Each chain holds a strip of the core's width, so a flop joins the chain whose flops
# span its x, and each chain takes at most FRU_CHAIN_GROWTH new flops.

set block [ord::get_db_block]
set db [ord::get_db]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Source of a clock net: up through buffers and inverters to a clock gate's output or a port.
proc clock_source { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![is_clock_buffer $inst] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets under a source net: nets that drive flop clock pins, with their driver's place.
proc clock_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    set feeds_flop 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set feeds_flop 1
      } elseif { [is_clock_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if { $feeds_flop } {
      lappend leaves $current
    }
  }
  return $leaves
}

# start chains and their strips
set chain_members [dict create]
set chain_clock [dict create]
set handle [open $::env(FRU_START_CHAINS)]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [split $line "\t"] chain clock position name
  dict lappend chain_members $chain $name
  dict set chain_clock $chain $clock
}
close $handle

set strip [dict create]
dict for {chain names} $chain_members {
  set low ""
  set high ""
  foreach name $names {
    lassign [centre [$block findInst $name]] x y
    if { $low eq "" || $x < $low } { set low $x }
    if { $high eq "" || $x > $high } { set high $x }
  }
  dict set strip $chain [list $low $high]
}

set growth_limit $::env(FRU_CHAIN_GROWTH)
set added [dict create]
dict for {chain names} $chain_members {
  dict set added $chain 0
}

set new_names {}
set handle [open $::env(FRU_NEW_FLOPS)]
while { [gets $handle line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend new_names [string trim $line]
  }
}
close $handle

# scan flops of the start layout with their places, for the scan enable
set scan_flops {}
dict for {chain names} $chain_members {
  foreach name $names {
    lappend scan_flops [$block findInst $name]
  }
}

# Each leaf net takes at most FRU_LEAF_NEW_SINKS new flops. The first ECO layout hung 17 counter
# bits on one leaf, whose clock slew then reached 67 ps at TT against the 60 ps limit.
set leaf_limit $::env(FRU_LEAF_NEW_SINKS)
set leaf_sinks [dict create]

set report {}
foreach name $new_names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco new flops: $name is not in the updated design"
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix] } {
    error "eco new flops: $name is a $master, not a plain flop with QN"
  }
  set place [centre $inst]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set result [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  [$inst findITerm D] connect $data
  if { $result eq "NULL" } {
    set result [odb::dbNet_create $block "${name}_scan"]
  }
  [$inst findITerm QN] connect $result

  # clock: nearest leaf of the same source that has room for another new sink
  set source [clock_source $clock]
  set best ""
  set best_distance ""
  foreach leaf [clock_leaves $source] {
    set driver [driver_of $leaf]
    if { $driver eq "NULL" || [dict exists $leaf_sinks [$leaf getName]] &&
         [dict get $leaf_sinks [$leaf getName]] >= $leaf_limit } {
      continue
    }
    set d [distance $place [centre [$driver getInst]]]
    if { $best eq "" || $d < $best_distance } {
      set best $leaf
      set best_distance $d
    }
  }
  if { $best eq "" } {
    error "eco new flops: no leaf of [$source getName] has room for $name"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_sinks [$best getName]

  # scan enable of the nearest scan flop, and the chain of its strip
  set neighbour ""
  set neighbour_distance ""
  foreach flop $scan_flops {
    set d [distance $place [centre $flop]]
    if { $neighbour eq "" || $d < $neighbour_distance } {
      set neighbour $flop
      set neighbour_distance $d
    }
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

  lassign $place px py
  set choice ""
  set choice_span ""
  dict for {chain span} $strip {
    if { [dict get $chain_clock $chain] ne "core_clk" || [dict get $added $chain] >= $growth_limit } {
      continue
    }
    lassign $span low high
    set outside [expr { $px < $low ? $low - $px : ($px > $high ? $px - $high : 0) }]
    set key [list $outside [dict get $added $chain]]
    if { $choice eq "" || [lindex $key 0] < [lindex $choice_span 0] ||
         ([lindex $key 0] == [lindex $choice_span 0] && [lindex $key 1] < [lindex $choice_span 1]) } {
      set choice $chain
      set choice_span $key
    }
  }
  if { $choice eq "" } {
    error "eco new flops: every chain has taken $growth_limit new flops"
  }

  # link of that chain whose detour is shortest
  set names [dict get $chain_members $choice]
  set best_index 0
  set best_cost ""
  for { set index 0 } { $index < [llength $names] - 1 } { incr index } {
    set a [centre [$block findInst [lindex $names $index]]]
    set b [centre [$block findInst [lindex $names [expr { $index + 1 }]]]]
    set cost [expr { [distance $a $place] + [distance $place $b] - [distance $a $b] }]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best_index $index
      set best_cost $cost
    }
  }
  set next [$block findInst [lindex $names [expr { $best_index + 1 }]]]
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_net
  [$next findITerm SI] connect $result
  dict set chain_members $choice [linsert $names [expr { $best_index + 1 }] $name]
  dict incr added $choice
  lappend scan_flops $inst
  lappend report [format "eco new flops: %s on %s, chain %s after %s, %.1f um of detour" $name \
    [$best getName] $choice [lindex $names $best_index] [expr { $best_cost / double([$block getDbUnitsPerMicron]) }]]
}

foreach line $report {
  puts $line
}

# chain list
set handle [open $::env(FRU_CHAINS_OUT) w]
puts $handle "# Generated by flow/eco1_new_flops.tcl from the start layout's chains: chain, clock, position"
puts $handle "# from scan_in, flop. Every stage drives the next from QN, so each flop inverts the shifted data."
dict for {chain names} $chain_members {
  set position 0
  foreach name $names {
    puts $handle "$chain\t[dict get $chain_clock $chain]\t$position\t[string map {\\ {}} $name]"
    incr position
  }
}
close $handle
set growth [lmap chain [dict keys $added] { dict get $added $chain }]
puts "eco new flops: [llength $new_names] flops stitched, added a chain [join $growth { }]"
