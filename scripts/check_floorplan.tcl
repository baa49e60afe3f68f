# ==============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ==============================================================================

# Targets from the architecture plan (Floorplan, Ports, Clocks, resets and
# modes) and the requirements (Targets). The flow settings must carry the
# same values, and the placed database must meet them.
set target_utilization 46.0
set utilization_band   0.5
set target_aspect      1.4
set target_halo        10.0
set channel_two_rows   {80.0 100.0}
set channel_one_row    {40.0 100.0}
set channel_strays     0.001
set spare_share        {0.7 1.5}
set spare_mouth_reach  20.0
set top_signal_layer   met4
set supply_layers      {met1 met4 met5}
set scan_chains        8
set gcell              6.9
set top_edge_offset    0.8
set top_edge_band      0.2
# The macros are moved up by less than one met3 pitch to put their pin stubs
# on the tracks (flow/macros.tcl), which takes precedence over the edge rules
set track_shift        0.68
# They are also moved by up to half a met4 pitch in x to put the via3 column
# of their busier pin row inside its window, so channel edges may stand off
set column_shift       0.23

# Macro columns west to east, and the side that each busier pin row faces
set columns {
  A {u_mf_ram0 u_mf_ram1   west}
  B {u_bm_ram0 u_bm_ram1   east}
  C {u_bm_ram2 u_bm_ram3   east}
  D {u_bm_ram4 u_alpha_ram east}
}

# North edge, west to east; every other signal port is on the west edge
set north_groups {
  {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata}
  {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata}
}

if {![info exists ::env(CPMD_CHECK_DB)] || ![file exists $::env(CPMD_CHECK_DB)]} {
  utl::error FLW 990 "No database to check (CPMD_CHECK_DB)."
}
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow spares.tcl]
read_db $::env(CPMD_CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set grid  [$tech getManufacturingGrid]

set results {}
set failures 0

proc check {name ok detail} {
  global results failures
  lappend results [list $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ==============================================================================
# Flow settings
# ==============================================================================

foreach {variable expected} [list \
  CPMD_UTILIZATION $target_utilization CPMD_ASPECT_RATIO $target_aspect \
  CPMD_HALO_UM $target_halo] {
  set value [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
  check "setting $variable" [expr {[string is double -strict $value] && $value == $expected}] \
    "$value, target $expected"
}
foreach variable {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set value [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
  set layer [$tech findLayer $value]
  check "setting $variable" [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= \
    [[$tech findLayer $top_signal_layer] getRoutingLevel]}] "$value, top signal layer $top_signal_layer"
}

# ==============================================================================
# Outline
# ==============================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
check "die aspect ratio" [expr {abs($die_width / $die_height - $target_aspect) < 0.005}] \
  [format "%.1f x %.1f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
check "long edge north" [expr {$die_width > $die_height}] [format "width %.1f um" $die_width]

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
check "macro count" [expr {[llength $macros] == 8}] "[llength $macros] macros"

proc find_macro {wrapper} {
  foreach inst $::macros {
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return "NULL"
}

proc pin_side {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set sides [list S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}] \
                  W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}]]
  set best ""
  set nearest 1e30
  foreach {side distance} $sides {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

# Routed signal pins per side, for one port or all
proc routed_sides {inst {port ""}} {
  set count {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$port ne "" && !([regexp {^[a-z]+([01])(\[[0-9]+\])?$} [[$iterm getMTerm] getName] -> bit] && $bit eq $port)} {
      continue
    }
    dict incr count [pin_side $inst $iterm]
  }
  return $count
}

set errors {}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    lappend errors "[$inst getName] is [$inst getOrient]"
  }
  if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin]
      || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
    lappend errors "[$inst getName] outside the core"
  }
  foreach value $box {
    if {$value % $grid} {
      lappend errors "[$inst getName] off the manufacturing grid"
      break
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      lappend errors "[$inst getName] overlaps [$other getName]"
    }
  }
}
check "macros legal" [expr {$errors eq {}}] [expr {$errors eq {} ? "turned, inside the core, on grid, apart" : [join $errors {; }]}]

set previous_x -1
set column_boxes {}
dict for {column spec} $columns {
  lassign $spec lower_name upper_name busy_side
  set lower [find_macro $lower_name]
  set upper [find_macro $upper_name]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    check "column $column" 0 "$lower_name or $upper_name not found"
    continue
  }
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set x0 [expr {min([$lower_box xMin], [$upper_box xMin])}]
  set x1 [expr {max([$lower_box xMax], [$upper_box xMax])}]
  set edge [expr {$busy_side eq "east" ? "xMax" : "xMin"}]
  set lift [um [expr {[$lower_box yMin] - [$core yMin]}]]
  set stacked [expr {$lift >= 0 && $lift < $track_shift && [$upper_box yMin] > [$lower_box yMax]
                     && [$lower_box $edge] == [$upper_box $edge]}]
  set ordered [expr {$x0 > $previous_x}]
  set previous_x $x1
  check "column $column placement" [expr {$stacked && $ordered}] \
    [format "%s at (%.2f, %.2f), %s above it, west edge %.2f um" $lower_name \
      [um [$lower_box xMin]] [um [$lower_box yMin]] $upper_name [um [$lower_box xMin]]]

  # Busier port row faces its side
  set totals {0 0 1 0}
  foreach inst [list $lower $upper] {
    foreach port {0 1} {
      dict incr totals $port [tcl::mathop::+ {*}[dict values [routed_sides $inst $port]]]
    }
  }
  set busy [expr {[dict get $totals 0] >= [dict get $totals 1] ? 0 : 1}]
  set side [dict get {west W east E} $busy_side]
  set facing 1
  foreach inst [list $lower $upper] {
    set sides [routed_sides $inst $busy]
    foreach other {N S E W} {
      if {[dict get $sides $other] > [dict get $sides $side]} {
        set facing 0
      }
    }
  }
  check "column $column orientation" [expr {$facing && [$lower getOrient] eq [$upper getOrient]}] \
    "[$lower getOrient], port $busy row ([dict get $totals $busy] pins) to the $busy_side"

  foreach inst [list $lower $upper] {
    set top [um [[$inst getBBox] yMax]]
    set residual [expr {fmod($top - $top_edge_offset, $gcell)}]
    set residual [expr {min(abs($residual), abs($residual - $gcell))}]
    check "top edge of [$inst getName]" [expr {$residual <= $top_edge_band + $track_shift}] \
      [format "%.3f um, %.2f um from %.1f above a %.1f um line" $top $residual $top_edge_offset $gcell]
  }
  lappend column_boxes [list $column $x0 [$core yMin] $x1 [$upper_box yMax] [$lower_box yMax] [$upper_box yMin] \
    [expr {max([$lower_box xMin], [$upper_box xMin])}] [expr {min([$lower_box xMax], [$upper_box xMax])}]]
}

# ==============================================================================
# Keep-outs and channels
# ==============================================================================

set halo [expr {round($target_halo * $dbu)}]
set pin_halo [expr {round([expr {[info exists ::env(CPMD_PIN_HALO_UM)] ? $::env(CPMD_PIN_HALO_UM) : 0}] * $dbu)}]

# Hard halos: no row reaches into a macro or its halo
set intruding {}
foreach row [$block getRows] {
  set row_box [box_list [$row getBBox]]
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {[overlaps $row_box [list [expr {$x0 - $pin_halo}] [expr {$y0 - $halo}] \
                                [expr {$x1 + $pin_halo}] [expr {$y1 + $halo}]]]} {
      lappend intruding "[$row getName] at [um [lindex $row_box 1]] um by [$inst getName]"
    }
  }
}
foreach row [$block getRows] {
  set row_box [box_list [$row getBBox]]
  foreach entry $column_boxes {
    lassign $entry column x0 y0 x1 y1 lower_top upper_bottom common_x0 common_x1
    if {[overlaps $row_box [list $common_x0 $lower_top $common_x1 $upper_bottom]]} {
      lappend intruding "[$row getName] between the macros of column $column"
    }
  }
}
check "hard halos" [expr {$intruding eq {}}] \
  [expr {$intruding eq {} ? "no row within $target_halo um of a macro end" : "[llength $intruding] rows, first [lindex $intruding 0]"}]

# Channels are the soft blockages along the pin rows. Those inside a column's
# width lie beside its narrower macro and join the channel there.
set channels {}
set pockets {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [box_list [$blockage getBBox]]
  set inside 0
  foreach entry $column_boxes {
    if {[lindex $box 0] >= [lindex $entry 1] && [lindex $box 2] <= [lindex $entry 3]} {
      set inside 1
    }
  }
  lappend [expr {$inside ? "pockets" : "channels"}] $box
}
set channels [lsort -integer -index 0 $channels]
check "channel count" [expr {[llength $channels] == [llength $column_boxes] + 1}] \
  "[llength $channels] channels and [llength $pockets] pockets for [llength $column_boxes] columns"

set column_shift_dbu [expr {round($column_shift * $dbu)}]

# Both pin rows of every macro face a channel or pocket over their full height
set uncovered {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  foreach edge [list $x0 $x1] {
    set covered 0
    foreach channel [concat $channels $pockets] {
      lassign $channel cx0 cy0 cx1 cy1
      if {(abs($cx1 - $edge) <= $column_shift_dbu || abs($cx0 - $edge) <= $column_shift_dbu)
          && $cy0 <= $y0 && $cy1 >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered "[$inst getName] at [um $edge] um"
    }
  }
}
check "channels along pin rows" [expr {$uncovered eq {}}] \
  [expr {$uncovered eq {} ? "every pin row faces a soft blockage over its full height" : [join $uncovered {; }]}]

foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set rows 0
  foreach entry $column_boxes {
    if {abs([lindex $entry 1] - $cx1) <= $column_shift_dbu || abs([lindex $entry 3] - $cx0) <= $column_shift_dbu} {
      incr rows
    }
  }
  lassign [expr {$rows == 2 ? $channel_two_rows : $channel_one_row}] low high
  set width [um [expr {$cx1 - $cx0}]]
  check [format "channel at %.0f um" [um $cx0]] [expr {$rows > 0 && $width >= $low && $width <= $high}] \
    [format "%.1f um for %d pin rows, %.0f to %.0f allowed" $width $rows $low $high]
}
set pin_channels $channels
set channels [concat $channels $pockets]

# Only capture registers, buffers, ties, lockups and physical cells in them
proc capture_registers {} {
  set found {}
  foreach macro $::macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          dict set found [[$load getInst] getName] 1
        }
      }
    }
  }
  return $found
}
set captures [capture_registers]

# Cells of the SRAM wrappers themselves (chip-select gates) sit at their pins
proc wrapper_cell {name} {
  foreach macro $::macros {
    set wrapper [regsub {[./]u_macro$} [$macro getName] ""]
    if {[string match "$wrapper/*" $name] || [string match "$wrapper.*" $name]} {
      return 1
    }
  }
  return 0
}

set strays {}
set cell_area 0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set physical [is_physical_only_master $master]
  if {!$physical} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr standard_cells
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    lassign $centre x y
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
      continue
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    set allowed [expr {$physical || [dict exists $captures [$inst getName]] || $inputs <= 1
                       || [string match "scan_lockup_*" [$inst getName]] || [wrapper_cell [$inst getName]]}]
    if {!$allowed} {
      lappend strays [$inst getName]
    }
  }
}
# Global placement treats the soft blockages as dense, not closed, so a few
# cells pulled by the capture registers may stay there.
set limit [expr {int($channel_strays * $standard_cells)}]
check "channel contents" [expr {[llength $strays] <= $limit}] \
  "[llength $strays] cells besides capture registers, buffers, ties and taps, at most $limit[expr {$strays eq {} ? "" : ", first [lindex $strays 0]"}]"

# ==============================================================================
# Utilization
# ==============================================================================

# Open area: the core less the macros, the gaps and end halos of each column
# and the channels, as the union of those rectangles
set excluded {}
foreach inst $macros {
  lappend excluded [box_list [$inst getBBox]]
}
foreach entry $column_boxes {
  lassign $entry column x0 y0 x1 y1 lower_top upper_bottom
  lappend excluded [list $x0 $lower_top $x1 $upper_bottom]
  lappend excluded [list $x0 $y1 $x1 [expr {min($y1 + $halo, [$core yMax])}]]
}
lappend excluded {*}$channels

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      foreach box $boxes {
        if {[overlaps $cell $box]} {
          incr area [expr {([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
          break
        }
      }
    }
  }
  return $area
}
set excluded [union_area $excluded]
set open [expr {double([$core dx]) * [$core dy] - $excluded}]

# The rule takes the synthesized cell area, every flop at its scan twin
set synth_path [expr {[info exists ::env(CPMD_SYNTH_DB)] ? $::env(CPMD_SYNTH_DB)
                      : [file join [file dirname $::env(CPMD_CHECK_DB)] 1_synth.odb]}]
if {![file exists $synth_path]} {
  utl::error FLW 993 "No synthesized database $synth_path for the utilization rule."
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_path
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} {
    set twin [$synth_db findMaster ${prefix}s$base]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}

# Spares count in the starting utilization
set synth_area   [expr {$synth_area / $dbu / $dbu}]
set spare_groups [cpmd_spares::group_count [ord::get_db] $synth_area]
set spare_rule   [expr {$spare_groups * [cpmd_spares::group_area [ord::get_db]]}]

set utilization [expr {100.0 * ($synth_area + $spare_rule) * $dbu * $dbu / $open}]
check "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.1f%% of %.0f um2 open to standard cells with %.0f um2 of spares, target %.0f%%; placed cells %.1f%%" \
    $utilization [expr {$open / $dbu / $dbu}] $spare_rule $target_utilization [expr {100.0 * $cell_area / $open}]]

# ==============================================================================
# Pins
# ==============================================================================

proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index $bterm]
    }
  }
  if {$bits eq {}} {
    set bterm [$::block findBTerm $name]
    return [expr {$bterm eq "NULL" ? {} : [list $bterm]}]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set side ""
  if {[$box yMax] == [$die yMax]} {
    set side N
  } elseif {[$box yMin] == [$die yMin]} {
    set side S
  } elseif {[$box xMin] == [$die xMin]} {
    set side W
  } elseif {[$box xMax] == [$die xMax]} {
    set side E
  }
  return [list $side $x $y $layer]
}

set north {}
set group_spans {}
set order_errors {}
foreach group $north_groups {
  set ports {}
  foreach name $group {
    lappend ports {*}[port_bits $name]
  }
  set last -1
  set xs {}
  foreach bterm $ports {
    lassign [pin_place $bterm] side x y layer
    dict set north [$bterm getName] 1
    if {$side ne "N"} {
      lappend order_errors "[$bterm getName] on side '$side'"
      continue
    }
    if {$x <= $last} {
      lappend order_errors "[$bterm getName] out of order"
    }
    set last $x
    lappend xs $x
  }
  lappend group_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [llength $ports]]
}
check "north pins in order" [expr {$order_errors eq {}}] \
  [expr {$order_errors eq {} ? "valid, ready, last, data LSB first, west to east" : [join $order_errors {; }]}]

lassign [lindex $group_spans 0] in_min in_max
lassign [lindex $group_spans 1] out_min out_max
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check "stream ends" [expr {$in_max < $out_min && $in_min < $middle && $out_max > $middle}] \
  [format "sample stream %.0f to %.0f um, LLR stream %.0f to %.0f um" [um $in_min] [um $in_max] [um $out_min] [um $out_max]]

set side_errors {}
set layer_errors {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] side x y layer
  if {$side eq ""} {
    lappend side_errors "[$bterm getName] unplaced or inside the die"
  } elseif {![dict exists $north [$bterm getName]] && $side ne "W"} {
    lappend side_errors "[$bterm getName] on side $side"
  }
  if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend layer_errors "[$bterm getName] on $layer"
  }
}
check "pin sides" [expr {$side_errors eq {}}] \
  [expr {$side_errors eq {} ? "streams north, all other signal ports west" : [join [lrange $side_errors 0 4] {; }]}]
check "pin layers" [expr {$layer_errors eq {}}] \
  [expr {$layer_errors eq {} ? "signal pins at or below $top_signal_layer" : [join [lrange $layer_errors 0 4] {; }]}]

foreach name {VPWR VGND} {
  set bterm [$block findBTerm $name]
  set sides {}
  set ok [expr {$bterm ne "NULL"}]
  if {$ok} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          set ok 0
        }
        if {[$box xMin] == [$die xMin]} {
          dict set sides W 1
        } elseif {[$box xMax] == [$die xMax]} {
          dict set sides E 1
        } else {
          set ok 0
        }
      }
    }
  }
  check "supply pins $name" [expr {$ok && [dict size $sides] == 2}] \
    "met5 pins on sides [lsort [dict keys $sides]]"
}

# ==============================================================================
# Routing layers
# ==============================================================================

set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
check "signal wires" [expr {$high_wires == 0}] "$high_wires signal shapes above $top_signal_layer"

set supply_errors {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni $supply_layers} {
        dict set supply_errors [[$box getTechLayer] getName] 1
      }
    }
  }
}
check "grid layers" [expr {[dict size $supply_errors] == 0}] \
  [expr {[dict size $supply_errors] == 0 ? "rails on met1, straps on met4 and met5" : "straps on [dict keys $supply_errors]"}]

# ==============================================================================
# Scan chains
# ==============================================================================

# Driver of a net as {port bterm} or {pin iterm}, empty when undriven
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [list pin $iterm]
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_domain {iterm} {
  global domain_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![info exists domain_of_net($net)]} {
    set domain_of_net($net) [trace_clock $net]
  }
  return $domain_of_net($net)
}

proc trace_clock {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      break
    }
    if {$kind eq "port"} {
      return [expr {$inverted ? "[$source getName]~" : [$source getName]}]
    }
    set inst [$source getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    if {[regexp {inv_[0-9]+$} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      return 0
    }
    if {$kind eq "port"} {
      return [expr {[$source getName] in $::env(CPMD_RESET_PORTS)}]
    }
    set inputs [signal_inputs [$source getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Port behind a net, through buffers
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [$source getName]
    }
    set inputs [signal_inputs [$source getInst]]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Cell name without its drive strength: the repair after global placement
# may size the lockup latch up (dlxtn_1 to dlxtn_4)
proc drive_family {name} {
  return [regsub {_[0-9]+$} $name ""]
}

# Next chain element reached from a net through buffers: a flop's SCD, a
# lockup latch's D or a scan output
proc successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {$queue ne {} && [llength $seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [drive_family [[$inst getMaster] getName]] eq [drive_family $::env(CPMD_LOCKUP_CELL)]} {
        lappend found [list lockup $inst]
      } elseif {[llength [signal_inputs $inst]] == 1 && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set all_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set all_flops [$inst getName] 0
  } elseif {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
    dict set all_flops [$inst getName] 0
  }
}

set chain_errors {}
set lengths {}
set lockups 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set previous ""
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= [dict size $all_flops]} {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $index forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "out"} {
      set end [$object getName]
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      set gate [[$object findITerm GATE_N] getNet]
      if {$previous eq "" || $gate ne [[$previous findITerm CLK] getNet]} {
        lappend chain_errors "lockup [$object getName] not on the launching clock"
      }
      set net [[$object findITerm Q] getNet]
      set previous "lockup"
      continue
    }
    set name [$object getName]
    if {![dict exists $all_flops $name]} {
      lappend chain_errors "$name is no flop"
      break
    }
    dict incr all_flops $name
    incr length
    if {$previous ne "" && $previous ne "lockup"
        && [clock_domain [$previous findITerm CLK]] ne [clock_domain [$object findITerm CLK]]} {
      lappend chain_errors "chain $index changes domain at $name without a lockup latch"
    }
    if {[source_port [[$object findITerm SCE] getNet]] ne "scan_en"} {
      lappend chain_errors "$name has no scan enable from scan_en"
    }
    set previous $object
    set last $object
    set net [flop_output $object]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_errors "chain $index ends at '$end'"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend chain_errors "chain $index ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}

set missing 0
set repeated 0
dict for {name count} $all_flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr repeated
  }
}
check "scan chain count" [expr {$chains == $scan_chains}] "$chains chains, target $scan_chains"
check "scan coverage" [expr {$missing == 0 && $repeated == 0}] \
  "[dict size $all_flops] flops, $missing on no chain, $repeated on more than one"
check "scan chain structure" [expr {$chain_errors eq {}}] \
  [expr {$chain_errors eq {} ? "lengths [join $lengths {, }], $lockups lockup latches" : [join [lrange $chain_errors 0 4] {; }]}]

# ==============================================================================
# Spare cells
# ==============================================================================

set mix [lsort [lmap master [cpmd_spares::masters [ord::get_db]] { $master getName }]]
set clock_net [[$block findBTerm core_clk] getNet]
set groups [dict create]
set boxes  [dict create]
set spare_area 0
set misplaced {}
set wiring {}
foreach inst [cpmd_spares::spares $block] {
  set group  [cpmd_spares::group_of $inst]
  set master [$inst getMaster]
  set box    [box_list [$inst getBBox]]
  dict lappend groups $group $inst
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]

  foreach channel $channels {
    if {[overlaps $box $channel]} {
      lappend misplaced "[$inst getName] in the channel at [um [lindex $channel 0]] um"
    }
  }
  foreach macro $macros {
    if {[overlaps $box [cpmd_spares::grow [box_list [$macro getBBox]] $halo]]} {
      lappend misplaced "[$inst getName] in the halo of [$macro getName]"
    }
  }

  # Gates and ties held and tied, flops free on the clock and scan enable
  set tie_net [$block findNet [regsub {_[^_]+$} [$inst getName] _tie_lo]]
  if {[$master findMTerm SCD] ne "NULL"} {
    if {[$inst isDoNotTouch]} {
      lappend wiring "[$inst getName] is dont_touch"
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net || [[$inst findITerm D] getNet] ne $tie_net
        || [source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend wiring "[$inst getName] off core_clk, its tie or scan_en"
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend wiring "[$inst getName] is not dont_touch"
  }
  foreach iterm [signal_inputs $inst] {
    if {[$iterm getNet] ne $tie_net} {
      lappend wiring "[$inst getName]/[[$iterm getMTerm] getName] not on its tie"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} {
      lappend wiring "[$inst getName]/[[$iterm getMTerm] getName] connected"
    }
  }
}

set spare_lines [list [format "# %-10s %5s %5s %9s %9s %9s" group cells flops "area um2" "x um" "y um"]]
set incomplete {}
set regions {}
dict for {group members} [lsort -dictionary -stride 2 $groups] {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set flops 0
  set area 0
  foreach inst $members {
    lassign [box_list [$inst getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    incr flops [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  if {[lsort [lmap inst $members { [$inst getMaster] getName }]] ne $mix} {
    lappend incomplete $group
  }
  dict set boxes $group [list $x0 $y0 $x1 $y1]
  dict incr regions [regsub {[0-9]+$} $group ""]
  lappend spare_lines [format "  %-10s %5d %5d %9.1f %9.1f %9.1f" $group [llength $members] $flops \
    [expr {$area / double($dbu * $dbu)}] [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}
foreach line $spare_lines {
  puts $line
}

# A group stands at each channel mouth, just north of the channel's end
set mouths_missing {}
foreach channel $pin_channels {
  lassign $channel cx0 cy0 cx1 cy1
  set found 0
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $cx0 && $x1 <= $cx1 && $y0 >= $cy1 && $y0 <= $cy1 + $spare_mouth_reach * $dbu} {
      set found 1
    }
  }
  if {!$found} {
    lappend mouths_missing [format "%.0f um" [um $cx0]]
  }
}

set spare_count [llength [cpmd_spares::spares $block]]
set region_text [join [lmap {region number} $regions { format "%d %s" $number $region }] {, }]
check "spare groups" [expr {[dict size $groups] == $spare_groups && $incomplete eq {}}] \
  "[dict size $groups] groups of [llength $mix] cells ($region_text), rule $spare_groups[expr {$incomplete eq {} ? "" : ", incomplete [join [lrange $incomplete 0 4] {, }]"}]"
check "spare area" [expr {$spare_area / double($dbu * $dbu) >= [lindex $spare_share 0] / 100.0 * $synth_area
                          && $spare_area / double($dbu * $dbu) <= [lindex $spare_share 1] / 100.0 * $synth_area}] \
  [format "%d cells, %.0f um2, %.2f%% of the synthesized %.0f um2, %.1f to %.1f%% allowed" $spare_count \
    [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / double($dbu * $dbu) / $synth_area}] \
    $synth_area {*}$spare_share]
check "spare positions" [expr {$misplaced eq {} && $spare_count > 0}] \
  [expr {$misplaced eq {} ? "none in a channel or macro halo" : "[llength $misplaced] cells, [join [lrange $misplaced 0 2] {; }]"}]
check "spare channel mouths" [expr {$mouths_missing eq {}}] \
  [expr {$mouths_missing eq {} ? "a group above each of [llength $pin_channels] channels" : "none above the channels at [join $mouths_missing {, }]"}]
check "spare connections" [expr {$wiring eq {} && $spare_count > 0}] \
  [expr {$wiring eq {} ? "gates tied and dont_touch, flops on core_clk and scan_en" : [join [lrange $wiring 0 2] {; }]}]

# ==============================================================================
# Report
# ==============================================================================

set out [open $::env(REPORTS_DIR)/check_floorplan.rpt w]
puts $out "# [file tail $::env(CPMD_CHECK_DB)]"
foreach result $results {
  lassign $result name status detail
  set line [format "%-4s  %-34s %s" $status $name $detail]
  puts $line
  puts $out $line
}
puts $out ""
puts $out [join $spare_lines \n]
close $out
if {$failures} {
  utl::error FLW 991 "$failures floorplan checks failed."
}
utl::info FLW 992 "All [llength $results] floorplan checks passed."
