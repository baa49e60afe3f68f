# ==============================================================================
# margin_sta.tcl    Setup failures of one mode after extraction
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value MARGIN_DB]]
set spef     [need_file [env_value MARGIN_SPEF]]
set mode     [env_value MARGIN_MODE]
set report   [env_value MARGIN_REPORT]

foreach lib [env_value MARGIN_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
read_spef $spef
set unannotated [check_annotation "margin $mode"]

# The SDC places the port budgets at the mean clock arrival, which it measures
# when it is read, so the parasitics go in first.
set ::clock_tree_built 1
foreach sdc [env_value MARGIN_SDC] {
  read_sdc [need_file $sdc]
}

report_checks -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 3 > $report
need_file $report

puts [format "margin %s: worst setup slack %.3f ns, %d failing endpoints, %d unloaded drivers unannotated" \
  $mode [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] $unannotated]
