# =============================================================================
# rc_sta.tcl  Parasitics, net loads and slack for the RC fit
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set task     [env_value RC_TASK]
set database [need_file [env_value RC_DB]]
set sdc_file [need_file [env_value RC_SDC]]
set out      [env_value RC_OUT]
if {$task ni {features estimate annotated extracted}} {
  fail "sta: RC_TASK is $task, expected features, estimate, annotated or extracted"
}

foreach lib [env_value RC_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
file mkdir $out

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set nets  [get_nets -hierarchical *]
if {[llength $nets] != [llength [$block getNets]]} {
  fail "sta: the timer sees [llength $nets] nets, the database [llength [$block getNets]]"
}

# =============================================================================
# Parasitics
# =============================================================================

if {$task in {features estimate annotated}} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    fail "sta: $database holds no global routes"
  }
  puts "sta: $guided nets with global routes"
  source [need_file [env_value RC_FILE]]
  if {$task eq "annotated"} {
    read_spef [need_file [env_value RC_SPEF]]
    set unannotated [check_annotation "sta: [env_value RC_SPEF]"]
    puts "sta: every loaded net annotated, $unannotated drivers on nets without loads"
  }
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    fail "sta: $database has no detailed routing"
  }
  read_spef [need_file [env_value RC_SPEF]]
  set unannotated [check_annotation "sta: [env_value RC_SPEF]"]
  puts "sta: every loaded net annotated, $unannotated drivers on nets without loads"
}

# The estimator is linear in the layer values. With one layer at 1 fF/um and
# its upper cut at 1 ohm, and every other value at zero, the net capacitance
# of the SPEF is that layer's length and its resistance the count of that cut.
if {$task eq "features"} {
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  set channel [open $out/cuts.txt w]
  foreach layer $layers {
    set cut [$layer getUpperLayer]
    puts $channel "[$layer getName] [expr {$cut ne "NULL" && [$cut getType] eq "CUT" ? [$cut getName] : "-"}]"
  }
  close $channel

  foreach layer $layers {
    set name [$layer getName]
    foreach other $layers {
      set tag [expr {$other eq $layer ? 1e-3 : 0}]
      set_layer_rc -layer [$other getName] -resistance 0 -capacitance $tag
      set cut [$other getUpperLayer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        set_layer_rc -via [$cut getName] -resistance $tag
      }
    }
    estimate_parasitics -global_routing -spef_file $out/tag_$name.spef
    need_file $out/tag_$name.spef
    puts "sta: $out/tag_$name.spef"
  }
  exit 0
}

if {$task eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  need_file $out/estimate.spef
}

# =============================================================================
# Net loads and lengths
# =============================================================================

set scene [sta::cmd_scene]
set channel [open $out/nets.txt w]
puts $channel "# net kind pin_cap_pf wire_cap_pf"
foreach net $nets {
  set db_net [sta::sta_to_db_net $net]
  set kind [string tolower [$db_net getSigType]]
  if {$kind eq "clock" && [$db_net getNonDefaultRule] ne "NULL"} {
    set kind clock_ndr
  }
  puts $channel [format "%s %s %.6g %.6g" [get_full_name $net] $kind \
    [expr {[$net pin_capacitance $scene max] * 1e12}] \
    [expr {[$net wire_capacitance $scene max] * 1e12}]]
}
close $channel
need_file $out/nets.txt

# Routes are loaded from the guides only by the estimate, so a session that
# reads its parasitics writes no lengths.
if {$task ne "annotated"} {
  set length_option [expr {$task eq "extracted" ? "-detailed_route" : "-global_route"}]
  report_wire_length -net $nets $length_option -verbose -file $out/lengths.txt
  need_file $out/lengths.txt
}

# =============================================================================
# Setup slack
# =============================================================================

# Every endpoint of each group is listed, so that the worst of the design can
# be taken over all groups.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $out/endpoints.rpt
need_file $out/endpoints.rpt
report_worst_slack -max -digits 4
report_tns -digits 4
puts "sta: $task written to $out"
