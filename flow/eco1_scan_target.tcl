# ECO 1 target netlist: the patched synthesis with the scan of the start layout
#
# The netlist update pairs registers by name and keeps what still carries the same signal, so the
# target must hold the start layout's scan flops and chains. Flops of the start layout become scan
# flops and are stitched in the start layout's chain order. Flops that only the patch has stay plain
# here and are made scan flops and stitched after they are placed.

set block [ord::get_db_block]
set db [ord::get_db]

# start chains
set chains [dict create]
set handle [open $::env(FRU_START_CHAINS)]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [split $line "\t"] chain clock position name
  dict lappend chains $chain $name
}
close $handle

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# scan swap of the chained flops
set swapped 0
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco scan target: chained flop $name is not in the patched netlist"
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix] } {
      error "eco scan target: $name is a $master, not a plain flop with QN"
    }
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set result [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SE] connect $scan_enable
    if { $result ne "NULL" } {
      [$scan_flop findITerm QN] connect $result
    }
    incr swapped
  }
}

# chains in the start order
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
dict for {chain names} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, so the port gets a net and a buffer of its own.
  set port_net [$scan_out getNet]
  if { $port_net ne "NULL" } {
    $scan_out disconnect
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}

# flops of the patch alone
set new_flops {}
foreach inst [$block getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    lappend new_flops [$inst getName]
  }
}
puts "eco scan target: $swapped flops swapped and stitched in [dict size $chains] chains,\
  [llength $new_flops] new flops left plain"
set handle [open $::env(FRU_NEW_FLOPS) w]
foreach name [lsort $new_flops] {
  puts $handle $name
}
close $handle
