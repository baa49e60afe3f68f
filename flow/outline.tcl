# ==============================================================================
# outline.tcl    Die, core and macro arrangement from the netlist
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

set utilization [expr {$::env(CPMD_UTILIZATION) / 100.0}]
set aspect      $::env(CPMD_ASPECT_RATIO)
set halo        $::env(CPMD_HALO_UM)
set pin_halo    $::env(CPMD_PIN_HALO_UM)
set net_density $::env(CPMD_CHANNEL_NETS_PER_UM)

# Global-route cells are 15 met2 pitches. A macro edge just past a cell
# boundary blocks 0.8 um of that cell only.
set ::gcell       6.9
set ::edge_offset 0.8
set gcell         $::gcell
set edge_offset   $::edge_offset

set site "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set margin_min  10.0

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ------------------------------------------------------------------------------
# Standard-cell area with every flop at its scan twin
# ------------------------------------------------------------------------------

set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "Flop master $name of [$inst getName] has no scan twin."
    }
    set master $twin
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 902 [format "Standard-cell area %.0f um2 with %d flops at their scan twins." $cell_area $flops]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
set spare_groups [cpmd_spares::group_count $db $cell_area]
set spare_area   [expr {$spare_groups * [cpmd_spares::group_area $db]}]
utl::info FLW 912 [format "Spare cells: %d groups, %.0f um2, %.2f%% of the standard-cell area." \
  $spare_groups $spare_area [expr {100 * $spare_area / $cell_area}]]

# ------------------------------------------------------------------------------
# Macro columns, west to east
# ------------------------------------------------------------------------------

# Each column is turned so that its busier pin row faces the logic that uses
# it: the MF RAMs face the input and matched filter at the north-west, the BM
# and alpha RAMs face the forward, training and output units to the east.
set columns {
  A {lower u_mf_ram0 upper u_mf_ram1   busy west}
  B {lower u_bm_ram0 upper u_bm_ram1   busy east}
  C {lower u_bm_ram2 upper u_bm_ram3   busy east}
  D {lower u_bm_ram4 upper u_alpha_ram busy east}
}

proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 903 "No macro instance found for $wrapper."
}

proc pin_port {iterm} {
  if {[regexp {^[a-z]+([01])(\[[0-9]+\])?$} [[$iterm getMTerm] getName] -> port]} {
    return $port
  }
  return ""
}

proc pin_side {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set distances [list \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}] \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}]]
  set side ""
  set nearest 1e30
  foreach {edge distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set side $edge
    }
  }
  return $side
}

# Routed signal pins, counted by the side they face, of one port or of all.
# A pin whose net ends there (unread data) needs no track.
proc pin_sides {inst {port ""}} {
  set count {S 0 N 0 W 0 E 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ($port ne "" && [pin_port $iterm] ne $port)} {
      continue
    }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict incr count [pin_side $inst $iterm]
  }
  return $count
}

proc main_side {count} {
  set best ""
  set most -1
  foreach {side value} $count {
    if {$value > $most} {
      set most $value
      set best $side
    }
  }
  return $best
}

proc total {count} {
  return [tcl::mathop::+ {*}[dict values $count]]
}

set rotated {R90 R270 MXR90 MYR90}
set faces   {west W east E}

dict for {column spec} $columns {
  set lower [find_macro $block [dict get $spec lower]]
  set upper [find_macro $block [dict get $spec upper]]
  dict set columns $column lower_inst $lower
  dict set columns $column upper_inst $upper

  # Busier port over both macros
  set nets {0 0 1 0}
  foreach inst [list $lower $upper] {
    $inst setOrient R0
    foreach port {0 1} {
      dict incr nets $port [total [pin_sides $inst $port]]
    }
  }
  set busy [expr {[dict get $nets 0] >= [dict get $nets 1] ? 0 : 1}]
  set target [dict get $faces [dict get $spec busy]]

  # Busier row to the named side, its end pins to the north
  set orient ""
  foreach candidate $rotated {
    $lower setOrient $candidate
    $lower setLocation 0 0
    set busy_count [pin_sides $lower $busy]
    if {[main_side $busy_count] ne $target} {
      continue
    }
    set end_pins [expr {[total $busy_count] - [dict get $busy_count $target]}]
    if {$end_pins == 0 || [dict get $busy_count N] > 0} {
      set orient $candidate
      break
    }
    if {$orient eq ""} {
      set orient $candidate
    }
  }
  if {$orient eq ""} {
    utl::error FLW 904 "No rotation of column $column puts port $busy to the $target."
  }
  set rows {W 0 E 0}
  foreach inst [list $lower $upper] {
    $inst setOrient $orient
    $inst setLocation 0 0
    set sides [pin_sides $inst]
    dict incr rows W [dict get $sides W]
    dict incr rows E [dict get $sides E]
  }

  dict set columns $column orient $orient
  dict set columns $column rows $rows
  dict set columns $column lower_width [expr {[[$lower getMaster] getHeight] / double($dbu)}]
  dict set columns $column upper_width [expr {[[$upper getMaster] getHeight] / double($dbu)}]
  dict set columns $column width \
    [expr {max([[$lower getMaster] getHeight], [[$upper getMaster] getHeight]) / double($dbu)}]
  dict set columns $column lower_height [expr {[[$lower getMaster] getWidth] / double($dbu)}]
  dict set columns $column upper_height [expr {[[$upper getMaster] getWidth] / double($dbu)}]
  utl::info FLW 905 [format "Column %s: %s, port %d to the %s; %d routed pins west, %d east." \
    $column $orient $busy [dict get $spec busy] [dict get $rows W] [dict get $rows E]]
}

# ------------------------------------------------------------------------------
# Channels from their nets
# ------------------------------------------------------------------------------

# Channel k lies west of column k; the last one lies east of the last column
set names     [dict keys $columns]
set channels  {}
set count     [llength $names]
for {set k 0} {$k <= $count} {incr k} {
  set nets 0
  set rows 0
  if {$k > 0} {
    set west_rows [dict get $columns [lindex $names [expr {$k - 1}]] rows]
    incr nets [dict get $west_rows E]
    incr rows
  }
  if {$k < $count} {
    set east_rows [dict get $columns [lindex $names $k] rows]
    incr nets [dict get $east_rows W]
    incr rows
  }
  set width [expr {$nets / $net_density}]
  set floor [expr {$rows == 2 ? 80.0 : 40.0}]
  if {$width > 100.0} {
    utl::warn FLW 906 [format "Channel %d needs %.0f um for %d nets; it is held to 100 um." $k $width $nets]
    set width 100.0
  }
  set width [snap_up [expr {max($width, $floor)}] $site_width]
  lappend channels [dict create nets $nets rows $rows width $width]
}

# ------------------------------------------------------------------------------
# Column stacks
# ------------------------------------------------------------------------------

# The margin below the core puts every lower macro's top edge just past a
# global-route cell boundary, and the gap between the macros of a column does
# the same for the upper one.
set lower_height [dict get $columns A lower_height]
proc edge_error {top} {
  set residual [expr {fmod($top - $::edge_offset, $::gcell)}]
  return [expr {min(abs($residual), abs($residual - $::gcell))}]
}

# Rows start on the site grid from the die origin, so the core's lower edge
# is a whole number of rows.
set margin_y ""
set best 1e30
set rows [expr {int(ceil($margin_min / $row_height))}]
for {set k $rows} {$k < $rows + 40} {incr k} {
  set error [edge_error [expr {$k * $row_height + $lower_height}]]
  if {$error < $best - 1e-6} {
    set best $error
    set margin_y [expr {$k * $row_height}]
  }
  if {$error <= 0.1} {
    break
  }
}
set margin_y [snap $margin_y $grid]

set halo_area   0.0
set macro_area  0.0
set pocket_area 0.0
set tops        {}
dict for {column spec} $columns {
  set bottom [expr {$margin_y + [dict get $spec lower_height]}]
  set gap [expr {2 * $halo}]
  while {[edge_error [expr {$bottom + $gap + [dict get $spec upper_height]}]] > $grid / 2} {
    set gap [expr {$gap + $grid}]
  }
  set gap [snap $gap $grid]
  set top [expr {$bottom + $gap + [dict get $spec upper_height]}]
  dict set columns $column upper_y [expr {$bottom + $gap}]
  dict set columns $column top $top
  lappend tops [expr {$top + $halo}]

  set width [dict get $spec width]
  set halo_area [expr {$halo_area + $width * ($gap + $halo)}]
  foreach level {lower upper} {
    set size [expr {[dict get $spec ${level}_width] * [dict get $spec ${level}_height]}]
    set macro_area [expr {$macro_area + $size}]

    # Beside a narrower macro, the rest of the column width joins the channel
    set pocket_area [expr {$pocket_area + ($width - [dict get $spec ${level}_width]) * [dict get $spec ${level}_height]}]
  }
}

set channel_area $pocket_area
for {set k 0} {$k <= $count} {incr k} {
  set heights {}
  if {$k > 0} {
    lappend heights [lindex $tops [expr {$k - 1}]]
  }
  if {$k < $count} {
    lappend heights [lindex $tops $k]
  }
  set height [expr {[tcl::mathfunc::max {*}$heights] - $margin_y}]
  lset channels $k [dict replace [lindex $channels $k] height $height]
  set channel_area [expr {$channel_area + [dict get [lindex $channels $k] width] * $height}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is aspect:1 with equal margins on each pair of edges:
# (aspect * h - 2 mx) (h - 2 my) = core area, solved for the die height h.
set core_area [expr {($cell_area + $spare_area) / $utilization + $macro_area + $halo_area + $channel_area}]
set margin_x  [snap_up $margin_min $site_width]
set qa $aspect
set qb [expr {-(2 * $margin_x + 2 * $aspect * $margin_y)}]
set qc [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]

set core_height [snap_up [expr {$die_height - 2 * $margin_y}] $row_height]
set die_height  [snap [expr {$core_height + 2 * $margin_y}] $grid]
set core_width  [snap_up [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width   [snap [expr {$core_width + 2 * $margin_x}] $grid]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

if {[tcl::mathfunc::max {*}$tops] > $core_y1} {
  utl::error FLW 907 "Column stack of [tcl::mathfunc::max {*}$tops] um exceeds the core top at $core_y1 um."
}

# ------------------------------------------------------------------------------
# Macro x positions, east to west
# ------------------------------------------------------------------------------

# Each busier edge sits just past a global-route cell boundary, which only
# widens the channel on that side.
set x $core_x1
for {set k $count} {$k > 0} {incr k -1} {
  set column [lindex $names [expr {$k - 1}]]
  set spec   [dict get $columns $column]
  set width  [dict get $spec width]
  set east   [expr {$x - [dict get [lindex $channels $k] width]}]
  if {[dict get $spec busy] eq "east"} {
    set east [expr {floor(($east - $edge_offset) / $gcell) * $gcell + $edge_offset}]
  } else {
    set west [expr {$east - $width}]
    set west [expr {floor(($west + $edge_offset) / $gcell) * $gcell - $edge_offset}]
    set east [expr {$west + $width}]
  }
  set east [expr {floor($east / $grid + 1e-9) * $grid}]
  dict set columns $column x [expr {$east - $width}]

  # A narrower macro keeps its busier row on the column edge
  foreach level {lower upper} {
    if {[dict get $spec busy] eq "east"} {
      dict set columns $column ${level}_x [expr {$east - [dict get $spec ${level}_width]}]
    } else {
      dict set columns $column ${level}_x [expr {$east - $width}]
    }
  }
  lset channels $k [dict replace [lindex $channels $k] x0 $east x1 $x]
  set x [expr {$east - $width}]
}
set strip_east [expr {$x - [dict get [lindex $channels 0] width]}]
lset channels 0 [dict replace [lindex $channels 0] x0 $strip_east x1 $x]
set strip [expr {$strip_east - $core_x0}]
if {$strip < 0} {
  utl::error FLW 908 [format "Core width %.1f um is %.1f um short of the macro row." $core_width [expr {-$strip}]]
}

set open_area [expr {$core_width * $core_height - $macro_area - $halo_area - $channel_area}]
utl::info FLW 909 [format "Die %.2f x %.2f um, core %.2f x %.2f um, west strip %.1f um." \
  $die_width $die_height $core_width $core_height $strip]
utl::info FLW 910 [format "Open area %.0f um2, starting utilization %.1f%% with the spares, macros cover %.1f%% of the core." \
  $open_area [expr {100 * ($cell_area + $spare_area) / $open_area}] [expr {100 * $macro_area / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(CPMD_OUTLINE)]
set mk [open [file rootname $::env(CPMD_OUTLINE)].mk w]
puts $mk "# Generated by flow/outline.tcl from 1_synth.odb; do not edit"
puts $mk [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $mk [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
close $mk

set out [open $::env(CPMD_OUTLINE) w]
puts $out "# Generated by flow/outline.tcl from 1_synth.odb; do not edit"
puts $out [list set ::cpmd_core [list $core_x0 $core_y0 $core_x1 $core_y1]]
puts $out [list set ::cpmd_cell_area $cell_area]
puts $out [list set ::cpmd_spare_area $spare_area]
puts $out [list set ::cpmd_open_area $open_area]
set placements {}
dict for {column spec} $columns {
  lappend placements [list $column \
    [[dict get $spec lower_inst] getName] [dict get $spec lower_x] $core_y0 \
    [[dict get $spec upper_inst] getName] [dict get $spec upper_x] [dict get $spec upper_y] \
    [dict get $spec orient] [dict get $spec busy]]
}
puts $out [list set ::cpmd_columns $placements]
set rectangles {}
foreach channel $channels {
  lappend rectangles [list [dict get $channel x0] $core_y0 [dict get $channel x1] \
    [expr {$core_y0 + [dict get $channel height]}] [dict get $channel nets]]
}
dict for {column spec} $columns {
  set column_x0 [dict get $spec x]
  set column_x1 [expr {$column_x0 + [dict get $spec width]}]
  foreach level {lower upper} {
    set x0 [dict get $spec ${level}_x]
    set x1 [expr {$x0 + [dict get $spec ${level}_width]}]
    set y0 [expr {$level eq "lower" ? $core_y0 : [dict get $spec upper_y]}]
    set y1 [expr {$level eq "lower" ? [dict get $spec upper_y] : [dict get $spec top]}]
    if {$x0 > $column_x0 + $grid / 2} {
      lappend rectangles [list $column_x0 $y0 $x0 $y1 0]
    }
    if {$x1 < $column_x1 - $grid / 2} {
      lappend rectangles [list $x1 $y0 $column_x1 $y1 0]
    }
  }
}
puts $out [list set ::cpmd_channels $rectangles]
close $out

foreach channel $channels {
  utl::info FLW 911 [format "Channel %.1f to %.1f um, %.1f um wide, %d nets from %d pin rows." \
    [dict get $channel x0] [dict get $channel x1] [expr {[dict get $channel x1] - [dict get $channel x0]}] \
    [dict get $channel nets] [dict get $channel rows]]
}
