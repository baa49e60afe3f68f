# ==============================================================================
# cts_post.tcl    Clock structure after the tree, constraints, then repair
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

# Port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the functional SDC is read again with the tree marked
# built. Scan enable and test mode are left free, so that the shift paths get
# hold repair too.
cpmd_clk::add_root_buffers
set ::clock_tree_built 1
source $::env(CPMD_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
cpmd_clk::refresh

# SRAM clock pins on the ram_clk register tree, through buffers that end
# beside each macro pin and arrive with the registers of that clock
cpmd_clk::attach_sram_clocks
cpmd_clk::refresh

# Far sinks off their leaves, then the core_clk groups to one insertion delay
# and axil_clk to the mean of every core_clk sink, at the slow corner. The
# slew limit at ss is the clock-pin limit of 150 ps at typical, scaled by 1.5
# between the corners and less a margin for routing.
cpmd_clk::split_slow_leaves 0.20
cpmd_clk::refresh
cpmd_clk::balance
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
cpmd_clk::refresh

# The SDC again: the mean arrival that the port budgets count from has moved
source $::env(CPMD_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
cpmd_clk::refresh
cpmd_clk::report "balanced and legal"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair with the clock-tree setup margin (runs record, Setup margins by
# stage) and the hold margin of the flow configuration
repair_timing_helper -setup_margin $::env(CPMD_CTS_SETUP_MARGIN)
detailed_placement

# Buffer strings left by the repair out, then a second pass without buffering
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[cpmd_rebuffer_chains]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -setup_margin $::env(CPMD_CTS_SETUP_MARGIN) -skip_buffering
  detailed_placement
}
check_placement -verbose

cpmd_clk::refresh
cpmd_clk::report "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] margin_report.tcl]
cpmd_margin_report "clock tree" $::env(CPMD_CTS_SETUP_MARGIN) \
  $::env(REPORTS_DIR)/4_1_cts_margin.rpt
