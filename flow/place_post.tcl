# ==============================================================================
# place_post.tcl    Scan stitching and checks after global placement
# ==============================================================================

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Capture registers free for legalization
# ------------------------------------------------------------------------------

source [file join $flow_dir capture_registers.tcl]
foreach entry [capture_registers $block] {
  [lindex $entry 2] setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Before the stitching, so that the spare flops join the chains
source [file join $flow_dir spares.tcl]
cpmd_spares::insert $block
cpmd_spares::report $block $::env(REPORTS_DIR)/3_3_spares.rpt

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join $flow_dir scan_stitch.tcl]
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM pin buffers
# ------------------------------------------------------------------------------

# insert_buffer stops on parasitics older than the stitching (EST-0104)
source [file join $flow_dir macro_buffers.tcl]
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Spare flop outputs
# ------------------------------------------------------------------------------

cpmd_spares::buffer_flops $block sky130_fd_sc_hd__buf_2
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

source [file join $flow_dir check_constraints.tcl]

# ------------------------------------------------------------------------------
# Setup margin at placement
# ------------------------------------------------------------------------------

# Endpoints under the margin are the ones expected to fail later; the run
# record compares them with the failures after extraction.
source [file join $flow_dir margin_report.tcl]
cpmd_margin_report "global placement" $::env(CPMD_PLACE_SETUP_MARGIN) \
  $::env(REPORTS_DIR)/3_3_place_margin.rpt

set ::cpmd_stage 3_3_place_gp
source [file join $flow_dir cell_count.tcl]
