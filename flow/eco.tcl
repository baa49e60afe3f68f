# ==============================================================================
# eco.tcl    Timing, slew and antenna ECO on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block    [ord::get_db_block]
set eco_dir  $::env(OBJECTS_DIR)/eco
set started  [clock seconds]
file mkdir $eco_dir
file delete $::env(REPORTS_DIR)/5_2_eco.rpt \
  {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion_eco*.rpt]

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
  lassign [eco_clock_slew $::env(CPMD_ECO_CLOCK_SLEW)] worst over
  dict set figures clock_slew [format %.3f $worst]
  dict set figures clock_over $over
  lassign [eco_spread [eco_group_arrivals]] lo hi
  dict set figures spread [format %.3f [expr {$hi - $lo}]]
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
    set term [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$term eq "NULL"} {
    error "Report names pin $name, which is not in the block"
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
#
# A pin named again in a later round keeps its ratio, because the router
# joined its diode above the layer that fails (net26136 on met1 in run R8),
# so it gets the buffer.
set ::antenna_seen [dict create]

proc eco_repair_antennas {block report} {
  global antenna_seen
  set counts [dict create diodes 0 buffers 0]
  set diodes {}

  # Legalization and routing since the last estimate left nets stale
  estimate_parasitics -placement
  dict for {name figures} [eco_antenna_pins $report] {
    lassign $figures ratio limit
    set term [eco_find_iterm $block $name]
    set net  [$term getNet]
    set box  [$term getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {0.85 * (max($limit, 2609.0) + 170.0)}]
    set again [dict exists $antenna_seen $name]
    dict set antenna_seen $name 1
    lappend diodes [list $net $x $y]
    dict incr counts diodes
    if {($ratio <= $reach && !$again) || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins [string map {\\ {}} $name]]
    }
    set buffer [eco_new_name $block eco_antenna_buf]
    insert_buffer -buffer_cell $::env(CPMD_ECO_ANTENNA_BUFFER) -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    dict incr counts buffers
  }

  # Diodes go in after every buffer, since a cell added outside the resizer
  # leaves its net's estimate stale and the resizer then stops (EST-0104)
  foreach diode $diodes {
    eco_add_diode $block {*}$diode
  }
  estimate_parasitics -placement
  return $counts
}

# ==============================================================================
# Slow nets
# ==============================================================================

# Pins over the given slew at ss on the extracted parasitics, as a dict of
# net -> pins. The resizer judges slew on Steiner estimates, which miss the
# detours of long nets around the macros (1.0 ns at a pin estimated under
# 0.75 in run R8), so these nets are split here first. The design limit is
# lowered for the report and set back from the SDC.
proc eco_slow_pins {block limit} {
  set sdc_limit ""
  set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc r]
  while {[gets $stream line] >= 0} {
    regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> sdc_limit
  }
  close $stream
  if {$sdc_limit eq ""} {
    error "No design slew limit in 5_1_grt.sdc"
  }
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition $sdc_limit [current_design]

  set by_net [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    if {[$block findBTerm $name] ne "NULL"} {
      utl::warn FLW 988 "Port $name is over [format %.2f $limit] ns of slew at ss, left to the repair"
      continue
    }
    set term [eco_find_iterm $block $name]
    if {[[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend by_net [$net getName] $term
  }
  return $by_net
}

# Midpoint of every split buffer's net, by buffer name
set ::split_midpoints [dict create]

# Largest distance of a split buffer from its net's midpoint, in um, and the
# buffer's name
proc eco_split_offset {block} {
  set worst 0.0
  set worst_name ""
  dict for {name midpoint} $::split_midpoints {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $midpoint mx my
    set distance [ord::dbu_to_microns [expr {abs($x - $mx) + abs($y - $my)}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

# A buffer halfway between the driver and the slow loads. Where the driver's
# own output is slow, every load moves behind the buffer.
#
# A midpoint that lies over a macro, or in a macro channel without rows, has
# no site near it, and the legalizer takes the buffer to the nearest free
# site at the macro's edge (up to 214 um away on R11's database). The
# midpoints are kept, so that every legalization reports how far the buffers
# lie from them.
proc eco_split_slow_nets {block limit cell} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set count 0
  set over_macro 0
  dict for {name terms} [eco_slow_pins $block $limit] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set loads [lmap load [$net getITerms] {
          expr {[$load isInputSignal] ? $load : [continue]}
        }]
        break
      }
      lappend loads $term
    }
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lassign [$driver getAvgXY] ok dx dy
    set n [llength $loads]
    set x [expr {round(($dx + double($sx) / $n) / 2.0)}]
    set y [expr {round(($dy + double($sy) / $n) / 2.0)}]
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr over_macro
        break
      }
    }
    set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
    set buffer [eco_new_name $block eco_slew_buf]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net]]
    dict set ::split_midpoints [$inst getName] [list $x $y]
    incr count
  }
  utl::info FLW 983 "ECO: $count slow nets split at their midpoint, $over_macro of them over a macro."
  return $count
}

# ==============================================================================
# Clock leaves
# ==============================================================================

# Clock pins over the limit at ss, by net
proc eco_slow_clock_pins {block limit} {
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set term [eco_find_iterm $block [get_full_name $pin]]
      dict lappend by_net [[$term getNet] getName] $term
    }
  }
  return $by_net
}

# A leaf whose sinks see a slow edge is cloned: the sinks fall into two
# clusters, and the cluster farther from the driver moves to a copy of the
# driver placed among them, fed from the same net. The sinks keep their
# level in the tree, so insertion delay barely moves, while each leaf drives
# about half the wire. A clock buffer of the kit drives some 1 ns/pF at tt,
# so the 150 ps clock-pin limit at tt binds a leaf near 0.14 pF.
proc eco_clone_slow_leaves {block limit} {
  set count 0
  dict for {name terms} [eco_slow_clock_pins $block $limit] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__clk* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 984 "Clock net $name is not driven by a clock buffer, so it is not cloned"
      continue
    }
    set source [$driver getInst]
    set input ""
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    set loads [lmap term [$net getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    lassign [$driver getAvgXY] ok dx dy

    # Two clusters, seeded at the driver and at the farthest load
    set far [lindex $loads 0]
    set best -1
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $best} {
        set best $d
        set far $load
      }
    }
    set near_xy [list $dx $dy]
    lassign [$far getAvgXY] ok fx fy
    set far_xy [list $fx $fy]
    for {set pass 0} {$pass < 6} {incr pass} {
      set near {}
      set away {}
      foreach load $loads {
        lassign [$load getAvgXY] ok x y
        set dn [expr {abs($x - [lindex $near_xy 0]) + abs($y - [lindex $near_xy 1])}]
        set df [expr {abs($x - [lindex $far_xy 0]) + abs($y - [lindex $far_xy 1])}]
        if {$df < $dn} {
          lappend away $load
        } else {
          lappend near $load
        }
      }
      foreach side {near away} {
        if {[llength [set $side]] == 0} {
          continue
        }
        set sx 0
        set sy 0
        foreach load [set $side] {
          lassign [$load getAvgXY] ok x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set ${side}_xy [list [expr {$sx / [llength [set $side]]}] [expr {$sy / [llength [set $side]]}]]
      }
    }
    if {[llength $away] == 0 || [llength $near] == 0} {
      continue
    }

    set clone_name [eco_new_name $block eco_clkclone]
    set clone [odb::dbInst_create $block [$source getMaster] $clone_name]
    $clone setLocation {*}$far_xy
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${clone_name}_net]
    $clone_net setSigType CLOCK
    foreach term [$clone getITerms] {
      if {[$term isInputSignal]} {
        $term connect $input
      } elseif {[$term isOutputSignal]} {
        $term connect $clone_net
      }
    }
    foreach load $away {
      $load disconnect
      $load connect $clone_net
    }
    incr count
    utl::info FLW 985 "ECO: leaf $name cloned, [llength $away] of [llength $loads] loads moved."
  }
  return $count
}

# ==============================================================================
# Clock spread
# ==============================================================================

# Arrival figures of every core_clk group at ss
proc eco_group_arrivals {} {
  set figures [dict create]
  dict for {group pins} [cpmd_clk::groups] {
    if {$group eq "axil_clk" || [string match gate:* $group]} {
      continue
    }
    set sinks {}
    foreach pin $pins {
      set master [[[[ord::get_db_block] findITerm $pin] getInst] getMaster]
      if {![string match *__diode_* [$master getName]]} {
        lappend sinks $pin
      }
    }
    dict set figures $group [cpmd_clk::stats $sinks]
  }
  return $figures
}

proc eco_spread {figures} {
  set lo 1e9
  set hi -1e9
  dict for {group stats} $figures {
    lassign $stats n mean min max
    set lo [expr {min($lo, $min)}]
    set hi [expr {max($hi, $max)}]
  }
  return [list $lo $hi]
}

# Groups whose earliest sink lies more than the target below the latest
# core_clk sink get one more buffer below their root cell, so that the nets
# shared with other groups keep their load. It is legalized before it is
# sized, because the rows near the clock pins are full and it can land far
# from its loads. The arrivals are the
# extracted ones, and each buffer's size is chosen by the change that it
# makes on placement estimates, since the wires of the new nets are not
# extracted yet. Every net keeps its estimate from here on, because the
# resizer refuses to work on a mix of estimates and a SPEF read again
# (EST-0104).
proc eco_balance_spread {block target cells_before} {
  set extracted [eco_group_arrivals]
  lassign [eco_spread $extracted] lo hi
  puts [format "core_clk sinks at ss: %.3f to %.3f ns, spread %.3f ns against %.3f" \
          $lo $hi [expr {$hi - $lo}] $target]
  if {$hi - $lo <= $target} {
    return 0
  }
  estimate_parasitics -placement
  set estimated [eco_group_arrivals]
  set roots [cpmd_clk::roots]
  set added 0
  dict for {group stats} $extracted {
    lassign $stats n mean min max
    set need [expr {min($hi - $target - $min, $hi - $max - 0.02)}]
    if {$need < 0.03 || ![dict exists $roots $group]} {
      continue
    }
    set buffers {}
    foreach term [dict get $roots $group] {
      foreach net [cpmd_clk::output_nets [$term getInst]] {
        lappend buffers [$block findInst [cpmd_clk::add_chain_buffer [cpmd_clk::input_loads $net] clkspread]]
      }
    }
    eco_legalize $block $cells_before
    estimate_parasitics -placement
    set base [lindex [dict get $estimated $group] 1]
    set pins [dict get [cpmd_clk::groups] $group]
    set choice ""
    foreach cell $cpmd_clk::size_cells {
      foreach inst $buffers {
        replace_cell [$inst getName] $cell
      }
      estimate_parasitics -placement
      set shift [expr {[lindex [cpmd_clk::stats $pins] 1] - $base}]
      if {[cpmd_clk::load_slew $buffers] <= $cpmd_clk::tree_slew &&
          ($choice eq "" || abs($shift - $need) < abs([lindex $choice 1] - $need))} {
        set choice [list $cell $shift]
      }
    }
    if {$choice eq ""} {
      set choice [list [lindex $cpmd_clk::size_cells end] 0]
    }
    foreach inst $buffers {
      replace_cell [$inst getName] [lindex $choice 0]
    }
    incr added [llength $buffers]
    puts [format "  %-26s %.3f to %.3f ns, %.3f ns asked, %.3f ns by %d %s" $group $min $max \
            $need [lindex $choice 1] [llength $buffers] [lindex $choice 0]]
  }
  estimate_parasitics -placement
  return $added
}

# Worst clock-pin slew at ss and the number of pins over a limit
proc eco_clock_slew {limit} {
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $worst $over]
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
  if {[dict size $::split_midpoints] > 0} {
    lassign [eco_split_offset $block] offset name
    utl::info FLW 991 [format "ECO: split buffers up to %.1f um from their net's midpoint (%s)." \
      $offset $name]
  }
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

# The incremental router can stop with DRT-1231 at a pin of a net whose
# wires it kept, since it builds no new access point there. That net's wires
# are destroyed too and the route is run again.
proc eco_detailed_route {block route_args} {
  for {set attempt 1} {$attempt <= $::env(CPMD_ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    # The error names only its message ID, so the pin is read from the log
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" ||
        ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set iterm [eco_find_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net at $pin after DRT-1231"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "ECO: DRT-1231 at $pin, whose net [$net getName] has no wires left"
    }
    odb::dbWire_destroy $wire
    utl::warn FLW 993 "ECO: DRT-1231 at $pin, wires of [$net getName] destroyed, route attempt [expr {$attempt + 1}]."
  }
  error "ECO: detailed route still stopped after $::env(CPMD_ECO_ROUTE_ATTEMPTS) attempts"
}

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

# Every global_route call names its own congestion report, numbered by
# route. The router keeps a pointer to the last name that it was given, and a
# later call without one, -start_incremental included, writes its report
# under a garbled name in the working directory.
set round 1

# Changed nets are estimated from Steiner trees, and every other net keeps
# its extracted parasitics
est::set_parasitics_src placement
log_cmd global_route -start_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${round}_start.rpt

# Slow nets and clock leaves are found on the extracted parasitics, before
# anything is estimated
eco_split_slow_nets $block $::env(CPMD_ECO_SPLIT_SLEW) $::env(CPMD_ECO_SPLIT_BUFFER)
set clones [eco_clone_slow_leaves $block $::env(CPMD_ECO_CLOCK_SLEW)]
utl::info FLW 986 "ECO: $clones clock leaves cloned."
set spread_buffers [eco_balance_spread $block $::env(CPMD_ECO_CLOCK_SPREAD) $cells_before]
utl::info FLW 987 "ECO: $spread_buffers buffers at clock group roots."
estimate_parasitics -placement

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
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

eco_detailed_route $block $route_args

# ==============================================================================
# Antenna rounds
# ==============================================================================

proc eco_antenna_round {block report route_args route} {
  set cells_before       [eco_cells $block]
  set connections_before [eco_connections $block]
  log_cmd global_route -start_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${route}_start.rpt
  set counts [eco_repair_antennas $block $report]
  global_connect
  eco_legalize $block $cells_before
  eco_destroy_wires $block $cells_before $connections_before
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$route.rpt
  eco_detailed_route $block $route_args
  return $counts
}

set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
while {$antennas > 0 && $round < $::env(CPMD_ECO_ANTENNA_ROUNDS)} {
  set counts [eco_antenna_round $block $eco_dir/round_${round}_antenna.rpt $route_args \
    [expr {$round + 1}]]
  utl::info FLW 982 "ECO round [expr {$round + 1}]: [dict get $counts diodes] antenna diodes and [dict get $counts buffers] antenna buffers inserted."
  incr round
  set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
}

# ==============================================================================
# Extracted round
# ==============================================================================

# The repairs above were judged on estimates. The routed block is extracted
# again, and what is still slow or short of its setup margin is repaired on
# the extracted parasitics, then routed once more. Each route moves the
# slack again by some 0.05 ns, so this is repeated for up to
# CPMD_ECO_EXTRACTED_ROUNDS rounds, and ends early once a round's extraction
# needs nothing. Estimating every net first clears the resizer's stale nets,
# and the SPEF read after it replaces the estimates.
set extracted 0
while {$extracted < $::env(CPMD_ECO_EXTRACTED_ROUNDS)} {
  incr extracted
  orfs_write_db $eco_dir/5_2_round.odb
  set spefs [eco_extract $eco_dir/5_2_round.odb round_$extracted]
  estimate_parasitics -placement
  eco_read_parasitics $spefs
  set checked [eco_figures round_$extracted]
  if {[dict get $checked slew_slow] == 0 && [dict get $checked clock_over] == 0 &&
      [dict get $checked setup_slow] >= $::env(CPMD_ECO_SETUP_MARGIN) &&
      [dict get $checked hold_slow] >= 0 && [dict get $checked hold_fast] >= 0} {
    break
  }
  set cells_before       [eco_cells $block]
  set connections_before [eco_connections $block]
  log_cmd global_route -start_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_[expr {$round + 1}]_start.rpt
  eco_split_slow_nets $block $::env(CPMD_ECO_SPLIT_SLEW) $::env(CPMD_ECO_SPLIT_BUFFER)
  log_cmd repair_timing -setup -skip_buffer_removal -verbose \
    -setup_margin $::env(CPMD_ECO_SETUP_MARGIN)
  unset_dont_use $::env(KIT_HOLD_CELLS)
  log_cmd repair_timing -hold -verbose \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(KIT_HOLD_CELLS)
  global_connect
  eco_legalize $block $cells_before
  eco_destroy_wires $block $cells_before $connections_before
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_[expr {$round + 1}].rpt
  eco_detailed_route $block $route_args
  incr round
  set antennas [check_antennas -report_file $eco_dir/round_${round}_antenna.rpt]
  if {$antennas > 0} {
    set counts [eco_antenna_round $block $eco_dir/round_${round}_antenna.rpt $route_args \
      [expr {$round + 1}]]
    utl::info FLW 989 "ECO extracted round $extracted: [dict get $counts diodes] antenna diodes and [dict get $counts buffers] antenna buffers inserted."
    incr round
  }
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

lassign [eco_split_offset $block] split_offset split_name
utl::info FLW 992 [format "ECO: %d split buffers, the farthest %.1f um from its net's midpoint (%s)." \
  [dict size $::split_midpoints] $split_offset $split_name]

set rows {
  setup_slow "Setup WNS at ss (ns)"
  setup_fast "Setup WNS at ff (ns)"
  hold_slow  "Hold WNS at ss (ns)"
  hold_fast  "Hold WNS at ff (ns)"
  slew_slow  "Max slew violators at ss"
  slew_fast  "Max slew violators at ff"
  cap_slow   "Max capacitance violators at ss"
  cap_fast   "Max capacitance violators at ff"
  clock_slew "Worst clock-pin slew at ss (ns)"
  clock_over "Clock pins over the ss limit"
  spread     "core_clk spread at ss (ns)"
  antennas   "Nets over the antenna ratio"
  markers    "Detailed-route markers"
}
set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
puts $report [format "%-34s %10s %10s" Figure Before After]
foreach {key label} $rows {
  puts $report [format "%-34s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report [format "%-34s %10d" "Incremental routes" $round]
puts $report [format "%-34s %10d" "Split buffers" [dict size $::split_midpoints]]
puts $report [format "%-34s %10.1f" "Split-buffer offset, largest (um)" $split_offset]
puts $report [format "%-34s %10d" "Run time (s)" [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_eco.rpt]
