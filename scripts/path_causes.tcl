# ==============================================================================
# path_causes.tcl    Worst setup paths by unit and cause
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CPMD_PATH_DB) $::env(CPMD_PATH_SDC)
if {[env_var_exists_and_non_empty CPMD_PATH_PLACED]} {
  estimate_parasitics -placement
}

set limit  [expr {[info exists ::env(CPMD_PATH_COUNT)] ? $::env(CPMD_PATH_COUNT) : 2000}]
set report [open $::env(CPMD_PATH_REPORT) w]

# Cell classes by master name
proc cell_class {master} {
  switch -regexp -- $master {
    {__(fa|ha|maj3|xor3|xnor3)_}           { return adder }
    {__(mux2|mux2i|mux4)_}                 { return mux }
    {__(buf|clkbuf|inv|clkinv|dlygate)}    { return buffer }
    {__s?e?df}                             { return flop }
    {sky130_sram}                          { return sram }
    default                                { return logic }
  }
}

# Endpoint's unit from its hierarchical instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_0-9]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
puts $report [format "%-9s %-12s %-10s %5s %5s %7s %7s %7s %7s %7s  %s -> %s" \
  slack unit cause ripple sums adder mux buffer logic wire startpoint endpoint]

set summary {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set delay {adder 0.0 mux 0.0 buffer 0.0 logic 0.0 wire 0.0 flop 0.0 sram 0.0}
  set ripple 0
  set sums   0
  set last_arrival ""
  set last_instance ""
  set last_port ""
  foreach point [get_property $path_end points] {
    set pin      [get_property $point pin]
    set arrival  [get_property $point arrival]
    set instance [get_cells -quiet -of_objects $pin]
    if {$last_arrival ne "" && $instance ne ""} {
      set step [expr {$arrival - $last_arrival}]
      if {$last_instance ne "" && [get_full_name $instance] eq [get_full_name $last_instance]} {
        set class [cell_class [get_property $instance ref_name]]
        dict set delay $class [expr {[dict get $delay $class] + $step}]
        set port [get_property $pin lib_pin_name]
        if {$class eq "adder"} {
          if {$last_port eq "CIN" && $port eq "COUT"} {
            incr ripple
          } elseif {$port eq "SUM"} {
            incr sums
          }
        }
      } else {
        dict set delay wire [expr {[dict get $delay wire] + $step}]
      }
    }
    set last_arrival  $arrival
    set last_instance $instance
    set last_port     [expr {$instance ne "" ? [get_property $pin lib_pin_name] : ""}]
  }

  # Cause: the class with the largest share, adders split into ripple and tree
  set cause logic
  set most -1.0
  foreach class {adder mux buffer logic wire} {
    if {[dict get $delay $class] > $most} {
      set most [dict get $delay $class]
      set cause $class
    }
  }
  if {$cause eq "adder"} {
    set cause [expr {$sums >= 2 ? "multiplier" : "ripple"}]
  }

  set unit [unit_of $end]
  set key "$unit $cause"
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 0.0]
  }
  lassign [dict get $summary $key] count worst
  dict set summary $key [list [incr count] [expr {min($worst, $slack)}]]
  puts $report [format "%9.3f %-12s %-10s %5d %5d %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" \
    $slack $unit $cause $ripple $sums [dict get $delay adder] [dict get $delay mux] \
    [dict get $delay buffer] [dict get $delay logic] [dict get $delay wire] \
    [get_full_name $start] [get_full_name $end]]
}

puts $report ""
puts $report [format "%-12s %-10s %9s %9s" unit cause endpoints worst]
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] count worst
  puts $report [format "%-12s %-10s %9d %9.3f" {*}$key $count $worst]
}
close $report
utl::info FLW 930 "[llength $ends] failing endpoints written to $::env(CPMD_PATH_REPORT)."
