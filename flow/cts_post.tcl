# After the clock tree: port budgets from the tree, timing repair in both modes, clock report
#
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again here (::clock_tree_built = 1) and the
# flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING = 1).

set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir modes.tcl]

# SRAM clocks one level up the tree
# The tree gives every macro clock pin a buffer of its own. That buffer moves to the net above
# its driver, so the macros take the clock one buffer stage ahead of the registers around them.
# Their inputs need 50 ps of hold at every corner, which then takes fewer delay cells, and the
# read paths, which start at the macros, gain what the write paths lose. The specification's
# Clocking section gives the figures.
proc fru_clock_cell_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  error "cts_post: clock cell [$inst getName] has no input net"
}

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set leaf_net [[$inst findITerm clk] getNet]
  set leaf_driver [$leaf_net getFirstOutput]
  if { $leaf_driver eq "NULL" || [llength [$leaf_net getITerms]] != 2 } {
    error "cts_post: the clock pin of [$inst getName] does not have a buffer of its own"
  }
  set leaf_buffer [$leaf_driver getInst]
  set leaf_input [fru_clock_cell_input $leaf_buffer]
  set parent_driver [[$leaf_input getNet] getFirstOutput]
  if { $parent_driver eq "NULL" } {
    error "cts_post: the clock buffer of [$inst getName] is driven by no cell"
  }

  # The cell that is passed by must not invert, or the macro would take the falling edge.
  set parent [$parent_driver getInst]
  set lib_cell [lindex [get_lib_cells -quiet */[[$parent getMaster] getName]] 0]
  if { $lib_cell eq "" || ![get_property $lib_cell is_buffer] } {
    error "cts_post: [$parent getName] ([[$parent getMaster] getName]) above [$inst getName] is not a buffer"
  }
  set upper_net [[fru_clock_cell_input $parent] getNet]
  $leaf_input disconnect
  $leaf_input connect $upper_net
  puts "cts_post: [$inst getName] clock buffer [$leaf_buffer getName] moved up to [$upper_net getName]"
  incr moved
}
if { $moved == 0 } {
  error "cts_post: no SRAM macro found"
}

fru_read_mode func
fru_repair_scan_enable placement
fru_check_hold_coverage "func, placement"
repair_timing_helper {*}[fru_hold_repair_args]
fru_repair_shift_hold placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $flow_dir clock_report.tcl]
fru_clock_report $::env(REPORTS_DIR)/clock_tree_cts.rpt placement
write_def $::env(RESULTS_DIR)/4_cts.def
