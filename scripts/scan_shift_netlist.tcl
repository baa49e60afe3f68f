# ==============================================================================
# scan_shift_netlist.tcl    Logic netlist for the scan shift simulation
# ==============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------

# Taps, fill and decap cells have supply pins only, and the netlist is written
# without supplies, so they are dropped before the netlist is written.
set physical {}
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $inst
  }
}

set dropped {}
foreach inst $physical {
  dict incr dropped [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}
dict for {master count} $dropped {
  puts [format "dropped  %-32s %6d" $master $count]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog $::env(SCAN_NETLIST)
puts [format "written  %-32s %6d instances" $::env(SCAN_NETLIST) [llength [$block getInsts]]]
