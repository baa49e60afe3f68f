# ==============================================================================
# eco.tcl    Timing, slew and antenna ECO on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] grt_pre.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block    [ord::get_db_block]
set eco_dir  $::env(OBJECTS_DIR)/eco
set started  [clock seconds]
file mkdir $eco_dir
file delete $::env(REPORTS_DIR)/5_2_eco.rpt

# ==============================================================================
# Parasitics
# ==============================================================================

# The cut resistances of the PDK, which the OpenRCX rules leave out
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

set rc_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Each corner is extracted in an OpenROAD session of its own from a written
# database. extract_parasitics keeps one process corner a session, and the
# cut resistances set there must not reach the database that this stage
# writes.
proc eco_extract {odb stem} {
  global eco_dir cut_ohms rc_rules
  set sessions {}
  dict for {corner rules} $rc_rules {
    set spef $eco_dir/${stem}_$corner.spef
    file delete $spef
    set script [open $eco_dir/${stem}_$corner.tcl w]
    puts $script "read_db $odb"
    puts $script "foreach {layer ohms} {$cut_ohms} {"
    puts $script "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
    puts $script "}"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $rules"
    puts $script "write_spef $spef"
    close $script
    set command [list $::env(OPENROAD_EXE) -no_splash -no_init -threads 1 -exit \
      $eco_dir/${stem}_$corner.tcl 2>@1]
    lappend sessions $corner $spef [open |$command r]
  }
  set spefs {}
  foreach {corner spef session} $sessions {
    set log [open $eco_dir/${stem}_$corner.log w]
    puts -nonewline $log [read $session]
    close $log
    if {[catch {close $session} message]} {
      error "Extraction at the $corner corner failed ($eco_dir/${stem}_$corner.log): $message"
    }
    if {[catch {exec grep -q -m1 {^\*D_NET} $spef}]} {
      error "Extraction at the $corner corner wrote no net ($spef)"
    }
    dict set spefs $corner $spef
  }
  return $spefs
}

proc eco_read_parasitics {spefs} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}

# ==============================================================================
# Figures
# ==============================================================================

proc eco_count_lines {file pattern} {
  set count 0
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp $pattern $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

# Worst slack at one corner from the timer's end-point report
proc eco_worst_slack {corner delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $corner \
    -group_path_count 1 -format end -digits 3
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "No end point in the $delay report at the $corner corner"
  }
  return $worst
}

proc eco_figures {stem} {
  global eco_dir
  set figures [dict create \
    setup_slow [eco_worst_slack slow max] \
    setup_fast [eco_worst_slack fast max] \
    hold_slow  [eco_worst_slack slow min] \
    hold_fast  [eco_worst_slack fast min]]
  foreach corner {slow fast} {
    set file $eco_dir/${stem}_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner -no_line_splits > $file
    dict set figures slew_$corner [eco_count_lines $file {\(VIOLATED\)$}]
    set file $eco_dir/${stem}_cap_$corner.rpt
    report_check_types -max_capacitance -violators -scenes $corner -no_line_splits > $file
    dict set figures cap_$corner [eco_count_lines $file {\(VIOLATED\)$}]
  }
  dict set figures antennas [check_antennas -report_file $eco_dir/${stem}_antenna.rpt]
  puts "ECO figures, $stem: $figures"
  return $figures
}

# ==============================================================================
# Snapshots
# ==============================================================================

# Master and placement of every cell, and the pins of every signal net
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_connections {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap term [$net getITerms] {$term getName}]
    lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# ==============================================================================
# Antenna repair
# ==============================================================================

# Each pin over the ratio in a check_antennas report, with its worst partial
# ratio and the limit that it missed
proc eco_antenna_pins {report} {
  set pins {}
  set pin ""
  set ratio 0
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> limit]} {
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 0] < $ratio} {
        dict set pins $pin [list $ratio $limit]
      }
    }
  }
  close $stream
  return $pins
}

proc eco_find_iterm {block name} {
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm [string map {\\ {}} $name]]
  }
  if {$term eq "NULL"} {
    error "Antenna report names pin $name, which is not in the block"
  }
  return $term
}

proc eco_new_name {block stem} {
  set index [llength [$block getInsts]]
  while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_$index] ne "NULL"} {
    incr index
  }
  return ${stem}_$index
}

proc eco_add_diode {block net x y} {
  set master [[ord::get_db] findMaster $::env(CPMD_ECO_DIODE_CELL)]
  set diode [odb::dbInst_create $block $master [eco_new_name $block eco_diode]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  return $diode
}

# A diode raises the side-area limit by about 170 (0.4347 um2 of diffusion
# on the kit's PWL, from at least 2,609 once any diffusion is joined). A pin
# whose ratio is beyond that gets a buffer of its own beside it, with a diode
# on the buffer's input, because its input gate (0.74 um2 for buf_8) carries
# the long wire at a ratio many times lower. Clock nets get diodes only.
proc eco_repair_antennas {block report} {
  set counts [dict create diodes 0 buffers 0]
  dict for {name figures} [eco_antenna_pins $report] {
    lassign $figures ratio limit
    set term [eco_find_iterm $block $name]
    set net  [$term getNet]
    set box  [$term getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {0.85 * (max($limit, 2609.0) + 170.0)}]
    if {$ratio <= $reach || [$net getSigType] eq "CLOCK"} {
      eco_add_diode $block $net $x $y
      dict incr counts diodes
      continue
    }
    set buffer [eco_new_name $block eco_antenna_buf]
    insert_buffer -buffer_cell $::env(CPMD_ECO_ANTENNA_BUFFER) \
      -load_pins [get_pins [string map {\\ {}} $name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    eco_add_diode $block $net $x $y
    dict incr counts buffers
    dict incr counts diodes
  }
  return $counts
}

# ==============================================================================
# Legalization and wires
# ==============================================================================

# Only new and resized cells move. Every other cell is locked for the
# placer and then set PLACED again.
proc eco_legalize {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed, or that touches a cell that was
# added, resized or moved
proc eco_destroy_wires {block cells_before connections_before} {
  set changed {}
  dict for {name pins} [eco_connections $block] {
    if {![dict exists $connections_before $name] ||
        [dict get $connections_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name cell} [eco_cells $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 980 "ECO: wires of $destroyed of [dict size $changed] changed nets destroyed."
  return $destroyed
}

# ==============================================================================
# Detailed route
# ==============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1

# ==============================================================================
# Before
# ==============================================================================

eco_read_parasitics [eco_extract $::env(RESULTS_DIR)/5_2_drt.odb before]
report_worst_slack -max
report_worst_slack -min
report_tns
set before [eco_figures before]
dict set before markers \
  [eco_count_lines $::env(REPORTS_DIR)/5_route_drc.rpt {^violation type: }]

# ==============================================================================
# Repair
# ==============================================================================

set cells_before       [eco_cells $block]
set connections_before [eco_connections $block]

# Changed nets are estimated from Steiner trees, and every other net keeps
# its extracted parasitics
est::set_parasitics_src placement
log_cmd global_route -start_incremental

# Antenna repair first, so that timing repair sees its buffers. They are
# kept from the resizer until the repair is done.
set counts [eco_repair_antennas $block $eco_dir/before_antenna.rpt]
utl::info FLW 981 "ECO: [dict get $counts diodes] antenna diodes and [dict get $counts buffers] antenna buffers inserted."
# insert_buffer puts each buffer in its load's module and appends a number,
# so the buffers are found by a pattern
set antenna_buffers {}
foreach inst [$block getInsts] {
  if {[string match *eco_antenna_buf_* [$inst getName]]} {
    lappend antenna_buffers $inst
    $inst setDoNotTouch 1
  }
}

log_cmd repair_design -verbose \
  -slew_margin $::env(CPMD_ECO_SLEW_MARGIN) \
  -cap_margin $::env(CPMD_ECO_CAP_MARGIN)
log_cmd repair_timing -setup -skip_buffer_removal -verbose \
  -setup_margin $::env(CPMD_ECO_SETUP_MARGIN)

# Delay cells are released for hold repair only
unset_dont_use $::env(KIT_HOLD_CELLS)
log_cmd repair_timing -hold -verbose \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(KIT_HOLD_CELLS)

foreach inst $antenna_buffers {
  $inst setDoNotTouch 0
}
global_connect

eco_legalize $block $cells_before
eco_destroy_wires $block $cells_before $connections_before
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

log_cmd detailed_route {*}$route_args

# ==============================================================================
# Antenna rounds
# ==============================================================================

set round 1
set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
while {$antennas > 0 && $round < $::env(CPMD_ECO_ANTENNA_ROUNDS)} {
  set cells_before       [eco_cells $block]
  set connections_before [eco_connections $block]
  log_cmd global_route -start_incremental
  set counts [eco_repair_antennas $block $eco_dir/round_${round}_antenna.rpt]
  utl::info FLW 982 "ECO round [expr {$round + 1}]: [dict get $counts diodes] antenna diodes and [dict get $counts buffers] antenna buffers inserted."
  global_connect
  eco_legalize $block $cells_before
  eco_destroy_wires $block $cells_before $connections_before

  # A second incremental route in one session wrote its congestion report
  # under a garbled name, so only the first round keeps one
  log_cmd global_route -end_incremental -allow_congestion
  log_cmd detailed_route {*}$route_args
  incr round
  set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
}

if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO."
}
orfs_write_db $eco_dir/5_2_route.odb

# ==============================================================================
# After
# ==============================================================================

eco_read_parasitics [eco_extract $eco_dir/5_2_route.odb after]
report_worst_slack -max
report_worst_slack -min
report_tns
set after [eco_figures after]
dict set after markers \
  [eco_count_lines $::env(REPORTS_DIR)/5_2_eco_drc.rpt {^violation type: }]

file copy -force $eco_dir/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.odb

set rows {
  setup_slow "Setup WNS at ss (ns)"
  setup_fast "Setup WNS at ff (ns)"
  hold_slow  "Hold WNS at ss (ns)"
  hold_fast  "Hold WNS at ff (ns)"
  slew_slow  "Max slew violators at ss"
  slew_fast  "Max slew violators at ff"
  cap_slow   "Max capacitance violators at ss"
  cap_fast   "Max capacitance violators at ff"
  antennas   "Nets over the antenna ratio"
  markers    "Detailed-route markers"
}
set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
puts $report [format "%-34s %10s %10s" Figure Before After]
foreach {key label} $rows {
  puts $report [format "%-34s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report [format "%-34s %10d" "Antenna rounds" $round]
puts $report [format "%-34s %10d" "Run time (s)" [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_eco.rpt]
