# Later clock for the registers named in FRU_LATE_CLOCK: the cells of FRU_LATE_CLOCK_CELLS in a
# row on each leaf net of the tree, ahead of their clock pins. Run after the tree and before
# timing repair.

proc fru_late_clock {patterns cells} {
  set clock_pins {}
  foreach pattern $patterns {
    set registers [get_cells $pattern]
    if {[llength $registers] == 0} {
      error "late clock: $pattern names no register"
    }
    foreach register $registers {
      set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
      if {[llength $clock_pin] != 1} {
        error "late clock: [get_full_name $register] has no single clock pin"
      }
      lappend clock_pins $clock_pin
    }
  }

  # Each round groups the pins by the net that now drives them, so a second cell goes behind the first.
  foreach cell $cells {
    set leaf_pins [dict create]
    foreach clock_pin $clock_pins {
      dict lappend leaf_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict for {net pins} $leaf_pins {
      insert_buffer -buffer_cell $cell -load_pins $pins
    }
    puts "late clock: [llength $clock_pins] registers behind [dict size $leaf_pins] $cell"
  }
}
