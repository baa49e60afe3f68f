# ==============================================================================
# sram_read_check.tcl    SRAM read paths at 3 ns access, sign-off parasitics
# ==============================================================================

foreach name {CPMD_DB CPMD_LIBS CPMD_SPEF CPMD_SDC CPMD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram read: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CPMD_DB) $::env(CPMD_LIBS) $::env(CPMD_SPEF) $::env(CPMD_SDC)] {
  if {![file exists $file]} {
    puts "sram read: FAIL, no file $file"
    exit 1
  }
}

# Access time of the read views, which the SDC derates by 10%
set access_ns 3.0
set expected_macros 8

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================

set read_views 0
foreach lib $::env(CPMD_LIBS) {
  read_liberty $lib
  if {[string match *_read3ns.lib $lib]} {
    incr read_views
  }
}
if {$read_views != 2} {
  puts "sram read: FAIL, $read_views read views among the Liberty files, expected 2"
  exit 1
}
read_db $::env(CPMD_DB)

set ::clock_tree_built 1
source $::env(CPMD_SDC)

# The extraction may write '|' as the divider, since the flat names hold slashes
set spef $::env(CPMD_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ==============================================================================
# Read paths
# ==============================================================================

set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != $expected_macros} {
  puts "sram read: FAIL, [llength $macros] macros, expected $expected_macros"
  exit 1
}

# A net drives loads if any of its sinks other than a buffer is reached,
# following buffers downstream
proc drives_loads {iterm} {
  set net [$iterm getNet]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {![string match *__buf_* [[$inst getMaster] getName]]} {
      return 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_loads $output]} {
        return 1
      }
    }
  }
  return 0
}

set rows {}
set failures 0
set unchecked 0
set unread 0
set worst 1e9
foreach macro $macros {
  set name [get_full_name $macro]
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    set pin_name [get_full_name $pin]
    set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {[llength $ends] == 0} {
      # An output that the wrapper leaves unread reaches no register
      if {![drives_loads [sta::sta_to_db_pin $pin]]} {
        incr unread
        continue
      }
      puts "sram read: no timed path through $pin_name"
      incr unchecked
      continue
    }
    set end   [lindex $ends 0]
    set slack [get_property $end slack]

    # Access arc of the read view and the delay from the macro pin to the
    # capture register
    set access 0.0
    foreach edge [get_timing_edges -to $pin] {
      foreach property {delay_max_rise delay_max_fall} {
        set access [expr {max($access, [get_property $edge $property])}]
      }
    }
    set points [get_property $end points]
    set wire [expr {[get_property [lindex $points end] arrival] -
                    [get_property [lindex $points 0] arrival]}]
    set capture [get_full_name [get_property $end endpoint]]
    if {[get_full_name [get_property [lindex $points 0] pin]] ne $pin_name} {
      puts "sram read: path through $pin_name starts elsewhere"
      incr unchecked
      continue
    }
    if {$access < $access_ns - 0.001} {
      puts [format "sram read: access %.3f ns at %s, the read views are not in use" $access $pin_name]
      incr unchecked
      continue
    }
    if {$slack < 0} {
      incr failures
    }
    set worst [expr {min($worst, $slack)}]
    lappend rows [list $slack $pin_name $capture $access $wire]
  }
}

# ==============================================================================
# Report
# ==============================================================================

set rows [lsort -real -index 0 $rows]
set report [open $::env(CPMD_REPORT) w]
puts $report "SRAM read paths at ss_100C_1v60, read arcs of $access_ns ns with the SDC's derates"
puts $report "database   $::env(CPMD_DB)"
puts $report "parasitics $spef"
puts $report ""
puts $report [format "%-40s %-44s %8s %8s %8s" "macro pin" "capture pin" "access" "to D" "slack"]
foreach row $rows {
  lassign $row slack pin_name capture access wire
  puts $report [format "%-40s %-44s %8.3f %8.3f %8.3f" $pin_name $capture $access $wire $slack]
}
close $report

foreach row [lrange $rows 0 4] {
  lassign $row slack pin_name capture access wire
  puts [format "  %-40s %-44s access %.3f  to D %.3f  slack %.3f" $pin_name $capture $access $wire $slack]
}
set summary [format "%d read pins, worst slack %.3f ns, %d failing, %d not timed, %d unread" \
  [llength $rows] $worst $failures $unchecked $unread]
if {[llength $rows] == 0 || $failures > 0 || $unchecked > 0} {
  puts "sram read: FAIL, $summary"
  exit 1
}
puts "sram read: PASS, $summary"
