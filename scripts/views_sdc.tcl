# =============================================================================
# views_sdc.tcl  Mode constraints read on the final database
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value VIEWS_DB]]
set sdc_file [need_file [env_value VIEWS_SDC]]

foreach lib [env_value VIEWS_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database

set ::clock_tree_built 1
source $sdc_file

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "sdc: $sdc_file defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "sdc: clock [get_name $clock] is not propagated"
  }
}
puts "sdc: $sdc_file read, clocks $clocks"
