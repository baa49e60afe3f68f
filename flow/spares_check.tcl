# ==============================================================================
# spares_check.tcl    Spare cells unchanged since their insertion
# ==============================================================================

source [file join [file dirname [info script]] spares.tcl]

set block  [ord::get_db_block]
set errors [cpmd_spares::compare $block $::env(REPORTS_DIR)/3_3_spares.rpt]
set count  [cpmd_spares::report $block $::env(REPORTS_DIR)/spares.rpt]

foreach line [lrange $errors 0 9] {
  utl::warn FLW 945 "Spare cell: $line."
}
if {$errors ne {}} {
  utl::error FLW 946 "[llength $errors] spare cell differences from global placement."
}
utl::info FLW 947 "$count spare cells in place with their masters, listed in $::env(REPORTS_DIR)/spares.rpt."
