# =============================================================================
# views_spef.tcl  Extracted parasitics of cpmd at one corner
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value VIEWS_DB]]
set corner   [env_value VIEWS_CORNER]
set rules    [need_file [env_value VIEWS_RULES]]
set deck     [need_file [env_value VIEWS_RC_DECK]]
set spef     [env_value VIEWS_SPEF]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed [string map {\\ ""} [$net getName]] 1
  }
}
if {![dict size $routed]} {
  fail "spef $corner: $database has no detailed routing"
}

# =============================================================================
# Via resistance
# =============================================================================

# The extraction rules carry no via resistance, and the database holds what
# the flow's layer RC set. Each cut takes the PDK's typical value instead, at
# every corner.
set deck_text [read_text $deck]
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
  if {![regexp -line "^\\+\\s*$parameter\\s*=\\s*(\[0-9.eE+-\]+)" $deck_text -> ohms]} {
    fail "spef $corner: $deck has no $parameter"
  }
  set cut [$tech findLayer $layer]
  puts [format "spef %s: %-5s %8.4f ohm, was %8.4f" $corner $layer $ohms [$cut getResistance]]
  $cut setResistance $ohms
}

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

# =============================================================================
# Every routed net written
# =============================================================================

need_file $spef
set header [exec head -c 4000 $spef]
foreach keyword {*SPEF *DESIGN *DIVIDER *C_UNIT *R_UNIT} {
  if {[string first $keyword $header] < 0} {
    fail "spef $corner: $spef has no $keyword"
  }
}

set map {}
set names [exec awk {
  /^\*NAME_MAP/ { inside = 1; next }
  /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ { inside = 0 }
  inside && NF == 2 { print $1, $2 }
} $spef]
foreach line [split $names "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> index name]} {
    dict set map $index $name
  }
}

# Names are compared without escapes
set written {}
foreach line [split [exec awk {/^\*D_NET/ { print $2 }} $spef] "\n"] {
  set name [expr {[dict exists $map $line] ? [dict get $map $line] : $line}]
  dict set written [string map {\\ ""} $name] 1
}

set missing {}
foreach name [dict keys $routed] {
  if {![dict exists $written $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "spef $corner: [llength $missing] of [dict size $routed] routed nets missing, first [lrange $missing 0 4]"
}
puts "spef $corner: [dict size $written] nets written, every one of the [dict size $routed] routed nets with loads"
