# =============================================================================
# views_netlist.tcl  Gate-level netlists of cpmd
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database     [need_file [env_value VIEWS_DB]]
set netlist      [env_value VIEWS_NETLIST]
set netlist_pg   [env_value VIEWS_NETLIST_PG]

read_db $database
set block [ord::get_db_block]

# =============================================================================
# Physical-only cells
# =============================================================================

# Taps, decaps and fill have supply pins alone. Some cells leave the USE of
# their well pins unset, so VPB and VNB count as supplies by name as well.
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set physical {}
set kept 0
dict for {name count} $counts {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
      incr signals
    }
  }
  if {$signals} {
    incr kept $count
  } else {
    lappend physical $name
  }
}
puts "netlist: [llength [$block getInsts]] instances, $kept kept, left out: [lsort $physical]"

# =============================================================================
# Netlists
# =============================================================================

write_verilog -remove_cells $physical $netlist
write_verilog -include_pwr_gnd -remove_cells $physical $netlist_pg

foreach file [list $netlist $netlist_pg] {
  set written [regexp -all -line {^\s+sky130_\S+\s+\S+\s*\(} [read_text $file]]
  if {$written != $kept} {
    fail "netlist: $file holds $written instances, expected $kept"
  }
}

set supplies [lmap bterm [supply_bterms $block] { $bterm getName }]
set header [lindex [regexp -inline {module\s+\S+\s*\([^;]*\);} [read_text $netlist_pg]] 0]
foreach name $supplies {
  if {![regexp "\\m$name\\M" $header]} {
    fail "netlist: $netlist_pg has no port $name"
  }
}
puts "netlist: $kept instances in each netlist, supply ports $supplies in the power-aware one"
