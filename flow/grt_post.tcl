# ==============================================================================
# grt_post.tcl    Antenna repair and margin report after global route
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]

# The ratio margin leaves room for the detours of detailed routing, so that
# the repair after it seldom has to run the router again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] margin_report.tcl]
cpmd_margin_report "global route" $::env(CPMD_GRT_SETUP_MARGIN) \
  $::env(REPORTS_DIR)/5_1_grt_margin.rpt
