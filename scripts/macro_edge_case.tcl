# ==============================================================================
# macro_edge_case.tcl    Routing test case of one SRAM side pin edge
# ==============================================================================

# Settings come from EDGE_MACRO (2kbyte or 1kbyte), EDGE_ORIENT, EDGE_X (the
# macro's x in um, which sets its edges against the met4 tracks), EDGE_TAG,
# EDGE_ITER, EDGE_SIDES, EDGE_GUARD and EDGE_THREADS, with the defaults below.
# Results go to runs/TAG beside this script unless EDGE_OUT names a folder.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set macro_kind [env_or EDGE_MACRO 2kbyte]
set orient     [env_or EDGE_ORIENT R90]
set macro_x    [env_or EDGE_X 80.0]
set tag        [env_or EDGE_TAG run]
set iterations [env_or EDGE_ITER 10]
set sides      [env_or EDGE_SIDES both]
set guard      [env_or EDGE_GUARD 1]
set out        [env_or EDGE_OUT [file dirname [info script]]/runs]/$tag
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
if {$macro_kind eq "2kbyte"} {
  set master_name sky130_sram_2kbyte_1rw1r_32x512_8
} else {
  set master_name sky130_sram_1kbyte_1rw1r_32x256_8
}

# ------------------------------------------------------------------------------
# Libraries and die
# ------------------------------------------------------------------------------

set db [ord::get_db]
if {![info exists ::env(EDGE_LINKED)]} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $sram_lef/$master_name.lef
  set chip  [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip edge_case]
} else {
  read_db $out/netlist.odb
  set block [ord::get_db_block]
}
set tech [$db getTech]
set dbu  [$block getDbUnitsPerMicron]

set sram   [$db findMaster $master_name]
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]

# Turned macro: x extent is the master height, y extent the master width
set macro_w [expr {[$sram getHeight] / double($dbu)}]
set macro_h [expr {[$sram getWidth] / double($dbu)}]
set die_w   [expr {ceil($macro_x + $macro_w + 80.0)}]
set die_h   [expr {ceil($macro_h + 40.0)}]

# Build the netlist in a first session, then read it back so that the
# network is linked for the floorplan commands.
if {![info exists ::env(EDGE_LINKED)]} {
  $block setDieArea [odb::new_Rect 0 0 [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]
  set macro [odb::dbInst_create $block $sram u_macro]
  $macro setOrient $orient
  set count 0
  foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set cell [odb::dbInst_create $block $buffer buf_$count]
    set net [odb::dbNet_create $block n_$count]
    [$macro findITerm [$mterm getName]] connect $net
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$cell findITerm A] connect $net
    } else {
      [$cell findITerm X] connect $net
    }
    incr count
  }
  write_db $out/netlist.odb
  set ::env(EDGE_LINKED) 1
  exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr
  exit
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0 0 $die_w $die_h] -site unithd
source $platform/make_tracks.tcl


# ------------------------------------------------------------------------------
# Macro, turned and on the met3 tracks as in flow/macros.tcl
# ------------------------------------------------------------------------------

set macro [$block findInst u_macro]
$macro setOrient $orient
$macro setLocation [expr {round($macro_x * $dbu)}] [expr {round(20.0 * $dbu)}]

set met3_grid [$block findTrackGrid [$tech findLayer met3]]
lassign [$met3_grid getGridPatternY 0] track_origin track_count track_step
set centres {}
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} { continue }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  set rect [$iterm getBBox]
  if {$layers eq "met4" && [$rect dy] < [$rect dx]} {
    lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
  }
}
set offset [expr {([lindex $centres 0] - $track_origin) % $track_step}]
set shift_y [expr {$offset == 0 ? 0 : $track_step - $offset}]
lassign [$macro getLocation] lx ly
$macro setLocation $lx [expr {$ly + $shift_y}]

$macro setPlacementStatus FIRM

set box [$macro getBBox]
set edge_w [expr {[$box xMin] / double($dbu)}]
set edge_e [expr {[$box xMax] / double($dbu)}]
set met4_grid [$block findTrackGrid [$tech findLayer met4]]
lassign [$met4_grid getGridPatternX 0] m4_origin m4_count m4_step
proc track_gap {edge side} {
  global m4_origin m4_step dbu
  set e [expr {round($edge * $dbu)}]
  set k [expr {($e - $m4_origin) / $m4_step}]
  set below [expr {$m4_origin + $k * $m4_step}]
  if {$below == $e} { return [list 0.0 0.0] }
  set above [expr {$below + $m4_step}]
  if {$side eq "E"} {
    return [list [expr {($above - $e) / double($dbu)}] [expr {($e - $below) / double($dbu)}]]
  }
  return [list [expr {($e - $below) / double($dbu)}] [expr {($above - $e) / double($dbu)}]]
}
puts [format "EDGE macro %s %s at (%.3f %.3f) west %.3f east %.3f" $master_name $orient \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $edge_w $edge_e]
puts [format "EDGE west edge: first met4 track outside %.3f, inside %.3f" {*}[track_gap $edge_w W]]
puts [format "EDGE east edge: first met4 track outside %.3f, inside %.3f" {*}[track_gap $edge_e E]]

# ------------------------------------------------------------------------------
# One buffer per side pin
# ------------------------------------------------------------------------------

set count 0
set slots [dict create]
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} { continue }
  set net [$iterm getNet]
  set cell ""
  foreach other [$net getITerms] {
    if {[$other getInst] ne $macro} { set cell [$other getInst] }
  }
  set rect [$iterm getBBox]
  set cx [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
  set cy [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
  set side [expr {abs($cx - $edge_w) < abs($cx - $edge_e) ? "W" : "E"}]
  if {[$rect dy] >= [$rect dx] || ($sides eq "east" && $side eq "W") \
        || ($sides eq "west" && $side eq "E")} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    continue
  }

  # Rows 2.72 um high; several slots per row in the band
  set row [expr {int(floor($cy / 2.72))}]
  set key $side,$row
  set used [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
  dict set slots $key [expr {$used + 1}]
  set distance [expr {10.0 + 7.0 * ($used % 7) + 2.3 * ($used / 7)}]
  if {$side eq "E"} {
    set bx [expr {$edge_e + $distance}]
  } else {
    set bx [expr {$edge_w - $distance - 3.0}]
  }
  $cell setLocation [expr {round($bx * $dbu)}] [expr {round($row * 2.72 * $dbu)}]
  $cell setPlacementStatus PLACED
  incr count
}
puts "EDGE $count side pins connected"

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

if {$guard} {
  source [file dirname [info script]]/../flow/pin_edges.tcl
}

set_thread_count [env_or EDGE_THREADS 4]
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
set start [clock seconds]
global_route -verbose
set grt_time [expr {[clock seconds] - $start}]

set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $iterations -verbose 1
set drt_time [expr {[clock seconds] - $start}]
puts "EDGE time grt $grt_time s drt $drt_time s"
write_db $out/routed.odb
