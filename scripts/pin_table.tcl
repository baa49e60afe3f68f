# =============================================================================
# pin_table.tcl  Pin map of cpmd as reStructuredText tables
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value PIN_DB]]
set output   [env_value PIN_TABLE]
set first    [expr {[info exists ::env(PIN_TABLE_NUMBER)] ? $::env(PIN_TABLE_NUMBER) : 1}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [format "%.3f" [expr {$value / double($dbu)}]]
}

# Die edge that a pin box touches
proc edge_of {box} {
  global die
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return $edges
}

# =============================================================================
# Signal pins
# =============================================================================

set rows {north {} west {} east {} south {}}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box   [lindex $boxes 0]
  set edges [edge_of $box]
  if {[llength $edges] != 1} {
    fail "[$bterm getName] touches [llength $edges] die edges"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  dict lappend rows [lindex $edges 0] \
    [list [$bterm getName] $direction $layer $x $y [$box getDX] [$box getDY]]
  incr count
}

# North and south pins run west to east, east and west pins north to south
set lines {}
set order 0
foreach edge {north east south west} {
  set pins [dict get $rows $edge]
  if {$edge in {north south}} {
    set pins [lsort -integer -index 3 $pins]
  } else {
    set pins [lsort -integer -decreasing -index 4 $pins]
  }
  set along 0
  foreach pin $pins {
    lassign $pin name direction layer x y width height
    incr order
    incr along
    lappend lines [format "   %5d  %-18s  %-6s  %-5s  %5d  %-5s  %9s  %9s  %s x %s" \
      $order $name $direction $edge $along $layer [um $x] [um $y] [um $width] [um $height]]
  }
}

set rule "   =====  ==================  ======  =====  =====  =====  =========  =========  =============="
set text ".. table:: Table $first. Signal pins\n\n$rule\n"
append text [string trimright [format "   %5s  %-18s  %-6s  %-5s  %5s  %-5s  %9s  %9s  %s" \
  Order Port Dir Edge Index Layer "x (um)" "y (um)" "Size (um)"]]\n
append text "$rule\n[join $lines \n]\n$rule\n"

# =============================================================================
# Supply pins
# =============================================================================

# One row for each net and edge
set supply_lines {}
foreach bterm [supply_bterms $block] {
  set spans {west {} east {}}
  set pins  {west 0 east 0}
  set depths {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges [edge_of $box]
      set layer [[$box getTechLayer] getName]
      if {[llength $edges] != 1 || [lindex $edges 0] ni {west east} || $layer ne "met5"} {
        fail "[$bterm getName] has a pin on $layer at the $edges edge"
      }
      set edge [lindex $edges 0]
      dict lappend spans $edge [list [$box yMin] [$box yMax]]
      dict incr pins $edge
      lappend depths [$box getDX]
    }
  }
  set depths [join [lmap value [lsort -integer -unique $depths] { um $value }] ", "]

  foreach edge {west east} {
    set straps [lsort -integer -index 0 -unique [dict get $spans $edge]]
    if {![llength $straps]} {
      fail "[$bterm getName] has no pin on the $edge edge"
    }
    set widths  [lsort -integer -unique [lmap strap $straps { expr {[lindex $strap 1] - [lindex $strap 0]} }]]
    set centres [lmap strap $straps { expr {([lindex $strap 0] + [lindex $strap 1]) / 2} }]
    set pitches {}
    foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
      lappend pitches [expr {$upper - $lower}]
    }
    set pitches [lsort -integer -unique $pitches]
    lappend supply_lines [format "   %-5s  %-5s  met5   %6d  %4d  %-10s  %-12s  %-10s  %12s  %12s" \
      [$bterm getName] $edge [llength $straps] [dict get $pins $edge] \
      [join [lmap value $widths { um $value }] ", "] $depths \
      [join [lmap value $pitches { um $value }] ", "] \
      [um [lindex $centres 0]] [um [lindex $centres end]]]
  }
}

set rule "   =====  =====  =====  ======  ====  ==========  ============  ==========  ============  ============"
append text "\n.. table:: Table [expr {$first + 1}]. Supply pins\n\n$rule\n"
append text [string trimright [format "   %-5s  %-5s  %-5s  %6s  %4s  %-10s  %-12s  %-10s  %12s  %12s" \
  Net Edge Layer Straps Pins "Width (um)" "Depth (um)" "Pitch (um)" "First y (um)" "Last y (um)"]]
append text "\n$rule\n[join $supply_lines \n]\n$rule\n"

write_text $output $text
puts "pin table: $count signal pins, [llength $supply_lines] supply rows from $database"
