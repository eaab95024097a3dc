# Scan swap: every flop becomes the scan flop of the same drive and Vt, under its own name

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set inverted 0
set unswappable {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  if { [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix] } {
    set twin SDFHx${drive}_$suffix
    set output QN
  } elseif { [regexp {^DFFLQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix] } {
    set twin SDFLx${drive}_$suffix
    set output QN
  } elseif { [regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $master -> suffix] } {
    set twin SDFHx4_$suffix
    set output Q
  } else {
    if { [regexp {^(DFF|DHL|DLL|ASYNC)} $master] } {
      lappend unswappable "[$inst getName] ($master)"
    }
    continue
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set result [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped

  if { $result eq "NULL" } {
    continue
  }

  # The scan twins have only QN, so a Q flop gets an inverter behind it.
  if { $output eq "QN" } {
    [$scan_flop findITerm QN] connect $result
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $result
    incr inverted
  }
}

if { [llength $unswappable] > 0 } {
  error "scan swap: no scan twin for [llength $unswappable] flops, such as [lrange $unswappable 0 4]"
}
puts "scan swap: $swapped flops replaced by scan flops, $inverted of them with an inverter on Q"

# Exceptions that name the flops' pins went with the old instances, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
