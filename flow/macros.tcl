# ==============================================================================
# macros.tcl    SRAM columns and channel blockages
# ==============================================================================

source $::env(CPMD_OUTLINE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

foreach column $::cpmd_columns {
  lassign $column name lower lower_x lower_y upper upper_x upper_y orient
  foreach {name x y} [list $lower $lower_x $lower_y $upper $upper_x $upper_y] {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 929 [format "Macro %s at (%.3f, %.3f) %s." $name $x $y $orient]
  }
}

# ------------------------------------------------------------------------------
# Pin rows on the met3 tracks and the via3 access column
# ------------------------------------------------------------------------------

# The SRAM signal pins are met4 stubs 0.38 um wide on a 0.68 um pitch, which
# turned macros present as horizontal stubs on a macro edge. They are reached
# by via3 from met3, so each macro is moved up by less than one met3 pitch
# until the stub centres lie on met3 tracks. Off the tracks, the via3 pads
# stand 0.15 um into the space of the next stub and break the met4 spacing.
#
# The router puts the via3 of a stub on a met4 track or half track, which
# repeat every 0.46 um. The via must lie 0.10 to 0.13 um inside the edge:
# nearer, its cut leaves the stub and the met4 jog that replaces it overlaps
# the stub too little; deeper, its met3 pad comes within 0.3 um of the met3
# obstruction ring 0.62 um inside the edge. Each macro is therefore moved by
# up to 0.23 um in x to put that column 0.11 um inside its edge with more
# routed pins. The other edge follows from the width: 0.13 um on the 2 KB
# macro, 0.41 um on the 1 KB macro, where no shift serves both edges. That
# edge gets a met4 track line of its own at detailed routing (pin_edges.tcl).
set tech          [ord::get_db_tech]
set met3_grid     [$block findTrackGrid [$tech findLayer met3]]
set met4_grid     [$block findTrackGrid [$tech findLayer met4]]
lassign [$met3_grid getGridPatternY 0] track_origin track_count track_step
lassign [$met4_grid getGridPatternX 0] column_origin column_count column_step
set column_step   [expr {$column_step / 2}]
set access_depth  [expr {round(0.11 * $dbu)}]
set depth_min     [expr {round(0.10 * $dbu)}]
set depth_max     [expr {round(0.13 * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centres {}
  set pins {W 0 E 0}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set rect [$iterm getBBox]
    if {$layers ne "met4" || [$rect dy] >= [$rect dx]} {
      continue
    }
    lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {[$rect xMin] - [$box xMin] < [$box xMax] - [$rect xMax]} {
        dict incr pins W
      } else {
        dict incr pins E
      }
    }
  }
  if {![llength $centres]} {
    continue
  }

  # y onto the met3 tracks
  set offset [expr {([lindex $centres 0] - $track_origin) % $track_step}]
  set shift_y [expr {$offset == 0 ? 0 : $track_step - $offset}]
  set off_track 0
  foreach centre $centres {
    if {($centre + $shift_y - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }

  # x onto the access column of the busier edge
  set west [$box xMin]
  set east [$box xMax]
  if {[dict get $pins E] >= [dict get $pins W]} {
    set shift_x [expr {($access_depth - $east + $column_origin) % $column_step}]
  } else {
    set shift_x [expr {($column_origin - $west - $access_depth) % $column_step}]
  }
  if {$shift_x >= $column_step / 2} {
    set shift_x [expr {$shift_x - $column_step}]
  }
  set depth_west [expr {($column_origin - $west - $shift_x) % $column_step}]
  set depth_east [expr {($east + $shift_x - $column_origin) % $column_step}]

  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus FIRM
  utl::info FLW 928 [format "Macro %s moved up %.3f um; %d of %d met4 stubs on met3 tracks." \
    [$inst getName] [expr {double($shift_y) / $dbu}] [expr {[llength $centres] - $off_track}] [llength $centres]]
  utl::info FLW 933 [format "Macro %s moved %.3f um in x; via3 column %.3f um inside the west edge (%d pins), %.3f um inside the east edge (%d pins)." \
    [$inst getName] [expr {double($shift_x) / $dbu}] \
    [expr {double($depth_west) / $dbu}] [dict get $pins W] [expr {double($depth_east) / $dbu}] [dict get $pins E]]
  foreach side {W E} depth [list $depth_west $depth_east] {
    if {[dict get $pins $side] > 0 && ($depth < $depth_min || $depth > $depth_max)} {
      utl::warn FLW 934 [format "Macro %s: via3 column %.3f um inside the %s edge, outside 0.10 to 0.13 um, at %d routed pins." \
        [$inst getName] [expr {double($depth) / $dbu}] [expr {$side eq "W" ? "west" : "east"}] [dict get $pins $side]]
    }
  }
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# Soft blockages keep the placer out of the channels. The capture registers
# are placed into them before global placement, and the resizer may still
# buffer there.
foreach channel $::cpmd_channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
