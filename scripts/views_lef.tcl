# =============================================================================
# views_lef.tcl  Abstract LEF of cpmd
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database  [need_file [env_value VIEWS_DB]]
set lef_file  [env_value VIEWS_LEF]
set cell_lefs [env_value VIEWS_CELL_LEFS]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set met5  [$tech findLayer met5]

# =============================================================================
# Top layer holds the grid alone
# =============================================================================

# The abstract shows the met5 straps as supply pins and leaves met5 without
# an obstruction. That is only sound while nothing else is drawn on met5.
set top_signal_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal_layer ni {met1 met2 met3 met4}} {
  fail "lef: signal routing reaches $top_signal_layer"
}

foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $met5} {
    fail "lef: metal fill on met5"
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $met5} {
      fail "lef: master $name has geometry on met5"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $met5} {
        fail "lef: signal net [$net getName] has a special wire on met5"
      }
    }
  }
}

# =============================================================================
# Supply pins on the met5 straps
# =============================================================================

set supplies [supply_bterms $block]
if {[llength $supplies] != 2} {
  fail "lef: expected two supply ports, found [llength $supplies]"
}

set strap_count {}
foreach bterm $supplies {
  set name [$bterm getName]
  dict set strap_count $name 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
      dict incr strap_count $name
    }
  }
  if {[dict get $strap_count $name] == 0} {
    fail "lef: $name has no met5 strap"
  }
}
puts "lef: met5 straps as supply pins: $strap_count"

write_abstract_lef -bloat_occupied_layers $lef_file

# =============================================================================
# Antenna areas at the ports
# =============================================================================

# write_abstract_lef states no antenna area. Each signal pin is given the
# gate and diffusion area that its net reaches inside the block, from the
# cell LEFs, so that the top's antenna check counts them.
set cell_antenna {}
foreach lef $cell_lefs {
  set macro ""
  set pin ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind area]} {
      set key [list $macro $pin $kind]
      if {![dict exists $cell_antenna $key] || [dict get $cell_antenna $key] < $area} {
        dict set cell_antenna $key $area
      }
    }
  }
}
if {![dict size $cell_antenna]} {
  fail "lef: no antenna area in $cell_lefs"
}

set port_antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set macro [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set gate_key [list [$macro getName] $pin ANTENNAGATEAREA]
    set diff_key [list [$macro getName] $pin ANTENNADIFFAREA]
    if {[dict exists $cell_antenna $gate_key]} {
      set gate [expr {$gate + [dict get $cell_antenna $gate_key]}]
    }
    if {[dict exists $cell_antenna $diff_key]} {
      set diff [expr {$diff + [dict get $cell_antenna $diff_key]}]
    }
  }
  dict set port_antenna [$bterm getName] [list $gate $diff]
}

set edited {}
set current ""
set in_obs 0
set skip_rects 0
foreach line [split [read_text $lef_file] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> current]} {
    lappend edited $line
    continue
  }
  if {[regexp {^  END (\S+)$} $line]} {
    set current ""
  }
  if {$current ne "" && [regexp {^\s+USE SIGNAL ;$} $line]} {
    lappend edited $line
    if {![dict exists $port_antenna $current]} {
      fail "lef: pin $current is not a port of the database"
    }
    lassign [dict get $port_antenna $current] gate diff
    if {$gate > 0} {
      lappend edited [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend edited [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    continue
  }

  # Obstructions other than met5
  if {[regexp {^  OBS$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    set skip_rects [expr {$layer eq "met5"}]
    if {$skip_rects} continue
  } elseif {$in_obs && $skip_rects} {
    continue
  }
  lappend edited $line
}
write_text $lef_file [join $edited "\n"]

# =============================================================================
# Read back
# =============================================================================

read_lef $lef_file
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "lef: $lef_file holds no macro [$block getName]"
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "lef: macro size differs from the die"
}

set signal_layers {met1 met2 met3 met4}
set wrong {}
set antenna_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong "$name is [$mterm getIoType] [$mterm getSigType]"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set layers [dict keys $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne {met5}} {
      lappend wrong "$name on $layers"
    }
    continue
  }
  if {![llength $layers]} {
    lappend wrong "$name has no shape"
  }
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      lappend wrong "$name on $layer"
    }
  }
  if {[lindex [dict get $port_antenna $name] 0] > 0} {
    incr antenna_pins
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend wrong "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer $signal_layers {
  if {![dict exists $obstructed $layer]} {
    lappend wrong "no obstruction on $layer"
  }
}
if {[dict exists $obstructed met5]} {
  lappend wrong "obstruction on met5"
}

if {[llength $wrong]} {
  fail "lef: [join [lrange $wrong 0 9] {, }]"
}

puts [format "lef: %d pins, %.2f x %.2f um, %d inputs with gate area, obstructions on %s" \
  [llength [$master getMTerms]] [expr {double([$master getWidth]) / $scale}] \
  [expr {double([$master getHeight]) / $scale}] $antenna_pins [lsort [dict keys $obstructed]]]
