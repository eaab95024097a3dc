# Worst setup and hold paths of the routed design, one corner and one mode a session

# Inputs
set corner $::env(FRU_CORNER)
set mode $::env(FRU_MODE)
set out_dir $::env(FRU_OUT)
set count [expr {[info exists ::env(FRU_COUNT)] ? $::env(FRU_COUNT) : 10}]
file mkdir $out_dir
set prefix [file join $out_dir ${mode}_$corner]

# Design
suppress_message STA 1212
foreach lef $::env(FRU_LEFS) {
  read_lef $lef
}
foreach lib $::env(FRU_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FRU_NETLIST)
link_design catmint_fru

# Constraints
# The SPEF goes in first because the SDC picks its port reference pins from the propagated
# clock arrivals. It is read again afterwards, as in the sign-off timing, because the timer
# keeps the reduced net models that it built for those arrivals and a later load would miss them.
read_spef $::env(FRU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FRU_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FRU_SPEF)

# Summary
report_parasitic_annotation > $prefix.annotation
set summary [open $prefix.summary w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.3f [worst_slack -max]]"
puts $summary "hold_wns_ps [format %.3f [worst_slack -min]]"

# Register inputs without a hold check
# An unconstrained pin has an infinite slack, which the timer writes as INF or as a huge number.
set untimed [dict create SI 0 D 0 other 0]
set counted [dict create SI 0 D 0 other 0]
foreach pin [all_registers -data_pins] {
  set kind [lindex [split [get_full_name $pin] /] end]
  if {$kind ni {SI D}} {
    set kind other
  }
  dict incr counted $kind
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    dict incr untimed $kind
  }
}
foreach kind {SI D other} {
  puts $summary "untimed_[string tolower $kind] [dict get $untimed $kind] of [dict get $counted $kind]"
}
close $summary

# Worst paths
# group_path_count counts per path group (capture clock, gating, asynchronous), so each group
# gives its own worst and the report script takes the worst over all of them. One path per
# endpoint is the default.
report_checks -path_delay max -group_path_count $count -format json -digits 6 > $prefix.setup.json
report_checks -path_delay min -group_path_count $count -format json -digits 6 > $prefix.hold.json

# Hold buffer sample
# Each line of FRU_SAMPLE names a class, the first buffer of a hold-buffer chain and the
# endpoint that the chain feeds, or - where it feeds logic. The worst hold path through the
# buffer's input (to that endpoint) is reported, so its buffers can be taken out again later.
if {[info exists ::env(FRU_SAMPLE)] && $::env(FRU_SAMPLE) ne ""} {
  set sample_file $prefix.sample.json
  file delete $sample_file
  set sample [open $::env(FRU_SAMPLE)]
  while {[gets $sample line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign $line class through endpoint
    set through_pin [get_pins -quiet $through]
    set ends {}
    if {$endpoint ne "-"} {
      set ends [list -to [get_pins -quiet $endpoint]]
    }
    if {[llength $through_pin] != 1 || ($ends ne {} && [llength [lindex $ends 1]] != 1)} {
      error "worst_paths: sample line '$line' names no single pin"
    }
    report_checks -path_delay min -through $through_pin {*}$ends -format json -digits 6 >> $sample_file
  }
  close $sample
}

puts "worst_paths: $mode $corner done"
