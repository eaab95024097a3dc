# After the power grid: keep cells off the rail ends that no strap via feeds
#
# The M1/M2 rails take their current from the M2-M5 vias under the M5 straps, 5.4 um apart. Next
# to an SRAM the straps stop at the halo, and a rail that runs along the halo edge loses its vias
# over the SRAM's whole width. A cell on such a rail end draws its current through tens of ohms of
# 18 nm rail. In the 1 GHz grade's second layout the worst static drop, 1.39% on VSS, lay on two
# such ends (run grade-1). Every rail stretch farther than FRU_RAIL_REACH um from its nearest via
# gets a placement blockage over the rows that it feeds.

set reach [expr {[info exists ::env(FRU_RAIL_REACH)] ? $::env(FRU_RAIL_REACH) : 2.8}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_dbu [expr {round($reach * $dbu)}]

# Via x positions on each rail, by the rail's y
set vias [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rail_ends: no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || ![string match VIA23* [$via getName]]} {
        continue
      }
      set y [expr {round(([$box yMin] + [$box yMax]) / 20.0) * 10}]
      dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[dict size $vias] == 0} {
  error "rail_ends: the grid has no M2-M3 vias"
}

# Stretches of [low, high] farther than the reach from every via in the list
proc fru_unfed { low high xs reach } {
  set xs [lsort -integer $xs]
  set unfed {}
  set from $low
  foreach x $xs {
    if {$x - $reach > $from} {
      lappend unfed [list $from [expr {min($high, $x - $reach)}]]
    }
    set from [expr {max($from, $x + $reach)}]
    if {$from >= $high} {
      break
    }
  }
  if {$from < $high} {
    lappend unfed [list $from $high]
  }
  return $unfed
}

# Taps and end caps stand fixed in the rows already, and a blockage must leave them out.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc fru_cut { stretches boxes } {
  foreach box $boxes {
    lassign $box box_low box_high
    set left {}
    foreach stretch $stretches {
      lassign $stretch from to
      if {$box_high <= $from || $box_low >= $to} {
        lappend left $stretch
        continue
      }
      if {$box_low > $from} {
        lappend left [list $from $box_low]
      }
      if {$box_high < $to} {
        lappend left [list $box_high $to]
      }
    }
    set stretches $left
  }
  return $stretches
}

set count 0
set area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  foreach edge [list [$box yMin] [$box yMax]] {
    set rail [expr {round($edge / 10.0) * 10}]
    set xs [expr {[dict exists $vias $rail] ? [dict get $vias $rail] : {}}]
    set boxes [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
    foreach stretch [fru_cut [fru_unfed $low $high $xs $reach_dbu] $boxes] {
      lassign $stretch from to
      if {$to <= $from} {
        continue
      }
      odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
      incr count
      set area [expr {$area + double($to - $from) * [$box dy] / ($dbu * $dbu)}]
    }
  }
}
puts [format "rail ends: %d placement blockages, %.1f um2, on rails farther than %.1f um from a strap via" \
  $count $area $reach]
