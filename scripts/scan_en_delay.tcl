# scan_en tree delay of the routed netlist at one corner, without derate:
# CORNER=SS|FF [LAYOUT=folder of catmint_fru.v and .spef] sta -exit scripts/scan_en_delay.tcl
set corner $::env(CORNER)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/flow/final"}]
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/$macro.lib
}
read_verilog $layout/catmint_fru.v
link_design catmint_fru
read_spef $layout/catmint_fru.spef
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_load 4 [all_outputs]
puts "corner $corner"
report_checks -from [get_ports scan_en] -path_delay max -digits 1 -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay max -digits 1
