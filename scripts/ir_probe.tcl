# Static drop of one supply net under a given feed, for finding where the drop sits.
# openroad -no_init -exit scripts/ir_probe.tcl, with IR_ODB, IR_POWER (instances.tsv of the
# sign-off power check), IR_NET, IR_FEED (lines of: layer x y size, in um), IR_OUT (voltage CSV),
# and optionally IR_SCALE (pairs of layer and factor on its resistance).
read_db $env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# kit resistances, ohm a square and ohm a cut, as the sign-off drop check takes them
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
if {[info exists env(IR_SCALE)]} {
  foreach {layer factor} $env(IR_SCALE) {
    set object [$tech findLayer $layer]
    $object setResistance [expr {[$object getResistance] * $factor}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance powers, with the specification's SRAM power added to each macro
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set macro_watts [dict create fakeram7_256x256 0.003 fakeram_256x128 0.003 fakeram7_64x256 0.0015]
set file [open $env(IR_POWER)]
gets $file
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {[dict exists $macro_watts $cell]} { set total [expr {$total + [dict get $macro_watts $cell]}] }
  if {$total == 0} continue
  if {![dict exists $by_name $name]} { error "no instance $name in $env(IR_ODB)" }
  psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $total
  incr count
}
close $file
puts "instances with power: $count"

# The solver feeds a net over its pins, so the pins become wires and the feed points the pins.
set net [$block findNet $env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set file [open $env(IR_FEED)]
while {[gets $file line] >= 0} {
  lassign $line layer x y size
  set half [expr {round($size * 500)}]
  set x [expr {round($x * 1000)}]
  set y [expr {round($y * 1000)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
close $file
$pin setPlacementStatus FIRM

analyze_power_grid -net $env(IR_NET) -voltage_file $env(IR_OUT)
