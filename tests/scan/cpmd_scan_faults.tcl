# ==============================================================================
# cpmd_scan_faults.tcl    Faulty database copies for the shift check
# ==============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The database keeps the brackets of a bus bit escaped, and the netlist does not
proc instance {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "No instance $name."
  }
  return $inst
}

set fault [lindex $::env(SCAN_FAULT) 0]
set names [lrange $::env(SCAN_FAULT) 1 end]

switch $fault {
  break {
    # Open scan input
    [[instance $block [lindex $names 0]] findITerm SCD] disconnect
  }
  swap {
    # Scan inputs exchanged
    set first  [[instance $block [lindex $names 0]] findITerm SCD]
    set second [[instance $block [lindex $names 1]] findITerm SCD]
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first  disconnect
    $second disconnect
    $first  connect $second_net
    $second connect $first_net
  }
  enable {
    # Scan enable from test_mode
    set pin [[instance $block [lindex $names 0]] findITerm SCE]
    $pin disconnect
    $pin connect [[$block findBTerm test_mode] getNet]
  }
  float {
    # Scan enable left open
    [[instance $block [lindex $names 0]] findITerm SCE] disconnect
  }
  clock {
    # Clock straight from a port
    set pin [[instance $block [lindex $names 0]] findITerm CLK]
    $pin disconnect
    $pin connect [[$block findBTerm [lindex $names 1]] getNet]
  }
  default {
    utl::error FLW 991 "Unknown fault $fault."
  }
}

write_db $::env(SCAN_FAULTY_DB)
puts "fault    $::env(SCAN_FAULT) written to $::env(SCAN_FAULTY_DB)"
