# ==============================================================================
# global_route.tcl    Global route of the clock-tree database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The flow's own step ends with an incremental route for power recovery that
# reroutes nothing here but stops on any overflowing cell (GRT-0116 in run
# R7, 16 cells along the macros' top edges). Repair and antenna diodes follow
# in the hook, whose incremental routes allow congestion.
source_step_tcl POST GLOBAL_ROUTE

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
