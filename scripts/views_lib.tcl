# =============================================================================
# views_lib.tcl  Timing model of cpmd at one corner
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value VIEWS_DB]]
set corner   [env_value VIEWS_CORNER]
set sdc_file [need_file [env_value VIEWS_SDC]]
set model    [env_value VIEWS_MODEL]
set spef     [expr {[info exists ::env(VIEWS_SPEF)] ? [string trim $::env(VIEWS_SPEF)] : ""}]

# The standard cells come first, so that the model takes their units and
# nominal conditions.
foreach lib [env_value VIEWS_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
set block [ord::get_db_block]
set top [$block getName]

# =============================================================================
# Parasitics
# =============================================================================

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

if {$routed} {
  if {$spef eq ""} {
    fail "lib $corner: the database is routed and no SPEF was given"
  }
  read_spef [need_file $spef]
  check_annotation "lib $corner"
  set parasitics "extracted, [file tail $spef]"
} else {
  if {$spef ne ""} {
    fail "lib $corner: the database has no routing to match $spef"
  }
  source [need_file [env_value VIEWS_RC]]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "lib $corner: parasitics $parasitics"

# =============================================================================
# Functional mode constraints
# =============================================================================

# The model would count the SDC's port driver into every arc (clock ports
# included), so set_driving_cell is skipped while the SDC is read. The
# design-wide transition limit is kept for the model's input pins.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drives
}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[llength $args] == 2 && [lindex $args 1] eq [current_design]} {
    set ::design_max_transition [lindex $args 0]
  }
  sdc_set_max_transition {*}$args
}

set ::skipped_drives 0
set ::clock_tree_built 1
source $sdc_file

rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

if {!$::skipped_drives} {
  fail "lib $corner: no set_driving_cell was seen in $sdc_file"
}
if {![info exists ::design_max_transition]} {
  fail "lib $corner: $sdc_file sets no design transition limit"
}

# =============================================================================
# Clock-to-output spread
# =============================================================================

# The model keeps the latest clock-to-output arc alone. The spread between
# the latest and earliest arrival at each output is what a hold check at the
# top misses, so it is measured here without derates, as the model is made.
unset_timing_derate
set arrivals {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max \
                    -group_path_count 10000 -endpoint_path_count 1] {
  set port [get_full_name [$path_end pin]]
  dict lappend arrivals $port [sta::time_sta_ui [$path_end data_arrival_time]]
}
set widest 0.0
set widest_port ""
dict for {port values} $arrivals {
  if {[llength $values] < 2} continue
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$spread > $widest} {
    set widest $spread
    set widest_port $port
  }
}
puts [format "lib %s: clock-to-output spread at most %.3f ns (%s), %d outputs" \
  $corner $widest $widest_port [dict size $arrivals]]

# =============================================================================
# Model
# =============================================================================

set library ${top}_$corner
write_timing_model -library_name $library -cell_name $top $model

set text [read_text $model]
set nominal_voltage ""
regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> nominal_voltage
if {$nominal_voltage eq ""} {
  fail "lib $corner: $model has no nom_voltage"
}

proc edit {pattern replacement expected} {
  upvar text text
  set count [regsub -all -line $pattern $text $replacement text]
  if {$count != $expected} {
    fail "lib: pattern '$pattern' matched $count times, expected $expected"
  }
}

# The writer gives the area of the cells inside and no semicolon after it.
# A hard macro is given its outline instead.
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $scale / $scale}]]
edit {^(\s*area : )[0-9.]+;?\s*$} "\\1$outline;" 1

edit {^(\s*comment\s*:\s*)"";} \
  "\\1\"$top at the $corner corner, parasitics $parasitics, written by scripts/views_lib.tcl\";" 1

set voltage_maps "&"
foreach bterm [supply_bterms $block] {
  set name [$bterm getName]
  set volts [expr {[$bterm getSigType] eq "POWER" ? $nominal_voltage : "0.00"}]
  set kind  [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "\n  voltage_map ($name, $volts);"
  set pattern [format {(\n\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set replacement [format {\1pg_pin("%s") {\1  voltage_name : %s;\1  pg_type : %s;\1}} $name $name $kind]
  if {[regsub $pattern $text $replacement text] != 1} {
    fail "lib $corner: supply pin $name not found in $model"
  }
}
edit {^\s*nom_voltage\s*:.*$} $voltage_maps 1

set input_pins [regsub -all -line {^(\s*)(pin\("[^"]+"\) \{\n\s*direction : input;)$} $text \
  "\\1\\2\n\\1  max_transition : $::design_max_transition;" text]
if {!$input_pins} {
  fail "lib $corner: no input pin in $model"
}
write_text $model $text

# =============================================================================
# Ports and arcs
# =============================================================================

# The session already holds the model, so reading the file back here would
# prove nothing. Standalone OpenSTA and Yosys read it afterwards.
set pins {}
set timed {}
set current ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
    dict set pins $current 1
    continue
  }
  if {[regexp {^\s*(bus|pg_pin)\(} $line]} {
    set current ""
  }
  if {$current ne "" && [regexp {^\s*timing\(\)} $line]} {
    dict set timed $current 1
  }
}

set untimed {}
set constant {}
set unused {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::port_direction $port] in {power ground}} continue
  if {![dict exists $pins $name]} {
    fail "lib $corner: port $name is not in $model"
  }
  if {[dict exists $timed $name]} continue
  set bterm [$block findBTerm $name]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant $name
  } elseif {[sta::port_direction $port] eq "input" && ![llength [[$bterm getNet] getITerms]]} {
    lappend unused $name
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "lib $corner: ports without arcs: [lrange $untimed 0 9]"
}
puts "lib $corner: [dict size $timed] ports with arcs"
puts "lib $corner: constant in this mode: $constant"
puts "lib $corner: unused inputs: $unused"
