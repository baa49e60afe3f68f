# ==============================================================================
# eco_setup.tcl    Setup closure by cell sizing on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The procedures, extraction rules and router settings of the ECO stage are
# taken from its script without running its steps
set eco_script [open [file join [file dirname [info script]] eco.tcl] r]
set command ""
foreach line [split [read $eco_script] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {[regexp {^(proc |set (cut_ohms|rc_rules|route_args|::antenna_seen|::split_midpoints) |append_env_var route_args |lappend route_args )} $words]} {
    eval $words
  }
}
close $eco_script

set block   [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco_setup
set started [clock seconds]
file mkdir $eco_dir
set route_args [lreplace $route_args 1 1 $::env(REPORTS_DIR)/5_2_eco_setup_drc.rpt]

# ==============================================================================
# Supplies
# ==============================================================================

# global_connect leaves dont_touch cells alone, so the spare gates, which
# are inserted after global placement and kept from the resizer, had no
# supply connection (run R13, 3,608 pins). They are connected with the
# block's rules and kept dont_touch.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net after global_connect"
}
utl::info FLW 995 "ECO: supplies of [llength $untouched] dont_touch cells connected."

# ==============================================================================
# Rounds
# ==============================================================================

# Buffers that the timing repair inserts on extracted parasitics are routed
# slower than it estimates them (run R13), so these rounds only size cells
# and swap pins on the paths that miss setup. Buffer removal stops on nets
# whose global routes are stale (RSZ-0074). Hold repair may still add delay
# cells.
# Rounds end once setup at ss is met with this much to spare, or after the
# last round. The sizing margin covers the change from the reroute.
set setup_target  0.0
set sizing_margin 0.15
set last_round    3

set round 0
while {1} {
  orfs_write_db $eco_dir/round_$round.odb
  set spefs [eco_extract $eco_dir/round_$round.odb round_$round]
  estimate_parasitics -placement
  eco_read_parasitics $spefs
  set figures [eco_figures round_$round]
  if {$round == 0} {
    set before $figures
  }
  if {([dict get $figures setup_slow] >= $setup_target &&
       [dict get $figures hold_slow] >= 0 && [dict get $figures hold_fast] >= 0) ||
      $round == $last_round} {
    break
  }
  incr round

  # Changed nets are estimated from Steiner trees, and every other net keeps
  # its extracted parasitics
  set cells_before       [eco_cells $block]
  set connections_before [eco_connections $block]
  est::set_parasitics_src placement
  log_cmd global_route -start_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_setup_${round}_start.rpt
  log_cmd repair_timing -setup -sequence sizeup,swap -skip_last_gasp -verbose \
    -setup_margin $sizing_margin
  unset_dont_use $::env(KIT_HOLD_CELLS)
  log_cmd repair_timing -hold -verbose \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(KIT_HOLD_CELLS)
  global_connect
  eco_legalize $block $cells_before
  eco_destroy_wires $block $cells_before $connections_before
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_setup_$round.rpt
  eco_detailed_route $block $route_args

  set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
  if {$antennas > 0} {
    set counts [eco_antenna_round $block $eco_dir/round_${round}_antenna.rpt $route_args \
      setup_${round}_antenna]
    utl::info FLW 994 "ECO setup round $round: [dict get $counts diodes] antenna diodes and [dict get $counts buffers] antenna buffers inserted."
  }
}

if {![design_is_routed]} {
  error "Design has unrouted nets after the setup ECO."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ==============================================================================
# Report
# ==============================================================================

set rows {
  setup_slow "Setup WNS at ss (ns)"
  setup_fast "Setup WNS at ff (ns)"
  hold_slow  "Hold WNS at ss (ns)"
  hold_fast  "Hold WNS at ff (ns)"
  slew_slow  "Max slew violators at ss"
  cap_slow   "Max capacitance violators at ss"
  clock_slew "Worst clock-pin slew at ss (ns)"
  spread     "core_clk spread at ss (ns)"
  antennas   "Nets over the antenna ratio"
}
set report [open $::env(REPORTS_DIR)/5_2_eco_setup.rpt w]
puts $report [format "%-34s %10s %10s" Figure Before After]
foreach {key label} $rows {
  puts $report [format "%-34s %10s %10s" $label [dict get $before $key] [dict get $figures $key]]
}
puts $report ""
puts $report [format "%-34s %10d" "Sizing rounds" $round]
puts $report [format "%-34s %10d" "Run time (s)" [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_eco_setup.rpt]
