# =============================================================================
# views_sdc.tcl  Mode constraints written and timed on the final database
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value VIEWS_DB]]
set sdc_file [need_file [env_value VIEWS_SDC]]
set spef [need_file [env_value VIEWS_SPEF]]
set summary_file [env_value VIEWS_TIMING]
set written ""
set reference ""
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  set written $::env(VIEWS_SDC_OUT)
} else {
  set reference [need_file [env_value VIEWS_TIMING_REFERENCE]]
}

# =============================================================================
# Standalone form
# =============================================================================

set sdc_commands {
  create_clock create_generated_clock current_design group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_input_delay
  set_input_transition set_load set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate set_units
}
set sdc_queries {
  all_clocks all_inputs all_outputs current_design get_cells get_clocks
  get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

# Names are written in braces, so only the text outside them can substitute
proc check_standalone {path} {
  set command ""
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue

    set bare [regsub -all {\{[^{}]*\}} $text ""]
    set word [lindex [regexp -inline {^\S+} $bare] 0]
    if {$word ni $::sdc_commands} {
      fail "sdc: $path line $number runs $word, which is no constraint"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $::sdc_queries} {
        fail "sdc: $path line $number calls $query"
      }
    }
    if {[string first "\$" $bare] >= 0} {
      fail "sdc: $path line $number refers to a variable"
    }
    if {[regexp {(^|[\s\{\["])(/|~|\.\.)} $text]} {
      fail "sdc: $path line $number names a file path"
    }
  }
}

if {$reference ne ""} {
  check_standalone $sdc_file
}

# =============================================================================
# Design and constraints
# =============================================================================

foreach lib [env_value VIEWS_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
read_spef $spef
check_annotation sdc

if {$written ne ""} {
  set ::clock_tree_built 1
  source $sdc_file
} else {
  read_sdc $sdc_file
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    fail "sdc: $sdc_file loaded the sign-off helper"
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "sdc: $sdc_file defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "sdc: clock [get_name $clock] is not propagated"
  }
}
puts "sdc: $sdc_file read, clocks $clocks"

if {$written ne ""} {
  write_sdc -no_timestamp -digits 6 $written
  puts "sdc: $written written"
}

# =============================================================================
# Timing summary
# =============================================================================

sta::redirect_string_begin
foreach side {max min} {
  report_checks -path_delay $side -format slack_only -digits 4
  report_tns -$side -digits 4
  report_worst_slack -$side -digits 4
}
check_setup -verbose
set slacks [sta::redirect_string_end]

# Every constrained endpoint with its slack, counted by path group
set counts {}
set endpoints ""
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 4
  set report [sta::redirect_string_end]
  set group ""
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) group (.+)$} $line -> check group]} {
      dict set counts "$check $group" 0
    } elseif {$group ne "" && [regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      dict incr counts "$check $group"
    }
  }
  append endpoints $report
}
if {![dict size $counts]} {
  fail "sdc: no constrained endpoint in $sdc_file"
}

# Worst slack through each port
set ports {}
foreach port [get_ports *] {
  lappend ports [format "%-24s %12s %12s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
set ports [join [lsort -dictionary $ports] "\n"]

set totals "constrained endpoints\n"
dict for {group count} $counts {
  append totals [format "  %-36s %8d\n" $group $count]
}
puts "sdc: $totals"
set header [format "%-24s %12s %12s" port slack_max slack_min]
write_text $summary_file "$totals\n$slacks\n$header\n$ports\n\n$endpoints"
puts $slacks

# =============================================================================
# Comparison with the original
# =============================================================================

if {$reference ne ""} {
  set expected [split [read_text $reference] "\n"]
  set found [split [read_text $summary_file] "\n"]
  set lines [expr {max([llength $expected], [llength $found])}]
  for {set index 0} {$index < $lines} {incr index} {
    if {[lindex $expected $index] ne [lindex $found $index]} {
      fail "sdc: $sdc_file times differently from the original at line [expr {$index + 1}] of $summary_file:\n  original   [lindex $expected $index]\n  standalone [lindex $found $index]"
    }
  }
  puts "sdc: $sdc_file stands alone and times as the original ([llength $found] lines of $summary_file alike)"
}
