# ==============================================================================
# grt_post.tcl    Repair with the global-route parasitics, antenna repair and
#                 the margin report after global route
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]

# The flow's own repair after global route is skipped (SKIP_INCREMENTAL_REPAIR),
# since its incremental route stops on a single overflowing cell. The same
# repair runs here, and each incremental route allows congestion and reports
# it, so that the detailed router takes the few cells left over. Each call
# names its congestion report, since the router keeps a pointer to the last
# name that it was given and a call without one writes under a stale name.
proc cpmd_grt_incremental {name} {
  global_route -start_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${name}_start.rpt
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
}

estimate_parasitics -global_routing
puts "Global route, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design_helper
cpmd_grt_incremental post_repair_design

estimate_parasitics -global_routing
repair_timing_helper
cpmd_grt_incremental post_repair_timing

source [file join [file dirname [info script]] buffer_chains.tcl]
if {[cpmd_rebuffer_chains]} {
  cpmd_grt_incremental post_chain_removal
  estimate_parasitics -global_routing
  repair_timing_helper -skip_buffering
  cpmd_grt_incremental post_repair_timing_2
}

# The ratio margin leaves room for the detours of detailed routing, so that
# the repair after it seldom has to run the router again. Without
# -allow_congestion its own incremental route ended on one overflowing cell
# with no routes left (EST-0005 in runs R4 and R5), and the second route
# that followed took a core_clk tree net around the die (0.83 pF).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# After five rounds of antenna repair the router can be left without routes
# (EST-0005 in run R4); the design is then routed again with the diodes.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "Global route lost after antenna repair ($message), routed again"
  global_route -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
  estimate_parasitics -global_routing
}
puts "Global route, after repair and antenna diodes:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
