# Clock report of the routed design at one corner, from its extracted parasitics
#
# One corner's Liberty is loaded in each session (FRU_LIBS), so that the early and late figures
# both belong to that corner.

foreach lib $::env(FRU_LIBS) {
  read_liberty $lib
}
read_db $::env(FRU_ODB)

set ::clock_tree_built 1
read_sdc $::env(FRU_FUNC_SDC)
read_spef $::env(FRU_SPEF)

source [file join [file dirname [info script]] clock_report.tcl]
fru_clock_report $::env(FRU_REPORT) "extraction ($::env(FRU_CORNER))"
