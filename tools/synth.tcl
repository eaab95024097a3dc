# Synthesis of catmint_fru at the slow corner: gatesyn tools/synth.tcl, run from the project root.

set top catmint_fru
set design_file [expr {[info exists ::env(SYNTH_DESIGN)] ? $::env(SYNTH_DESIGN) : "design.json"}]
set out_dir [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/catmint_fru.func.sdc"}]
set_thread_count $threads
file mkdir $out_dir

# Sources, as design.json lists them for every tool
set handle [open $design_file]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
  error "$design_file has no files list"
}
set rtl_files [regexp -all -inline {[^\s",]+} $listed]

set handle [open $out_dir/rtl_files.txt w]
puts $handle [join $rtl_files "\n"]
close $handle

# Standard cells, slow corner
# SLVT comes without its SEQ library, where every cell is barred. Its share stays far under
# the cap, because synthesis weighs the leakage of the faster twins.
set kit $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    if {$vt eq "SLVT" && $group eq "SEQ"} continue
    set found [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one $group $vt slow library, found: $found" }
    lappend cell_libs {*}$found
  }
}

# Approved cells only
# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQNx1 has asynchronous pins, so flops map to
# DFFHQN, which the flow swaps for SDFH. The scan flops themselves wait for that swap.
set handle [open build/cells/dont_use.txt]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*
read_liberty -dont_use $dont_use {*}$cell_libs

# SRAM macros last, since the first library sets the units
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Wires
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef -library $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef -library $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Registers keep their RTL names and polarity, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate whose enable is tied high would otherwise be removed.
set_dont_touch [get_cells *.u_icg]

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_cell_usage > $out_dir/cells.txt

# Cell count and area, with macros, buffers and ties counted apart
set count [dict create cells 0 macros 0 buffers 0 ties 0 flops 0]
set cell_area 0.0
foreach cell [get_cells *] {
  dict incr count cells
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr count macros
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[string match TIE* $master]} {
    dict incr count ties
  } elseif {[string match DFF* $master]} {
    dict incr count flops
  }
}
set logic [expr {[dict get $count cells] - [dict get $count macros] - [dict get $count buffers] - [dict get $count ties]}]
set handle [open $out_dir/stats.txt w]
puts $handle "cells              [dict get $count cells]"
puts $handle "macros             [dict get $count macros]"
puts $handle "buffers            [dict get $count buffers]"
puts $handle "ties               [dict get $count ties]"
puts $handle "logic cells        $logic (neither macro, buffer nor tie)"
puts $handle "flops              [dict get $count flops]"
puts $handle [format "standard cell area %.1f um2" $cell_area]
close $handle
report_design_area >> $out_dir/stats.txt
report_worst_slack -max >> $out_dir/stats.txt
