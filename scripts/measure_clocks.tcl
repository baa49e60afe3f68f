# ==============================================================================
# measure_clocks.tcl    Clock insertion delay, skew and slew, one corner
# ==============================================================================

foreach name {CPMD_DB CPMD_LIBS CPMD_SDC CPMD_RC CPMD_CORNER CPMD_MODE CPMD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clocks: FAIL, $name is not set"
    exit 1
  }
}
set expected_macros 8
set corner $::env(CPMD_CORNER)
set mode   $::env(CPMD_MODE)
set spef   [expr {[info exists ::env(CPMD_SPEF)] ? $::env(CPMD_SPEF) : ""}]
foreach file [concat $::env(CPMD_DB) $::env(CPMD_LIBS) $::env(CPMD_SDC) $::env(CPMD_RC) $spef] {
  if {![file exists $file]} {
    puts "clocks $corner $mode: FAIL, no file $file"
    exit 1
  }
}

set started [clock milliseconds]
proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# The signoff extraction may write '|' as the divider because the flat names
# hold slashes, so the divider is taken from the file.
proc annotate {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
    return
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}

# Clock-path slew limits that the SDC may set
set clock_path_limits {}
rename set_max_transition cpmd_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  uplevel 1 [list cpmd_set_max_transition {*}$args]
}

# Every input and output pin of the tree cells, and every sink pin
proc tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set todo [list [[$block findBTerm $port] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins [list [[$driver getInst] getName]/[[$driver getMTerm] getName] driver]
    }
    foreach iterm [cpmd_clk::input_loads $net] {
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[cpmd_clk::is_dummy $inst]} {
        lappend pins [list $pin tree]
      } elseif {[cpmd_clk::is_repeater $inst]} {
        lappend pins [list $pin tree]
        lappend todo {*}[cpmd_clk::output_nets $inst]
      } elseif {[cpmd_clk::is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [list $pin tree]
          lappend todo {*}[cpmd_clk::output_nets $inst]
        }
      } elseif {![string match *__diode_* [[$inst getMaster] getName]]} {
        lappend pins [list $pin sink]
      }
    }
  }
  return $pins
}

if {[catch {

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

foreach lib $::env(CPMD_LIBS) {
  read_liberty $lib
}
read_db $::env(CPMD_DB)
source $::env(CPMD_RC)
annotate

# The SDC computes the port budgets from the mean clock arrival, so the
# parasitics are in place before it is read and again afterwards, when its
# loads are set.
set ::clock_tree_built 1
foreach file $::env(CPMD_SDC) {
  source $file
}
annotate
if {$spef eq ""} {
  set parasitics "estimated from placement"
} else {
  set parasitics "from [file tail $spef]"
}
puts "Clocks at $corner, mode $mode, parasitics $parasitics ([elapsed])"

# ==============================================================================
# Groups
# ==============================================================================

source flow/clock_tree.tcl
set groups [cpmd_clk::groups]

# Antenna diodes on clock nets are loads, not sinks
set block [ord::get_db_block]
dict for {group pins} $groups {
  set kept {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL" && [string match *__diode_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend kept $pin
  }
  dict set groups $group $kept
}
if {[dict size $groups] == 0} {
  error "no clock sink found from [join $cpmd_clk::clock_ports {, }]"
}

# Clock tree pins
set tree [dict create]
foreach port $cpmd_clk::clock_ports {
  dict set tree $port [tree_pins $port]
}

# Drivers without a net load show as unannotated too, so only the drivers of
# the clock tree are held to the SPEF.
if {$spef ne ""} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set lines [split $text "\n"]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  set last  [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < $first} {
    error "no annotation summary in report_parasitic_annotation"
  }
  set unannotated [dict create]
  foreach line [concat [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] [lrange $lines [expr {$last + 1}] end]] {
    if {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
  set bare {}
  dict for {port entries} $tree {
    foreach entry $entries {
      lassign $entry pin kind
      if {$kind eq "driver" && [dict exists $unannotated $pin]} {
        lappend bare $pin
      }
    }
  }
  if {$bare ne {}} {
    error "[llength $bare] clock-tree drivers lack parasitics in $spef, first [lrange $bare 0 3]"
  }
}

# A gated group belongs to the clock that its gate hangs on
set parent [dict create]
dict for {group pins} $groups {
  if {[regexp {^gate:(.*)$} $group -> above]} {
    foreach pin $pins {
      dict set parent [regsub {/[^/]+$} $pin ""] $above
    }
  }
}
proc clock_of {group} {
  set seen 0
  while {[dict exists $::parent $group] && [incr seen] < 100} {
    set group [dict get $::parent $group]
  }
  return $group
}

set sinks [dict create]
puts ""
puts [format "  %-30s %-9s %6s %8s %8s %8s %8s" group clock sinks mean min max spread]
dict for {group pins} $groups {
  set gates [regexp {^gate:(.*)$} $group -> above]
  set clock [clock_of [expr {$gates ? $above : $group}]]
  lassign [cpmd_clk::stats $pins] count mean low high
  set label [expr {$gates ? "gates under $above" : $group}]
  puts [format "  %-30s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $label $clock $count $mean $low $high [expr {$high - $low}]]
  if {!$gates} {
    dict lappend sinks $clock {*}$pins
  }
}

# Every register and macro clock pin that the timer knows must be on a traced
# tree, or the figures below leave it out.
set traced [dict create]
dict for {clock pins} $sinks {
  foreach pin $pins {
    dict set traced $pin 1
  }
}
set missing {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $traced [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
    lappend missing [get_full_name $pin]
  }
}
set macros 0
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
      incr macro_pins
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $traced $pin]} {
        lappend missing $pin
      }
    }
  }
}
if {$macros != $expected_macros} {
  error "found $macros macros, expected $expected_macros"
}
set missing [lsort -unique $missing]
if {$missing ne {}} {
  error "[llength $missing] register or macro clock pins lie on no traced clock tree, first [lrange $missing 0 3]"
}
puts [format "  %d register and macro clock pins traced, %d of them on macros" [dict size $traced] $macro_pins]

# ==============================================================================
# Insertion delay and skew per clock
# ==============================================================================

with_output_to_variable skew_text { report_clock_skew -setup -digits 4 }

set figures [dict create]
puts ""
puts [format "  %-9s %6s %8s %8s %8s %8s %12s" clock sinks mean min max skew "skew report"]
foreach clock $cpmd_clk::clock_ports {
  if {![dict exists $sinks $clock]} {
    error "no register or macro clock pin on $clock"
  }
  lassign [cpmd_clk::stats [dict get $sinks $clock]] count mean low high
  if {![regexp "Clock $clock\n(?:\[^\n\]*\n)*?\\s*(-?\[0-9.\]+) setup skew" $skew_text -> reported]} {
    error "report_clock_skew gives no setup skew for $clock"
  }
  puts [format "  %-9s %6d %8.3f %8.3f %8.3f %8.3f %12.3f" $clock $count $mean $low $high [expr {$high - $low}] $reported]
  dict set figures ${clock}_sinks $count
  dict set figures ${clock}_mean_ns $mean
  dict set figures ${clock}_min_ns $low
  dict set figures ${clock}_max_ns $high
  dict set figures ${clock}_skew_ns [expr {$high - $low}]
  dict set figures ${clock}_reported_skew_ns $reported
}
puts "  Arrivals are late (max) rising arrivals with the SDC's derates. The skew report adds"
puts "  uncertainty and CRPR, and counts clock-gate pins as endpoints."

# ==============================================================================
# Slew on the clock tree
# ==============================================================================

set limit [expr {[llength $clock_path_limits] ? [tcl::mathfunc::min {*}$clock_path_limits] : ""}]
set worst_tree {0.0 none}
set worst_sink {0.0 none}
set counted 0
set over {}
dict for {port entries} $tree {
  foreach entry $entries {
    lassign $entry pin kind
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew eq ""} {
      error "no slew at clock pin $pin"
    }
    incr counted
    if {$slew > [lindex $worst_tree 0]} {
      set worst_tree [list $slew $pin]
    }
    if {$kind eq "sink" && $slew > [lindex $worst_sink 0]} {
      set worst_sink [list $slew $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew $pin]
    }
  }
}
puts ""
puts [format "  %-30s %8.3f ns  %s" "worst slew, clock tree" {*}$worst_tree]
puts [format "  %-30s %8.3f ns  %s" "worst slew, clock pins" {*}$worst_sink]
if {$limit eq ""} {
  puts "  The SDC sets no clock-path slew limit (set_max_transition -clock_path), so these $counted pins are not judged."
} else {
  puts [format "  %d of %d clock-tree pins exceed the clock-path limit of %.3f ns" [llength $over] $counted $limit]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "    %8.3f ns  %s" {*}$entry]
  }
}
# ==============================================================================
# Worst clock nets and SRAM clock drivers
# ==============================================================================

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets {}
dict for {port entries} $tree {
  foreach entry $entries {
    lassign $entry pin kind
    if {$kind ne "driver"} {
      continue
    }
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    set worst 0.0
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend nets [list $worst $span [expr {[llength $xs] - 1}] [[[$iterm getInst] getMaster] getName] [$net getName]]
  }
}
puts ""
puts [format "  %-10s %10s %7s  %-28s %s" "load slew" "HPWL um" fanout driver "worst ten clock nets"]
foreach entry [lrange [lsort -real -decreasing -index 0 $nets] 0 9] {
  puts [format "  %7.3f ns %10.1f %7d  %-28s %s" {*}$entry]
}

set farthest 0.0
puts ""
puts [format "  %-28s %-28s %8s %9s %9s" "SRAM clock pin" driver "um away" "slew ns" "arrival"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] ok px py
    lassign [$driver getAvgXY] ok dx dy
    set away [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    set farthest [expr {max($farthest, $away)}]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    puts [format "  %-28s %-28s %8.1f %9.3f %9.3f" $pin [[$driver getInst] getName] $away \
            [get_property [get_pins $pin] slew_max] [get_property [get_pins $pin] arrival_max_rise]]
  }
}
dict set figures worst_net_slew_ns [lindex [lsort -real -decreasing -index 0 $nets] 0 0]
dict set figures sram_driver_um $farthest

dict set figures tree_pins $counted
dict set figures worst_tree_slew_ns [lindex $worst_tree 0]
dict set figures worst_sink_slew_ns [lindex $worst_sink 0]
dict set figures clock_path_limit_ns [expr {$limit eq "" ? "none" : $limit}]
dict set figures slew_over_limit [llength $over]
dict set figures parasitics [expr {$spef eq "" ? "estimated" : "spef"}]
dict set figures seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set table [open $::env(CPMD_TABLE) w]
dict for {key value} $figures {
  puts $table "$corner\t$mode\t$key\t$value"
}
close $table
puts "Clocks at $corner, mode $mode, measured ([elapsed])"

} message]} {
  puts "clocks $corner $mode: FAIL, $message"
  exit 1
}
