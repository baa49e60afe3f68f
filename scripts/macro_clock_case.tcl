# ==============================================================================
# macro_clock_case.tcl    Routing test case of one SRAM clock pin
# ==============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Macro and clock buffer of each case as placed in run R11
#   case        macro   turn   x        y       pin   buffer      x        y        turn
set cases {
  u_bm_ram1   {1kbyte  MYR90  789.87   514.91  clk0  clkbuf_16   1190.48  965.60   MX}
  u_bm_ram2   {1kbyte  MYR90  1272.87  11.03   clk1  clkbuf_2    1264.08  40.80    MX}
  u_mf_ram1   {1kbyte  R270   309.47   514.91  clk0  clkbuf_2    300.38   965.60   MX}
  u_alpha_ram {2kbyte  MYR90  1764.43  511.51  clk0  clkbuf_2    2139.46  1204.96  MX}
}

# Settings
set case       [env_or CLOCK_CASE u_bm_ram1]
set with_ndr   [env_or CLOCK_NDR 1]
set guard      [env_or CLOCK_GUARD 1]
set edges      [env_or CLOCK_EDGES [file dirname [info script]]/../flow/pin_edges.tcl]
set sides      [env_or CLOCK_SIDES 1]
set iterations [env_or CLOCK_ITER 10]
set tag        [env_or CLOCK_TAG $case]
set out        [env_or CLOCK_OUT [file dirname [info script]]/../build/clock_case]/$tag
file mkdir $out

if {![dict exists $cases $case]} {
  puts stderr "CLOCK_CASE must be one of [dict keys $cases]"
  exit 1
}
lassign [dict get $cases $case] macro_kind orient macro_x macro_y clock_pin \
  clock_cell clock_x clock_y clock_orient

set platform $::env(FLOW_HOME)/platforms/sky130hd
# Run-time SRAM LEF of the kit layer (make kit)
set sram_lef [file dirname [info script]]/../build/kit/sram
if {$macro_kind eq "2kbyte"} {
  set master_name sky130_sram_2kbyte_1rw1r_32x512_8
} else {
  set master_name sky130_sram_1kbyte_1rw1r_32x256_8
}

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

# The netlist is built in a first session and read back in a second, so
# that the network is linked for the floorplan and placement commands.
set db [ord::get_db]
if {![info exists ::env(CLOCK_LINKED)]} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $sram_lef/$master_name.lef
  set chip  [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip clock_case]
  set sram   [$db findMaster $master_name]

  # The block's database marks both clock pins CLOCK from synthesis on
  foreach name {clk0 clk1} {
    [$sram findMTerm $name] setSigType CLOCK
  }

  set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
  set macro  [odb::dbInst_create $block $sram u_macro]
  set count 0
  foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set name [$mterm getName]
    if {$name eq $clock_pin} {
      set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$clock_cell] clock_buf]
      set net [odb::dbNet_create $block clock_net]
      $net setSigType CLOCK
    } else {
      set cell [odb::dbInst_create $block $buffer buf_$count]
      set net [odb::dbNet_create $block n_$count]
      incr count
    }
    [$macro findITerm $name] connect $net
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$cell findITerm A] connect $net
    } else {
      [$cell findITerm X] connect $net
    }
  }
  write_db $out/netlist.odb
  set ::env(CLOCK_LINKED) 1
  exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr
  exit
}

read_db $out/netlist.odb
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Die, macro and clock buffer
# ------------------------------------------------------------------------------

# The die starts at the origin, as in the block, so that the tracks, sites
# and rows lie where they lie in the block.
set macro [$block findInst u_macro]
$macro setOrient $orient
$macro setLocation [expr {round($macro_x * $dbu)}] [expr {round($macro_y * $dbu)}]
set box [$macro getBBox]
set die_w [expr {ceil([$box xMax] / double($dbu) + 80.0)}]
set die_h [expr {ceil([$box yMax] / double($dbu) + 40.0)}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0 0 $die_w $die_h] -site unithd
source $platform/make_tracks.tcl
$macro setPlacementStatus FIRM

set clock_buf [$block findInst clock_buf]
$clock_buf setOrient $clock_orient
$clock_buf setLocation [expr {round($clock_x * $dbu)}] [expr {round($clock_y * $dbu)}]
$clock_buf setPlacementStatus FIRM

set edge_w [expr {[$box xMin] / double($dbu)}]
set edge_e [expr {[$box xMax] / double($dbu)}]
set pin_box [[$macro findITerm $clock_pin] getBBox]
puts [format "CASE %s: %s %s at (%.2f %.2f), %s at (%.3f %.3f) (%.3f %.3f), %s at (%.2f %.2f)" \
  $case $master_name $orient $macro_x $macro_y $clock_pin \
  [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}] \
  [expr {[$pin_box xMax] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu)}] \
  $clock_cell $clock_x $clock_y]

# ------------------------------------------------------------------------------
# Other side pins
# ------------------------------------------------------------------------------

# Every other side pin is joined to a buffer 10 to 60 um beyond its edge, as
# in the side pin edge case, or left out when CLOCK_SIDES is 0.
set slots [dict create]
set count 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] eq "clock_net"} { continue }
  set cell ""
  foreach other [$net getITerms] {
    if {[$other getInst] ne $macro} { set cell [$other getInst] }
  }
  set rect [$iterm getBBox]
  set cx [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
  set cy [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
  set side [expr {abs($cx - $edge_w) < abs($cx - $edge_e) ? "W" : "E"}]
  if {!$sides || [$rect dy] >= [$rect dx]} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    continue
  }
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
puts "CASE $count other side pins connected"

detailed_placement
check_placement
lassign [$clock_buf getLocation] bx by
puts [format "CASE clock buffer at (%.2f %.2f) %s" [expr {$bx / double($dbu)}] \
  [expr {$by / double($dbu)}] [$clock_buf getOrient]]

# ------------------------------------------------------------------------------
# Clock rule
# ------------------------------------------------------------------------------

# The tree's rule as the block carries it (CTS_NDR_3 of run R11): minimum
# width and twice the minimum spacing on every layer
if {$with_ndr} {
  set rule [odb::dbTechNonDefaultRule_create $block CTS_NDR_3]
  foreach {layer width spacing} {
    li1  0.17 0.34
    met1 0.14 0.28
    met2 0.14 0.28
    met3 0.30 0.60
    met4 0.30 0.60
    met5 1.60 3.20
  } {
    set layer_rule [odb::dbTechLayerRule_create $rule [$tech findLayer $layer]]
    $layer_rule setWidth [expr {round($width * $dbu)}]
    $layer_rule setSpacing [expr {round($spacing * $dbu)}]
  }
  [$block findNet clock_net] setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

if {$guard} {
  source $edges
}
set rule [[$block findNet clock_net] getNonDefaultRule]
puts "CASE clock net rule: [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"

set_thread_count [env_or CLOCK_THREADS 2]
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route

detailed_route -output_drc $out/drc.rpt -droute_end_iter $iterations -verbose 1
write_db $out/routed.odb
write_def $out/routed.def
