# Hand-off views of one corner

set corner [string toupper $::env(HANDOFF_CORNER)]
set design $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# One corner's Liberty only. With both corners loaded the fast model takes the slow
# clock-to-output, which hides hold misses at the parent.
switch -- $corner {
  SS { set libs $::env(SLOW_LIB_FILES) }
  FF { set libs $::env(FAST_LIB_FILES) }
  default { error "handoff: HANDOFF_CORNER must be SS or FF, not '$corner'" }
}
# The kit's Liberty gives STA-1212 for every output timing group, as in the flow's own reads.
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# Routed design
set odb_file $::env(HANDOFF_ODB)
read_db $odb_file
set block [ord::get_db_block]
puts "handoff: $corner corner, [llength [$block getInsts]] instances from $odb_file"

# Functional constraints, propagated clocks, no input drivers
# ::timing_views leaves set_driving_cell out, so that no driver delay can end up in the model's
# arcs, the clock port's included.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(FRU_FUNC_SDC)

# Parasitics: the flow's SPEF, or a fresh extraction with the platform's rules
set view [string tolower $corner]
if { [info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne "" } {
  read_spef $::env(HANDOFF_SPEF)
} else {
  set spef_file $out_dir/${design}_$view.extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

# Input ports have no driver here, so paths from them read a little differently from sign-off.
report_worst_slack -max
report_worst_slack -min

# Timing model
set lib_file $out_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file

# Signal ports of the netlist
set port_names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend port_names [$bterm getName]
  }
}
set port_names [lsort $port_names]

# Model pins against the netlist's ports
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
set lib_pins {}
foreach {match name} [regexp -all -inline -- {\n\s*pin\s*\(\s*"?([^")]+)} $lib_text] {
  lappend lib_pins $name
}
puts "handoff: $lib_file has [llength $lib_pins] pins, the netlist [llength $port_names] ports"
if { [lsort $lib_pins] ne $port_names } {
  error "handoff: the $view model's pins differ from the netlist's ports"
}

# The abstract, netlist and pin order do not depend on the corner, so the SS session alone
# writes them.
if { $corner ne "SS" } {
  exit
}

# Constraints as this session resolved them, so that the parent needs none of our Tcl. The
# port budgets come out as plain delays from the tree's mean arrival, and set_driving_cell is
# left out, as in the timing models.
write_sdc -no_timestamp $out_dir/$design.sdc

# Abstract
# Every layer that the block uses is blocked over the die, so the parent routes around it. M9
# holds nothing but the VDD and VSS straps, which are the supply pins, so its blockage is taken
# out again: left in, it would cover the pins that the parent's grid must reach.
set lef_file $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full

set handle [open $lef_file.full]
set lef_lines [split [read $handle] "\n"]
close $handle
file delete $lef_file.full
set kept {}
set section ""
set layer ""
set pin ""
set pin_layers {}
set supply_pins {}
foreach line $lef_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set section pin
    }
    OBS {
      set section obs
      set layer ""
    }
    USE {
      if { [lindex $words 1] in {POWER GROUND} } {
        lappend supply_pins $pin
      }
    }
    LAYER {
      set layer [lindex $words 1]
      if { $section eq "pin" } {
        dict lappend pin_layers $pin $layer
      }
    }
    END {
      if { $section eq "pin" && [lindex $words 1] eq $pin } {
        set section ""
      } elseif { $section eq "obs" && [llength $words] == 1 } {
        set section ""
      }
    }
  }
  if { $section eq "obs" && $layer eq "M9" && [lindex $words 0] in {LAYER RECT} } {
    continue
  }
  lappend kept $line
}
set handle [open $lef_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# Abstract pins against the netlist's ports: signal pins on M4 to M6, supplies on M9
set signal_pins [lsort [dict keys [dict remove $pin_layers {*}$supply_pins]]]
puts "handoff: $lef_file has [llength $signal_pins] signal pins and supplies [lsort $supply_pins]"
if { $signal_pins ne $port_names } {
  error "handoff: the abstract's signal pins differ from the netlist's ports"
}
dict for {pin layers} $pin_layers {
  if { $pin in $supply_pins } {
    set allowed {M9}
  } else {
    set allowed {M4 M5 M6}
  }
  foreach layer $layers {
    if { $layer ni $allowed } {
      error "handoff: abstract pin $pin is on $layer"
    }
  }
}

# Netlist without physical-only cells
# Taps, fillers and decaps have no signal pin, and a parent's netlist has no use for them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 || [$master getType] eq "CORE_WELLTAP" } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v

# Pin order
# Each pin's edge, its order along that edge (south to north, or west to east), its layer and
# the centre of its shape in um.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$box xMin] <= [$die xMin] } {
    set edge west
    set along $y
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
    set along $y
  } elseif { [$box yMin] <= [$die yMin] } {
    set edge south
    set along $x
  } else {
    set edge north
    set along $x
  }
  lappend rows [list $edge $along [[$box getTechLayer] getName] $x $y [$bterm getName]]
}
set handle [open $out_dir/$design.pin_order w]
puts $handle "# edge, order along the edge, layer, x and y of the centre in um, pin"
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along layer x y name
    puts $handle [format "%s\t%d\t%s\t%.3f\t%.3f\t%s" $edge [incr order] $layer \
      [expr {double($x) / $units}] [expr {double($y) / $units}] $name]
  }
}
close $handle
puts "handoff: pin order of [llength $rows] pins"
