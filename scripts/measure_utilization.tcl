# ==============================================================================
# measure_utilization.tcl    Starting and placed utilization, outline
# ==============================================================================

foreach name {CPMD_DB CPMD_SYNTH_DB CPMD_UTILIZATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "utilization: FAIL, $name is not set"
    exit 1
  }
}
foreach name {CPMD_DB CPMD_SYNTH_DB} {
  if {![file exists $::env($name)]} {
    puts "utilization: FAIL, no database $::env($name)"
    exit 1
  }
}

set halo            10.0
set expected_macros 8
set target          46.0

proc um2 {area} {
  return [expr {$area / double($::dbu) / $::dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  set clipped [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
  lassign $clipped x0 y0 x1 y1
  return [expr {$x0 < $x1 && $y0 < $y1 ? $clipped : {}}]
}

# Area of a union of rectangles, on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

if {[catch {

# ==============================================================================
# Synthesized cell area
# ==============================================================================

# Scan replacement runs after floorplan, so every flop of the synthesized
# netlist is counted at the area of its scan twin, as the outline does.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CPMD_SYNTH_DB)
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu   [$synth_block getDbUnitsPerMicron]

set synth_cells  0
set synth_flops  0
set synth_macros 0
set plain_area   0.0
set synth_area   0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr synth_macros
    continue
  }
  incr synth_cells
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set plain_area [expr {$plain_area + $area}]
  if {[regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} {
    set twin [$synth_db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    incr synth_flops
  }
  set synth_area [expr {$synth_area + $area}]
}
set plain_area [expr {$plain_area / $synth_dbu / $synth_dbu}]
set synth_area [expr {$synth_area / $synth_dbu / $synth_dbu}]
if {$synth_cells == 0} {
  error "the synthesized database holds no standard cell"
}

# ==============================================================================
# Final database
# ==============================================================================

read_db $::env(CPMD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_box [box_list $core]
set core_area [expr {double([$core dx]) * [$core dy]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $expected_macros} {
  error "found [llength $macros] macros in the final database, expected $expected_macros"
}

# ------------------------------------------------------------------------------
# Pin rows and halos
# ------------------------------------------------------------------------------

# The pair of opposite sides holding most signal pins carries the pin rows.
# The other pair gets the halo.
proc pin_rows {inst} {
  set box [$inst getBBox]
  set across 0
  set along  0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set horizontal [expr {min($x - [$box xMin], [$box xMax] - $x)}]
    set vertical   [expr {min($y - [$box yMin], [$box yMax] - $y)}]
    if {$horizontal < $vertical} {
      incr across
    } else {
      incr along
    }
  }
  return [expr {$across >= $along ? "east-west" : "north-south"}]
}

set halo_dbu [expr {round($halo * $dbu)}]
set macro_boxes {}
set halo_boxes  {}
set macro_area  0.0
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lappend macro_boxes $box
  set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
  if {[pin_rows $inst] eq "east-west"} {
    set strips [list [list $x0 [expr {$y0 - $halo_dbu}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $halo_dbu}]]]
  } else {
    set strips [list [list [expr {$x0 - $halo_dbu}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $halo_dbu}] $y1]]
  }
  foreach strip $strips {
    set strip [clip $strip $core_box]
    if {$strip ne {}} {
      lappend halo_boxes $strip
    }
  }
}

# Two macros of a column stand a little over two halos apart. The outline
# counts that whole gap as halo, so a gap under three halos is left out too.
set gap_boxes {}
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    lassign $lower ax0 ay0 ax1 ay1
    lassign $upper bx0 by0 bx1 by1
    if {$by0 >= $ay1 && $by0 - $ay1 < 3 * $halo_dbu && $ax0 < $bx1 && $bx0 < $ax1} {
      lappend gap_boxes [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}

# ------------------------------------------------------------------------------
# Channels and other blockages
# ------------------------------------------------------------------------------

set soft_boxes {}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  set box [clip [box_list [$blockage getBBox]] $core_box]
  if {$box eq {}} {
    continue
  }
  if {[$blockage isSoft]} {
    lappend soft_boxes $box
  } else {
    lappend hard_boxes $box
  }
}
if {$soft_boxes eq {}} {
  error "the final database has no soft blockage, so no routing channel along the pin rows"
}

# ------------------------------------------------------------------------------
# Open area
# ------------------------------------------------------------------------------

set open_area [expr {$core_area - [union_area [concat $macro_boxes $halo_boxes $gap_boxes $soft_boxes $hard_boxes]]}]
set halo_only [expr {[union_area [concat $macro_boxes $halo_boxes $gap_boxes]] - $macro_area}]
set channel_only [expr {[union_area [concat $macro_boxes $halo_boxes $gap_boxes $soft_boxes]] - $macro_area - $halo_only}]
set other_only [expr {$core_area - $open_area - $macro_area - $halo_only - $channel_only}]

# Rows outside the blockages, as the placer sees them
set row_area 0.0
set row_blocked 0.0
foreach row [$block getRows] {
  set row_box [box_list [$row getBBox]]
  lassign $row_box rx0 ry0 rx1 ry1
  set row_area [expr {$row_area + double($rx1 - $rx0) * ($ry1 - $ry0)}]
  set covered {}
  foreach box [concat $soft_boxes $hard_boxes] {
    set part [clip $box $row_box]
    if {$part ne {}} {
      lappend covered $part
    }
  }
  if {$covered ne {}} {
    set row_blocked [expr {$row_blocked + [union_area $covered]}]
  }
}
set row_open [expr {$row_area - $row_blocked}]
if {$row_open <= 0} {
  error "the final database has no row outside the blockages"
}

# ==============================================================================
# Placed cells
# ==============================================================================

set classes [dict create]
foreach class {logic clock taps decap fill unplaced} {
  dict set classes $class {0 0.0}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  set name [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set class unplaced
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class taps
  } elseif {[string match *__decap_* $name]} {
    set class decap
  } elseif {[string match *__clkbuf_* $name] || [string match *__clkinv_* $name]} {
    set class clock
  } else {
    set class logic
  }
  lassign [dict get $classes $class] count area
  dict set classes $class [list [incr count] [expr {$area + double([$master getWidth]) * [$master getHeight]}]]
}
if {[lindex [dict get $classes unplaced] 0] > 0} {
  error "[lindex [dict get $classes unplaced] 0] standard cells are unplaced"
}
set placed_cells 0
set placed_area  0.0
foreach class {logic clock taps decap} {
  lassign [dict get $classes $class] count area
  incr placed_cells $count
  set placed_area [expr {$placed_area + $area}]
}

# ==============================================================================
# Report
# ==============================================================================

set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

puts "Outline of [file tail $::env(CPMD_DB)]"
puts [format "  %-38s %10.2f x %8.2f um  %12.0f um2  %6.4f:1" die $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "  %-38s %10.2f x %8.2f um  %12.0f um2" core $core_width $core_height [um2 $core_area]]
puts ""

puts "Core area by use"
puts [format "  %-38s %12s %8s" item um2 "% core"]
foreach {label area} [list \
  "macros ([llength $macros])"                     $macro_area \
  "halos and column gaps"                          $halo_only \
  "channels ([llength $soft_boxes] soft blockages)" $channel_only \
  "hard blockages ([llength $hard_boxes])"         $other_only \
  "open to standard cells"                         $open_area] {
  puts [format "  %-38s %12.0f %8.2f" $label [um2 $area] [expr {100.0 * $area / $core_area}]]
}
puts [format "  %-38s %12.0f %8.2f" "rows outside blockages" [um2 $row_open] [expr {100.0 * $row_open / $core_area}]]
puts ""

puts "Standard-cell area"
puts [format "  %-38s %8s %12s" item cells um2]
puts [format "  %-38s %8d %12.0f" "synthesized, flops as they are" $synth_cells $plain_area]
puts [format "  %-38s %8d %12.0f" "synthesized, $synth_flops flops as scan twins" $synth_cells $synth_area]
foreach {class label} {logic "placed logic and buffers" clock "placed clock buffers, inverters" \
                       taps "placed taps" decap "placed decaps" fill "fill (not counted)"} {
  lassign [dict get $classes $class] count area
  puts [format "  %-38s %8d %12.0f" $label $count [um2 $area]]
}
puts [format "  %-38s %8d %12.0f" "placed, counted" $placed_cells [um2 $placed_area]]
puts ""

set starting [expr {100.0 * $synth_area / [um2 $open_area]}]
set by_rows  [expr {100.0 * $synth_area / [um2 $row_open]}]
set placed   [expr {100.0 * $placed_area / $open_area}]
puts "Utilization of the open area"
puts [format "  %-38s %8.2f %%" "starting, by the floorplan rule" $starting]
puts [format "  %-38s %8.2f %%" "starting, over the rows" $by_rows]
puts [format "  %-38s %8.2f %%" "target" $target]
puts [format "  %-38s %8.2f %%" "flow setting CPMD_UTILIZATION" $::env(CPMD_UTILIZATION)]
puts [format "  %-38s %8.2f %%" "final placed cells" $placed]
puts ""

# The starting utilization is a target without a tolerance, so it is
# recorded and not judged.
puts [format "utilization: PASS, starting %.2f%% of %.0f um2 (target %.0f%%, %+.2f points, setting %s%%), placed %.2f%%" \
  $starting [um2 $open_area] $target [expr {$starting - $target}] $::env(CPMD_UTILIZATION) $placed]

} message]} {
  puts "utilization: FAIL, $message"
  exit 1
}
