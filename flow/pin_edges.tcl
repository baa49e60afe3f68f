# ==============================================================================
# pin_edges.tcl    Router obstructions at the SRAM side pin edges
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set met4  [$tech findLayer met4]

# The macro's met3 ring and met4 obstructions start 0.62 um inside the edge
set strip_depth  [expr {round(0.62 * $dbu)}]
set stub_margin  [expr {round(0.30 * $dbu)}]
set depth_min    [expr {round(0.10 * $dbu)}]
set depth_max    [expr {round(0.13 * $dbu)}]
set access_depth [expr {round(0.11 * $dbu)}]

set met4_grid [$block findTrackGrid $met4]
lassign [$met4_grid getGridPatternX 0] column_origin column_count column_step
set column_step [expr {$column_step / 2}]

# ------------------------------------------------------------------------------
# Clock rule at the macro pins
# ------------------------------------------------------------------------------

# Nets at the pins of a turned macro are routed on the default rule, because
# the clock tree's rule asks 0.60 um on met3 and the via3 at a side pin stub
# leaves the wire end 0.34 to 0.44 um from the macro's met3 ring. Each such
# net runs a few um from the buffer beside the pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      utl::info FLW 937 [format "Net %s at %s/%s routed without its rule %s." [$net getName] \
        [$inst getName] [[$iterm getMTerm] getName] [[$net getNonDefaultRule] getName]]
      $net setNonDefaultRule NULL
    }
  }
}

# ------------------------------------------------------------------------------
# Obstructions along each side pin edge
# ------------------------------------------------------------------------------

# The stubs are met4 on the top routing layer, so the router leaves each
# access point on met4 before its via3. Left free, it steps along the access
# column to the next met3 track and ends within 0.36 um of the wide met4
# obstruction beside the stub, where 0.4 um is needed. A met4 obstruction
# over the strip outside the macro's own, broken only around the stubs,
# leaves the stub row itself as the only way out.
#
# The router takes a via3 at the access point whatever the cost, so on an
# edge whose via3 column lies outside 0.10 to 0.13 um (0.41 um on the far
# edge of a 1 KB macro) the via breaks the met3 spacing to the ring. That edge gets one met4 track line of its own 0.11 um inside, which
# gives every stub there an on-track access point in the window.
set met4_count 0
set extra_tracks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set box [$inst getBBox]

  # Stub rows by edge
  set rows {W {} E {}}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set rect [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {$layers ne "met4" || [$rect dy] >= [$rect dx]} {
      continue
    }
    set side [expr {[$rect xMin] - [$box xMin] < [$box xMax] - [$rect xMax] ? "W" : "E"}]
    dict lappend rows $side [list [expr {[$rect yMin] - $stub_margin}] [expr {[$rect yMax] + $stub_margin}]]
  }

  foreach side {W E} {
    set spans [lsort -integer -index 0 [dict get $rows $side]]
    if {![llength $spans]} {
      continue
    }
    if {$side eq "W"} {
      set x0    [$box xMin]
      set x1    [expr {[$box xMin] + $strip_depth}]
      set depth [expr {($column_origin - [$box xMin]) % $column_step}]
    } else {
      set x0    [expr {[$box xMax] - $strip_depth}]
      set x1    [$box xMax]
      set depth [expr {([$box xMax] - $column_origin) % $column_step}]
    }

    # met4 between the stub rows
    set y [$box yMin]
    foreach span [concat $spans [list [list [$box yMax] [$box yMax]]]] {
      lassign $span low high
      if {$low > $y} {
        odb::dbObstruction_create $block $met4 $x0 $y $x1 [expr {min($low, [$box yMax])}]
        incr met4_count
      }
      set y [expr {max($y, $high)}]
    }

    # Track line where the via column misses its window
    if {$depth < $depth_min || $depth > $depth_max} {
      set line [expr {$side eq "W" ? [$box xMin] + $access_depth : [$box xMax] - $access_depth}]
      if {$line ni $extra_tracks} {
        $met4_grid addGridPatternX $line 1 [expr {2 * $column_step}]
        lappend extra_tracks $line
      }
      utl::info FLW 936 [format "Macro %s: via3 column %.2f um inside the %s edge, met4 track added at x %.3f um." \
        [$inst getName] [expr {double($depth) / $dbu}] [expr {$side eq "W" ? "west" : "east"}] [expr {double($line) / $dbu}]]
    }
  }
}
utl::info FLW 935 "$met4_count met4 obstructions at the SRAM side pin edges."
