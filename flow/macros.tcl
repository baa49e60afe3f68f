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
# Pin rows on the met3 tracks
# ------------------------------------------------------------------------------

# The SRAM signal pins are met4 stubs 0.38 um wide on a 0.68 um pitch, which
# turned macros present as horizontal stubs on a macro edge. They are reached
# by via3 from met3, so each macro is moved up by less than one met3 pitch
# until the stub centres lie on met3 tracks. Off the tracks, the via3 pads
# stand 0.15 um into the space of the next stub and break the met4 spacing.
set met3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
lassign [$met3_grid getGridPatternY 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set centres {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set rect [$iterm getBBox]
    if {$layers eq "met4" && [$rect dy] < [$rect dx]} {
      lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
  }
  if {![llength $centres]} {
    continue
  }
  set offset [expr {([lindex $centres 0] - $track_origin) % $track_step}]
  set shift [expr {$offset == 0 ? 0 : $track_step - $offset}]
  set off_track 0
  foreach centre $centres {
    if {($centre + $shift - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  utl::info FLW 928 [format "Macro %s moved up %.3f um; %d of %d met4 stubs on met3 tracks." \
    [$inst getName] [expr {double($shift) / $dbu}] [expr {[llength $centres] - $off_track}] [llength $centres]]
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
