# After global placement: scan chains and supply checks

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  error "placed: [llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
