# ==============================================================================
# margin_pins.tcl    Endpoint pins present in a stage database
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value MARGIN_DB]]
set names    [need_file [env_value MARGIN_NAMES]]

read_db $database

# Names are looked up without wildcards, since bus indices use brackets
foreach name [split [string trim [read_text $names]] "\n"] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set found [llength [sta::find_ports_matching $name 0 0]]
  } else {
    set found 1
  }
  puts [format "margin pin %s %s" [expr {$found ? "present" : "absent"}] $name]
}
