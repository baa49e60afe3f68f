# ==============================================================================
# spares.tcl    Spare cell groups for metal-only ECOs
# ==============================================================================

namespace eval cpmd_spares {
  variable prefix      spare_
  variable group_rows  2
  variable edge_margin 10.0
  variable mouth_gap   5.44
}

# ------------------------------------------------------------------------------
# Group mix and count
# ------------------------------------------------------------------------------

# Tie cell first, then the cells of CPMD_SPARE_GROUP
proc cpmd_spares::masters {db} {
  set names [concat [lindex $::env(CPMD_TIE_CELLS) 0] $::env(CPMD_SPARE_GROUP)]
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
  set masters {}
  foreach name $names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 972 "Spare cell $name not found."
    }
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        utl::error FLW 973 "Spare cell $name is on the don't-use list."
      }
    }
    lappend masters $master
  }
  return $masters
}

proc cpmd_spares::group_area {db} {
  set area 0.0
  foreach master [masters $db] {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Groups for a netlist of the given standard-cell area (um2, scan twins)
proc cpmd_spares::group_count {db cell_area} {
  return [expr {round($::env(CPMD_SPARE_SHARE) / 100.0 * $cell_area / [group_area $db])}]
}

proc cpmd_spares::spares {block} {
  variable prefix
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cpmd_spares::group_of {inst} {
  variable prefix
  regexp "^${prefix}(\[a-z\]+\[0-9\]+)_" [$inst getName] -> group
  return $group
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

proc cpmd_spares::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc cpmd_spares::grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Centres in um of one group at each channel mouth and of the rest spread
# over the logic band and the west strip, as {name x y}
proc cpmd_spares::sites {block count width height} {
  variable edge_margin
  variable mouth_gap
  set dbu [$block getDbUnitsPerMicron]

  lassign $::cpmd_core core_x0 core_y0 core_x1 core_y1
  set inner [list [expr {$core_x0 + $edge_margin}] [expr {$core_y0 + $edge_margin}] \
                  [expr {$core_x1 - $edge_margin}] [expr {$core_y1 - $edge_margin}]]

  # Channels, macros with their halos and hard blockages
  set keepouts {}
  set mouths {}
  set strip_east $core_x1
  foreach channel [lsort -real -index 0 $::cpmd_channels] {
    lassign $channel x0 y0 x1 y1 nets
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {$nets > 0} {
      lappend mouths [list [expr {($x0 + $x1) / 2}] [expr {$y1 + $mouth_gap + $height / 2}]]
      set strip_east [expr {min($strip_east, $x0)}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [grow [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $::env(CPMD_HALO_UM)]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  set sites {}
  set taken {}
  foreach mouth $mouths {
    lassign $mouth x y
    lappend sites [list mouth[llength $sites] $x $y]
    lappend taken [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                        [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  }

  # Square lattice from the north-west corner, its pitch shrunk until it
  # holds the remaining groups. The lattice is then thinned evenly.
  set wanted [expr {$count - [llength $mouths]}]
  set pitch [expr {1.2 * sqrt($::cpmd_open_area / max(1, $wanted))}]
  for {set tries 0} {$tries < 200} {incr tries} {
    set points {}
    for {set row 0} {$core_y1 - ($row + 0.5) * $pitch > $core_y0} {incr row} {
      set y [expr {$core_y1 - ($row + 0.5) * $pitch}]
      set line {}
      for {set column 0} {$core_x0 + ($column + 0.5) * $pitch < $core_x1} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch}]
        set box [grow [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                            [expr {$x + $width / 2}] [expr {$y + $height / 2}]] $mouth_gap]
        lassign $box x0 y0 x1 y1
        lassign $inner ix0 iy0 ix1 iy1
        set open [expr {$x0 >= $ix0 && $y0 >= $iy0 && $x1 <= $ix1 && $y1 <= $iy1}]
        foreach keepout $keepouts {
          if {$open && [overlaps $box $keepout]} {
            set open 0
          }
        }
        foreach other $taken {
          if {$open && [overlaps $box [grow $other [expr {$pitch / 2}]]]} {
            set open 0
          }
        }
        if {$open} {
          lappend line [list $x $y]
        }
      }
      if {$row % 2} {
        set line [lreverse $line]
      }
      lappend points {*}$line
    }
    if {[llength $points] >= $wanted} {
      break
    }
    set pitch [expr {0.98 * $pitch}]
  }
  if {[llength $points] < $wanted} {
    utl::error FLW 975 "Only [llength $points] of $wanted spare group sites found."
  }
  set surplus [expr {[llength $points] - $wanted}]
  set drop {}
  for {set k 0} {$k < $surplus} {incr k} {
    dict set drop [expr {int(($k + 0.5) * [llength $points] / $surplus)}] 1
  }

  set index 0
  set numbers {west 0 band 0}
  foreach point $points {
    if {![dict exists $drop $index]} {
      lassign $point x y
      set region [expr {$x < $strip_east ? "west" : "band"}]
      lappend sites [list $region[dict get $numbers $region] $x $y]
      dict incr numbers $region
    }
    incr index
  }
  utl::info FLW 974 [format "Spare sites: %d at channel mouths, %d in the band, %d in the west strip, lattice pitch %.0f um." \
    [llength $mouths] [dict get $numbers band] [dict get $numbers west] $pitch]
  return $sites
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Net that a port reaches through its input buffer, if it has one
proc cpmd_spares::port_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc cpmd_spares::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Free site spans per row, from every fixed cell and every spare so far
proc cpmd_spares::occupied {block} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc cpmd_spares::free {spans y x0 x1} {
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

proc cpmd_spares::insert {block} {
  variable prefix
  variable group_rows
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  source $::env(CPMD_OUTLINE)

  set masters [masters $db]
  set count   [group_count $db $::cpmd_cell_area]
  set tie     [lindex $masters 0]
  set cells   [lrange $masters 1 end]
  set padding 1

  # Row width of a group in sites: an even share of its cells over its rows,
  # with the tie cell's padding
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set sites_used [expr {2 * $padding}]
  foreach master $masters {
    incr sites_used [expr {[$master getWidth] / $site_width}]
  }
  set budget [expr {int(ceil(double($sites_used) / $group_rows)) * $site_width}]
  set width  [expr {double($budget) / $dbu}]
  set height [expr {$group_rows * [$site getHeight] / double($dbu)}]

  set clock  [port_net $block core_clk]
  set enable [port_net $block scan_en]

  # Rows by height, west to east
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set heights [lsort -integer [dict keys $rows]]
  set spans [occupied $block]

  set placed 0
  set area 0.0
  foreach site_entry [sites $block $count $width $height] {
    lassign $site_entry group x y
    set x0 [expr {round(($x - $width / 2) * $dbu)}]
    set y0 [expr {round(($y - $height / 2) * $dbu)}]

    # Rows from the one nearest the group's south edge upward, each holding
    # the group's width at x0
    set group_rows_found {}
    foreach row_y $heights {
      if {$row_y < $y0 - [$site getHeight] / 2} {
        continue
      }
      foreach row [dict get $rows $row_y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x0 + 2 * $budget} {
          lappend group_rows_found $row
        }
      }
      if {[llength $group_rows_found] >= $group_rows + 1} {
        break
      }
    }
    if {[llength $group_rows_found] < $group_rows} {
      utl::error FLW 976 [format "No rows for spare group %s at (%.1f, %.1f) um." $group $x $y]
    }

    set tie_inst [odb::dbInst_create $block $tie ${prefix}${group}_tie]
    set tie_net  [odb::dbNet_create $block ${prefix}${group}_tie_lo]
    [$tie_inst findITerm LO] connect $tie_net

    set line 0
    set row [lindex $group_rows_found 0]
    set origin [lindex [$row getOrigin] 0]
    set cursor [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
    set start $cursor
    # The tie cell goes second, so that its padding lies inside the group
    set number 0
    foreach master [linsert $cells 1 $tie] {
      set cell_width [$master getWidth]
      set pad [expr {$master eq $tie ? $padding * $site_width : 0}]
      while 1 {
        set cx [expr {$cursor + $pad}]
        set row_y [[$row getBBox] yMin]
        if {$cx + $cell_width + $pad > [[$row getBBox] xMax] || $cx + $cell_width + $pad > $start + $budget + 8 * $site_width} {
          incr line
          if {$line >= [llength $group_rows_found]} {
            utl::error FLW 977 "Spare group $group does not fit its rows."
          }
          set row [lindex $group_rows_found $line]
          set cursor $start
          continue
        }
        if {[free $spans $row_y [expr {$cx - $pad}] [expr {$cx + $cell_width + $pad}]]} {
          break
        }
        set cursor [expr {$cursor + $site_width}]
      }

      if {$master eq $tie} {
        set inst $tie_inst
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}${group}_$number]
        incr number
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      dict lappend spans $row_y [list [expr {$cx - $pad}] [expr {$cx + $cell_width + $pad}]]
      set cursor [expr {$cx + $cell_width + $pad}]
      set area [expr {$area + $cell_width * [$master getHeight] / double($dbu * $dbu)}]
      incr placed

      # Flops join the chains and the register tree, so they stay free for
      # the tree builder (ODB-0370 on a dont_touch sink)
      if {$master eq $tie} {
        $inst setDoNotTouch 1
      } elseif {[$master findMTerm SCD] ne "NULL"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SCE] connect $enable
      } else {
        foreach iterm [signal_pins $inst in] {
          $iterm connect $tie_net
        }
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
  }
  utl::info FLW 978 [format "%d spare cells in %d groups, %.0f um2, clocks on %s, scan enable on %s." \
    $placed $count $area [$clock getName] [$enable getName]]
}

# A spare flop's shift net can run hundreds of microns to its chain neighbour,
# and repair would then size the fixed flop up into the fixed cell beside it
# (run record on spare cells). A buffer beside the flop takes that net, and
# repair is free to size or move the buffer.
proc cpmd_spares::buffer_flops {block cell} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [spares $block] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      utl::error FLW 979 "Spare flop [$inst getName] is not on a scan chain."
    }
    set box  [$inst getBBox]
    set name scan_[$inst getName]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {([$box xMax] + $dbu) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name $name -net_name $name
    incr count
  }
  utl::info FLW 944 "Buffered the shift outputs of $count spare flops with $cell."
}

# ------------------------------------------------------------------------------
# Report and check
# ------------------------------------------------------------------------------

proc cpmd_spares::report {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set named {}
  foreach inst [spares $block] {
    lappend named [list [$inst getName] $inst]
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    lappend lines [format "%-26s %-28s %10.3f %10.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [group_of $inst]]
  }
  set out [open $file w]
  puts $out [format "# %-24s %-28s %10s %10s  %s" instance cell "x um" "y um" group]
  puts $out [join $lines \n]
  close $out
  return [llength $lines]
}

# Differences between the spares of the block and a report, empty if none
proc cpmd_spares::compare {block file} {
  if {![file exists $file]} {
    return [list "no spare report $file"]
  }
  set dbu [$block getDbUnitsPerMicron]
  set errors {}
  set listed {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      lappend errors "unparsed line '$line'"
      continue
    }
    lassign $line name cell x y group
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend errors "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend errors "$name changed from $cell to [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] ix iy
    if {$ix != round($x * $dbu) || $iy != round($y * $dbu)} {
      lappend errors [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name $x $y \
        [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
    }
  }
  close $in
  if {[dict size $listed] == 0} {
    lappend errors "no spares listed in $file"
  }
  foreach inst [spares $block] {
    if {![dict exists $listed [$inst getName]]} {
      lappend errors "[$inst getName] not in $file"
    }
  }
  return $errors
}
