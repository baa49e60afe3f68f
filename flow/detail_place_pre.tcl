# ==============================================================================
# detail_place_pre.tcl    Cells off the SRAM columns before legalization
# ==============================================================================

# Global placement and the repair after it leave some cells over the SRAM
# columns: buffers on the straight line of a long net, and logic that the
# placer's density let spill over a macro. The legalizer moves each one to
# the nearest free row, often a channel on the far side of the column from
# its driver, so that the net crosses the column through a gap or over the
# mouths (runs/first_grt.rst, section 4). Each such cell is moved here to the
# channel west or east of its column or to the band above it, whichever
# gives the least summed length to the other pins of its nets, counted
# around the columns. The legalizer then takes them from there.

source [file join [file dirname [info script]] padding.tcl]

namespace eval cpmd_off_columns {
  # Nets with more pins are left out of the cost (clock, scan enable, resets)
  variable max_pins 64
  # Column x range and top edge, in DBU
  variable columns {}
  variable margin 0
}

# Centre of an instance in DBU
proc cpmd_off_columns::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of a connection between two points around the SRAM columns: a
# column between them whose top both lie below is passed over its top, since
# its gap is no way through (runs/first_grt.rst, section 4)
proc cpmd_off_columns::distance {px py qx qy} {
  variable columns
  variable margin
  set low  [expr {min($px, $qx)}]
  set high [expr {max($px, $qx)}]
  set top  ""
  foreach column $columns {
    lassign $column x0 x1 y1
    if {$low < $x0 + $margin && $high > $x1 - $margin && ($top eq "" || $y1 > $top)} {
      set top $y1
    }
  }
  if {$top ne "" && $py < $top && $qy < $top} {
    return [expr {$high - $low + 2 * $top - $py - $qy}]
  }
  return [expr {$high - $low + abs($py - $qy)}]
}

# Summed length from (x, y) to every other pin of the nets of inst, leaving
# out the cells still to be moved; seen counts the pins counted
proc cpmd_off_columns::cost {inst x y} {
  variable max_pins
  variable pending
  variable seen 0
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] > $max_pins} {
      continue
    }
    foreach other $iterms {
      set owner [$other getInst]
      if {$owner eq $inst || [info exists pending($owner)]} {
        continue
      }
      incr ::cpmd_off_columns::seen
      if {[[$owner getMaster] isBlock]} {
        lassign [$other getAvgXY] found px py
        if {!$found} {
          lassign [centre $owner] px py
        }
      } else {
        lassign [centre $owner] px py
      }
      incr total [distance $x $y $px $py]
    }
    foreach bterm $bterms {
      set box [$bterm getBBox]
      incr seen
      incr total [distance $x $y [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $total
}

# Moves the cell to the least costly of its places and returns the side, or
# returns nothing when no pin of its nets is placed yet and not forced
proc cpmd_off_columns::choose {cell forced} {
  variable seen
  set inst [lindex $cell 0]
  set best ""
  foreach {side x y} [lrange $cell 1 end] {
    set value [cost $inst $x $y]
    if {!$seen && !$forced} {
      return ""
    }
    if {$best eq "" || $value < [lindex $best 1]} {
      set best [list $side $value $x $y]
    }
  }
  lassign $best side value x y
  lassign [centre $inst] cx cy
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $x - $cx}] [expr {$ly + $y - $cy}]
  return $side
}

proc cpmd_off_columns::run {block} {
  set dbu      [$block getDbUnitsPerMicron]
  set halo_y   [expr {round($::env(CPMD_HALO_UM) * $dbu)}]
  set halo_x   [expr {round($::env(CPMD_PIN_HALO_UM) * $dbu)}]
  set clear    [expr {round(1.0 * $dbu)}]

  # Regions of each column: its two macros and the gap between them, all
  # with the column's top edge
  variable columns
  variable margin
  set margin [expr {round(1.0 * $dbu)}]
  set columns {}
  set regions {}
  foreach column $::cpmd_columns {
    lassign $column name lower_name - - upper_name
    set lower [[$block findInst $lower_name] getBBox]
    set upper [[$block findInst $upper_name] getBBox]
    set top   [$upper yMax]
    lappend columns [list [expr {min([$lower xMin], [$upper xMin])}] [expr {max([$lower xMax], [$upper xMax])}] $top]
    set gap_x0 [expr {max([$lower xMin], [$upper xMin])}]
    set gap_x1 [expr {min([$lower xMax], [$upper xMax])}]
    foreach box [list \
        [list [$lower xMin] [$lower yMin] [$lower xMax] [$lower yMax]] \
        [list $gap_x0 [$lower yMax] $gap_x1 [$upper yMin]] \
        [list [$upper xMin] [$upper yMin] [$upper xMax] [$upper yMax]]] {
      lappend regions [list $name {*}$box $top]
    }
  }

  # Cells over a column, each with its three places
  variable pending
  array unset pending
  set cells {}
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    lassign [centre $inst] cx cy
    set width  [$master getWidth]
    set height [$master getHeight]
    set places {}
    foreach region $regions {
      lassign $region name x0 y0 x1 y1 top
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set places [list \
          W [expr {$x0 - $halo_x - $clear - $width / 2}] $cy \
          E [expr {$x1 + $halo_x + $clear + $width / 2}] $cy \
          N $cx [expr {$top + $halo_y + $clear + $height / 2}]]
        break
      }
    }
    if {[llength $places]} {
      lappend cells [list $inst {*}$places]
      set pending($inst) 1
    }
  }

  # A cell is placed once some pin of its nets lies off the columns, so that
  # a chain of buffers over a column is placed from its ends inward; then
  # every cell is placed again with all the others in their places.
  set side_of {}
  set rounds 0
  while {[array size pending] > 0} {
    set forced [expr {$rounds > 0 && $placed_last == 0}]
    set placed_last 0
    foreach cell $cells {
      set inst [lindex $cell 0]
      if {![info exists pending($inst)]} {
        continue
      }
      set side [choose $cell $forced]
      if {$side ne ""} {
        dict set side_of $inst $side
        unset pending($inst)
        incr placed_last
      }
    }
    incr rounds
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      dict set side_of [lindex $cell 0] [choose $cell 1]
    }
  }

  set count {W 0 E 0 N 0}
  dict for {inst side} $side_of {
    dict incr count $side
  }
  utl::info FLW 980 [format "%d cells moved off the SRAM columns before legalization: %d to the west, %d to the east, %d above." \
    [llength $cells] [dict get $count W] [dict get $count E] [dict get $count N]]
}

source $::env(CPMD_OUTLINE)
cpmd_off_columns::run [ord::get_db_block]
