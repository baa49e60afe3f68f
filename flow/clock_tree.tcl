# ==============================================================================
# clock_tree.tcl    Procedures of the block's clock structure
# ==============================================================================
#
# The clock structure of cpmd (specification, Clocking):
#   - core_clk and axil_clk enter on the west edge. Each gets a root buffer
#     beside its pin, so that the wire to the trunk is driven by a clock
#     buffer and not by the outside driver. A tree top farther than
#     trunk_span from the root buffer is reached through trunk buffers.
#   - core_clk feeds the ungated control registers and six clock gates
#     (front, bmu, fwd, train, out, ram). The tree builder gives each gated
#     clock its own tree and places each gate beside its tree's root.
#   - The SRAM clock pins are taken off ram_clk before the tree is built.
#     Each is then fed from the ram_clk register tree through a short path
#     of clock buffers whose last buffer sits beside the macro pin, with the
#     tap and length chosen so that the macro is clocked with the registers
#     of that clock.
#   - The early core_clk groups (the ungated registers, each gated clock) are
#     brought to the latest group mean by sized buffers at their roots, and
#     the axil_clk group to the mean of every core_clk sink by a chain of
#     clock buffers, at the slow corner. axil_clk is divided from core_clk
#     outside the block with aligned edges.
#
# These procedures are shared by the clock-tree hooks and the clock report,
# which source this file inside a procedure, hence the global names.

namespace eval cpmd_clk {
  variable chain_cell   sky130_fd_sc_hd__clkbuf_2
  variable root_cell    sky130_fd_sc_hd__clkbuf_16
  variable clock_ports  {core_clk axil_clk}
  variable sram_cell    sky130_fd_sc_hd__clkbuf_4
  variable span_cell    sky130_fd_sc_hd__clkbuf_16
  variable sram_span    350.0
  variable sram_near    40.0
  variable sram_step    0.30
  variable sram_slew    0.20
  variable pin_gap      3.0
  variable trunk_span   700.0
  variable split_cell   sky130_fd_sc_hd__clkbuf_4
  variable tolerance    0.10
  variable tree_slew    0.35
  variable size_cells   {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                         sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  variable chains
}

# A cell that passes the clock on: a buffer or inverter of the tree, or a
# delay chain buffer
proc cpmd_clk::is_repeater {inst} {
  set m [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    return 0
  }
  return [expr {[string match *__clkbuf_* $m] || [string match *__clkinv_* $m] \
                  || [string match *__buf_* $m] || [string match *__inv_* $m]}]
}

proc cpmd_clk::is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# Dummy loads of the tree builder take no clock
proc cpmd_clk::is_dummy {inst} {
  return [string match clkload* [$inst getName]]
}

proc cpmd_clk::output_nets {inst} {
  set nets {}
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
      lappend nets [$it getNet]
    }
  }
  return $nets
}

proc cpmd_clk::input_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  return $loads
}

# Group of every sink pin: the clock port for ungated sinks, the clock gate's
# instance name behind a gate. Returns a dict group -> list of pin names;
# gate clock pins are listed under gate:GROUP.
proc cpmd_clk::groups {} {
  variable clock_ports
  set block [ord::get_db_block]
  set groups [dict create]
  foreach port $clock_ports {
    set todo [list [list [[$block findBTerm $port] getNet] $port]]
    while {[llength $todo]} {
      lassign [lindex $todo 0] net grp
      set todo [lrange $todo 1 end]
      foreach it [input_loads $net] {
        set inst [$it getInst]
        set pin [$inst getName]/[[$it getMTerm] getName]
        if {[is_dummy $inst]} {
          continue
        } elseif {[is_repeater $inst]} {
          foreach n [output_nets $inst] {
            lappend todo [list $n $grp]
          }
        } elseif {[is_gate $inst]} {
          if {[[$it getMTerm] getName] eq "CLK"} {
            dict lappend groups gate:$grp $pin
            foreach n [output_nets $inst] {
              lappend todo [list $n [$inst getName]]
            }
          }
        } else {
          dict lappend groups $grp $pin
        }
      }
    }
  }
  return $groups
}

# Mean, least and greatest rising arrival over a list of pins, at the corner
# in use
proc cpmd_clk::stats {pins} {
  set n 0
  set sum 0.0
  set lo 1e9
  set hi -1e9
  foreach p $pins {
    set a [get_property [get_pins $p] arrival_max_rise]
    if {$a eq ""} {
      continue
    }
    incr n
    set sum [expr {$sum + $a}]
    set lo [expr {min($lo, $a)}]
    set hi [expr {max($hi, $a)}]
  }
  if {$n == 0} {
    utl::error FLW 940 "No clock arrival on any of [llength $pins] sinks"
  }
  return [list $n [expr {$sum / $n}] $lo $hi]
}

proc cpmd_clk::report {title} {
  puts "Clock groups: $title"
  puts [format "  %-26s %6s %8s %8s %8s %8s" group sinks mean min max spread]
  set result [dict create]
  dict for {g pins} [groups] {
    lassign [stats $pins] n mean lo hi
    puts [format "  %-26s %6d %8.3f %8.3f %8.3f %8.3f" $g $n $mean $lo $hi [expr {$hi - $lo}]]
    if {![string match gate:* $g]} {
      dict set result $g $mean
    }
  }
  return $result
}

# Groups that a tree cell leads to
proc cpmd_clk::downstream {inst grp} {
  variable memo
  set key [$inst getName]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  if {[is_gate $inst]} {
    set grp [$inst getName]
  }
  set out {}
  foreach n [output_nets $inst] {
    foreach it [input_loads $n] {
      set load [$it getInst]
      if {[is_dummy $load]} {
        continue
      }
      if {[is_repeater $load] || ([is_gate $load] && [[$it getMTerm] getName] eq "CLK")} {
        lappend out {*}[downstream $load $grp]
      } elseif {![is_gate $load]} {
        lappend out $grp
      }
    }
  }
  set memo($key) [lsort -unique $out]
  return $memo($key)
}

# Input pins at which each group's tree starts: the highest tree cell that
# leads to one group only. Returns a dict group -> list of iterms.
proc cpmd_clk::roots {} {
  variable clock_ports
  variable memo
  array unset memo
  set block [ord::get_db_block]
  set roots [dict create]
  foreach port $clock_ports {
    set todo [list [list [[$block findBTerm $port] getNet] $port]]
    while {[llength $todo]} {
      lassign [lindex $todo 0] net grp
      set todo [lrange $todo 1 end]
      foreach it [input_loads $net] {
        set inst [$it getInst]
        if {[is_dummy $inst]} {
          continue
        }
        if {[is_repeater $inst] || ([is_gate $inst] && [[$it getMTerm] getName] eq "CLK")} {
          set below [downstream $inst $grp]
          if {[llength $below] == 1} {
            dict lappend roots [lindex $below 0] $it
          } else {
            set g [expr {[is_gate $inst] ? [$inst getName] : $grp}]
            foreach n [output_nets $inst] {
              lappend todo [list $n $g]
            }
          }
        } elseif {![is_gate $inst]} {
          utl::warn FLW 941 "Sink [$inst getName] hangs above every group root"
        }
      }
    }
  }
  return $roots
}

proc cpmd_clk::refresh {} {
  estimate_parasitics -placement
}

# One chain buffer ahead of the given load pins, which share one net.
# Returns the new instance, found as the driver of the first pin's net, since
# the tool may add a suffix to the name asked for.
proc cpmd_clk::add_chain_buffer {iterms name} {
  variable chain_cell
  set sx 0
  set sy 0
  set pin_objs {}
  foreach it $iterms {
    lassign [$it getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pin_objs [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
  }
  set n [llength $iterms]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loc [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
  insert_buffer -buffer_cell $chain_cell -load_pins $pin_objs -location $loc \
    -buffer_name $name -net_name ${name}_net
  set driver [[[lindex $iterms 0] getNet] getFirstOutput]
  return [[$driver getInst] getName]
}

# Take the last buffer off a group's chain: its loads return to its input net
proc cpmd_clk::drop_chain_buffer {g} {
  variable chains
  set block [ord::get_db_block]
  set name [lindex $chains($g) end]
  set chains($g) [lrange $chains($g) 0 end-1]
  set inst [$block findInst $name]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach it [input_loads $out] {
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out

  # Edits made in the database leave the wire estimates stale
  refresh
}

# Sink pins of every core_clk group, macros included
proc cpmd_clk::core_pins {} {
  set pins {}
  dict for {g group_pins} [groups] {
    if {$g ne "axil_clk" && ![string match gate:* $g]} {
      lappend pins {*}$group_pins
    }
  }
  return $pins
}

# Worst slew at the loads of the nets that the given cells drive
proc cpmd_clk::load_slew {insts} {
  set worst 0.0
  foreach inst $insts {
    foreach net [output_nets $inst] {
      foreach load [input_loads $net] {
        set s [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$s ne "" && $s > $worst} {
          set worst $s
        }
      }
    }
  }
  return $worst
}

# Give the cells one clock buffer size, the one that brings the group mean
# nearest to the target while the slew it drives stays under tree_slew
proc cpmd_clk::size_cells {insts pins target} {
  variable size_cells
  variable tree_slew
  set best ""
  foreach cell $size_cells {
    foreach inst $insts {
      replace_cell [$inst getName] $cell
    }

    # A swap leaves the wire estimates of its nets inconsistent
    refresh
    set mean [lindex [stats $pins] 1]
    set error [expr {abs($mean - $target)}]
    if {[load_slew $insts] <= $tree_slew && ($best eq "" || $error < [lindex $best 1])} {
      set best [list $cell $error $mean]
    }
  }
  if {$best eq ""} {
    set best [list [lindex $size_cells end] 0 0]
  }
  foreach inst $insts {
    replace_cell [$inst getName] [lindex $best 0]
  }
  refresh
  return [lindex $best 2]
}

# Bring the core_clk groups to the latest group mean with sized buffers at
# each early group's root, then axil_clk to the mean of every core_clk sink.
# The axil_clk group starts some 3 ns early, so it takes a chain: round 1 adds
# one buffer to learn the step, round 2 the rest, round 3 trims by one buffer
# where the group ends more than half a step off, and the last buffer is then
# sized. Cells are legalized before each measurement, since the buffers are
# inserted on one spot and spread out when legalized.
proc cpmd_clk::balance {} {
  variable tolerance
  variable chains
  array unset chains
  set means [report "before balancing"]
  set roots [roots]

  # Core groups
  set core_means {}
  dict for {g mean} $means {
    if {$g ne "axil_clk"} {
      lappend core_means $mean
    }
  }
  set target [tcl::mathfunc::max {*}$core_means]
  puts [format "Core groups to %.3f ns" $target]
  set groups [groups]
  set sized 0
  dict for {g mean} $means {
    if {$g eq "axil_clk" || $target - $mean <= $tolerance || ![dict exists $roots $g]} {
      continue
    }
    set by_net [dict create]
    foreach it [dict get $roots $g] {
      dict lappend by_net [[$it getNet] getName] $it
    }
    set pins [dict get $groups $g]
    set new $mean
    set count 0
    while {$target - $new > $tolerance && $count < 8} {
      set added {}
      dict for {net its} $by_net {
        lappend added [[ord::get_db_block] findInst [add_chain_buffer $its clkgroup]]
      }
      set by_net [dict create]
      foreach inst $added {
        dict set by_net [[$inst findITerm A] getNet] [list [$inst findITerm A]]
      }
      refresh
      set new [size_cells $added $pins $target]
      incr count
      incr sized [llength $added]
    }
    puts [format "  %-26s %8.3f -> %8.3f ns, %d levels of buffers" $g $mean $new $count]
  }
  if {$sized} {
    detailed_placement
    refresh
  }

  # axil_clk
  set core [lindex [stats [core_pins]] 1]
  set pins [dict get [groups] axil_clk]
  set mean [lindex [stats $pins] 1]
  set its [dict get [roots] axil_clk]
  set chains(axil_clk) {}
  set step 0.2
  puts [format "axil_clk to the core_clk mean of %.3f ns" $core]
  foreach round {1 2 3} {
    set deficit [expr {$core - $mean}]
    if {$round == 1} {
      set n [expr {$deficit > $tolerance ? 1 : 0}]
    } else {
      set n [expr {int(round($deficit / $step))}]
    }
    while {$n < 0 && [llength $chains(axil_clk)] > 1} {
      drop_chain_buffer axil_clk
      incr n
    }
    set n [expr {max($n, 0)}]
    for {set i 0} {$i < $n} {incr i} {
      set its [dict get [roots] axil_clk]
      lappend chains(axil_clk) [add_chain_buffer $its clkdelay]
    }
    detailed_placement
    refresh
    set new [lindex [stats $pins] 1]
    if {$n > 0 && ($new - $mean) / $n > 0.02} {
      set step [expr {($new - $mean) / $n}]
    }
    set mean $new
    puts [format "  round %d: %d buffers, %.3f ns" $round [llength $chains(axil_clk)] $mean]
  }
  if {[llength $chains(axil_clk)]} {
    set last [[ord::get_db_block] findInst [lindex $chains(axil_clk) end]]
    set mean [size_cells [list $last] $pins $core]
    detailed_placement
    refresh
  }
  set core [lindex [stats [core_pins]] 1]
  set mean [lindex [stats $pins] 1]
  puts [format "axil_clk %.3f ns against core_clk %.3f ns (%+.3f ns), %d chain buffers, %d group buffers" \
          $mean $core [expr {$mean - $core}] [llength $chains(axil_clk)] $sized]
  return [expr {[llength $chains(axil_clk)] + $sized}]
}

# Root buffer beside each clock pin, and a trunk of clock buffers from it to
# every tree top farther than trunk_span, so that no net of the trunk is
# longer than that
proc cpmd_clk::add_root_buffers {} {
  variable clock_ports
  variable root_cell
  variable trunk_span
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$box xMax], [$core xMin]) / double($dbu) + 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads {}
    foreach it [input_loads [$bterm getNet]] {
      if {![is_dummy [$it getInst]]} {
        lappend loads $it
      }
    }
    insert_buffer -net [get_nets $port] -buffer_cell $root_cell -location [list $x $y] \
      -buffer_name clkroot_$port -net_name clkroot_${port}_net

    # Trunk
    foreach it $loads {
      lassign [$it getAvgXY] ok lx ly
      set lx [expr {$lx / double($dbu)}]
      set ly [expr {$ly / double($dbu)}]
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      set n [expr {int(ceil($d / $trunk_span)) - 1}]
      set load [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
      set net_iterm $it
      for {set i $n} {$i >= 1} {incr i -1} {
        set f [expr {double($i) / ($n + 1)}]
        set loc [off_macros [expr {$x + ($lx - $x) * $f}] [expr {$y + ($ly - $y) * $f}]]
        insert_buffer -buffer_cell $root_cell -load_pins $load -location $loc \
          -buffer_name clktrunk -net_name clktrunk_net
        set inst [[[$net_iterm getNet] getFirstOutput] getInst]
        set net_iterm [$inst findITerm A]
        set load [get_pins [$inst getName]/A]
      }
      if {$n > 0} {
        puts [format "  %s trunk to %s: %.0f um, %d buffers" $port [[$it getInst] getName] $d $n]
      }
    }
  }
}

# Take the SRAM clock pins off their net before the tree is built
proc cpmd_clk::detach_sram_clocks {} {
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || ![string match clk* [[$it getMTerm] getName]]} {
        continue
      }
      lappend sram_pins [list [$inst getName] [[$it getMTerm] getName] [$net getName]]
      $it disconnect
    }
  }
  # Kept in the database for the hook after the tree
  odb::dbStringProperty_create [ord::get_db_block] cpmd_sram_clock_pins $sram_pins
  puts "SRAM clock pins taken off their nets: [llength $sram_pins]"
}

# Height of every repeater below a net: the number of tree cells from it to
# the registers, itself included. Returns a dict instance name -> height.
proc cpmd_clk::heights {root} {
  set order {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [input_loads $net] {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        lappend order $inst
        lappend todo {*}[output_nets $inst]
      }
    }
  }
  set height [dict create]
  foreach inst [lreverse $order] {
    set h 1
    foreach net [output_nets $inst] {
      foreach load [input_loads $net] {
        set name [[$load getInst] getName]
        if {[dict exists $height $name]} {
          set h [expr {max($h, [dict get $height $name] + 1)}]
        }
      }
    }
    dict set height [$inst getName] $h
  }
  return $height
}

# Spot beside a macro pin, outside the macro and its pin halo
proc cpmd_clk::beside_pin {iterm} {
  variable pin_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok px py
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                 [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set x [expr {double($px) / $dbu}]
  set y [expr {double($py) / $dbu}]
  switch $side {
    0 { set x [expr {[$box xMin] / double($dbu) - $pin_gap - 6.0}] }
    1 { set x [expr {[$box xMax] / double($dbu) + $pin_gap}] }
    2 { set y [expr {[$box yMin] / double($dbu) - $pin_gap - 3.0}] }
    3 { set y [expr {[$box yMax] / double($dbu) + $pin_gap}] }
  }
  return [list $x $y]
}

# A point inside a macro is moved to the nearest macro edge, so that the
# legalizer does not carry the cell far off its path
proc cpmd_clk::off_macros {x y} {
  variable pin_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $pin_gap}]
    set x1 [expr {[$box xMax] / double($dbu) + $pin_gap}]
    set y0 [expr {[$box yMin] / double($dbu) - $pin_gap}]
    set y1 [expr {[$box yMax] / double($dbu) + $pin_gap}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] d x y
    }
  }
  return [list $x $y]
}

# Hang each SRAM clock pin on the tree below its own former net, through a
# path of buffers that starts beside a tree buffer, fed from that buffer's
# input net, and ends beside the macro pin, so that the last net is a few um
# long. The buffers are spread evenly along the line from the tap to the pin
# at no more than sram_span apart, and a spot inside a macro goes to its
# edge, which can stretch a span (up to 590 um seen). The tap and the
# number of buffers are chosen so that the pin's predicted arrival, the tap's
# arrival plus sram_step for each buffer, comes within half a step of the
# mean arrival of the registers of that clock with the fewest buffers.
proc cpmd_clk::attach_sram_clocks {} {
  variable sram_cell
  variable span_cell
  variable sram_span
  variable sram_near
  variable sram_step
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set prop [odb::dbStringProperty_find $block cpmd_sram_clock_pins]
  if {$prop eq "NULL"} {
    utl::error FLW 943 "The SRAM clock pins were not taken off before the tree"
  }
  set sram_pins [$prop getValue]
  odb::dbProperty_destroy $prop

  set pending {}
  foreach entry $sram_pins {
    lassign $entry iname pname nname
    set it [[$block findInst $iname] findITerm $pname]
    set height [heights [$block findNet $nname]]
    lassign [beside_pin $it] qx qy

    # Registers of this clock
    set sinks {}
    dict for {name h} $height {
      if {$h == 1} {
        foreach net [output_nets [$block findInst $name]] {
          foreach load [input_loads $net] {
            if {![is_dummy [$load getInst]]} {
              lappend sinks [[$load getInst] getName]/[[$load getMTerm] getName]
            }
          }
        }
      }
    }
    set target [lindex [stats $sinks] 1]

    set best {}
    dict for {name h} $height {
      set inst [$block findInst $name]
      lassign [[$inst findITerm A] getAvgXY] ok ax ay
      set d [expr {abs($ax / double($dbu) - $qx) + abs($ay / double($dbu) - $qy)}]
      set arrival [get_property [get_pins $name/A] arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set fewest [expr {$d <= $sram_near ? 1 : 1 + int(ceil($d / $sram_span))}]
      set cells [expr {max($fewest, int(round(($target - $arrival) / $sram_step)))}]
      set error [expr {abs($arrival + $cells * $sram_step - $target)}]
      if {$error <= $sram_step / 2} {
        set key [list 0 $cells $error]
      } else {
        set key [list 1 $error $cells]
      }
      if {$best eq "" || [key_less $key [lindex $best 1]]} {
        set best [list $inst $key $cells $d]
      }
    }
    if {$best eq ""} {
      utl::error FLW 942 "No tree buffer below $nname for $iname/$pname"
    }
    lassign $best tap key cells d
    lassign [[$tap findITerm A] getAvgXY] ok ax ay
    set ax [expr {$ax / double($dbu)}]
    set ay [expr {$ay / double($dbu)}]

    # Buffer spots from the pin back to the tap, with their cells
    set spots {}
    for {set i [expr {$cells - 1}]} {$i >= 0} {incr i -1} {
      if {$cells == 1} {
        set spot [list $qx $qy]
      } else {
        set f [expr {double($i) / ($cells - 1)}]
        set spot [off_macros [expr {$ax + ($qx - $ax) * $f}] [expr {$ay + ($qy - $ay) * $f}]]
      }
      if {$i == $cells - 1} {
        set cell $sram_cell
      } elseif {$i == 0} {
        set cell [[$tap getMaster] getName]
      } else {
        set cell $span_cell
      }
      lappend spots [list $spot $cell]
    }
    lappend pending [list $it [[$tap findITerm A] getNet] $spots $target]
    puts [format "  %s/%s below %s, %.1f um away, through %d buffers, %.2f ns predicted against %.2f ns" \
            $iname $pname [$tap getName] $d $cells \
            [expr {[get_property [get_pins [$tap getName]/A] arrival_max_rise] + $cells * $sram_step}] $target]
  }

  # Buffers are inserted once every pin is joined, since insert_buffer needs
  # the wire estimates that the direct joins leave stale
  foreach entry $pending {
    lassign $entry it net
    $it connect $net
  }
  refresh
  set lasts {}
  foreach entry $pending {
    lassign $entry it net spots target
    set load [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    set net_iterm $it
    foreach spot $spots {
      lassign $spot loc cell
      insert_buffer -buffer_cell $cell -load_pins $load -location $loc \
        -buffer_name clksram -net_name clksram_net
      set inst [[[$net_iterm getNet] getFirstOutput] getInst]
      if {$net_iterm eq $it} {
        lappend lasts [list $inst [[$it getInst] getName]/[[$it getMTerm] getName] $target]
      }
      set net_iterm [$inst findITerm A]
      set load [get_pins [$inst getName]/A]
    }
  }

  # The buffer beside each pin is sized for the arrival nearest the target
  variable size_cells
  variable sram_slew
  refresh
  set trials [dict create]
  foreach cell $size_cells {
    foreach entry $lasts {
      replace_cell [[lindex $entry 0] getName] $cell
    }
    refresh
    foreach entry $lasts {
      lassign $entry inst pin target
      if {[get_property [get_pins $pin] slew_max] <= $sram_slew} {
        dict set trials $pin $cell [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $target)}]
      }
    }
  }
  foreach entry $lasts {
    lassign $entry inst pin target
    set best [lindex $size_cells end]
    if {[dict exists $trials $pin]} {
      set best [lindex [lsort -real -stride 2 -index 1 [dict get $trials $pin]] 0]
    }
    replace_cell [$inst getName] $best
  }
  refresh
  foreach entry $lasts {
    lassign $entry inst pin target
    puts [format "  %-28s %-28s %6.3f ns against %6.3f ns" $pin [[$inst getMaster] getName] \
            [get_property [get_pins $pin] arrival_max_rise] $target]
  }
}

# Order of tap keys: reachable first, then lowest, then nearest
proc cpmd_clk::key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# Sinks whose clock edge is slow at ss get a buffer of their own net, placed
# among them. The tree builder's leaves reach a few far sinks over long wires.
proc cpmd_clk::split_slow_leaves {limit} {
  variable split_cell
  set block [ord::get_db_block]
  set by_net [dict create]
  dict for {g pins} [groups] {
    if {[string match gate:* $g]} {
      continue
    }
    foreach p $pins {
      set s [get_property [get_pins $p] slew_max_rise]
      if {$s ne "" && $s > $limit} {
        set it [$block findITerm $p]
        dict lappend by_net [[$it getNet] getName] $it
      }
    }
  }
  set count 0
  set sinks 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {net its} $by_net {
    set sx 0
    set sy 0
    set pin_objs {}
    foreach it $its {
      lassign [$it getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pin_objs [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    }
    set n [llength $its]
    set loc [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
    insert_buffer -buffer_cell $split_cell -load_pins $pin_objs -location $loc \
      -buffer_name clksplit -net_name clksplit_net
    incr count
    incr sinks $n
  }
  puts [format "Sinks over %.3f ns of slew: %d, on %d leaves split" $limit $sinks $count]
  return $count
}
