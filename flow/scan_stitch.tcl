# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

# execute_dft_plan inserts no lockup latch where a chain changes clock domain
# and may end a chain on a synchronizer's first stage, so the chains are
# stitched here by odb from the global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Driver of a net as {port bterm} or {pin iterm}, empty when undriven
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [list pin $iterm]
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm isInputSignal] && $type ne "POWER" && $type ne "GROUND"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock root port of a pin, through buffers, inverters and clock gates.
# Gated clocks belong to their root; an inversion makes a domain of its own.
proc clock_domain {iterm} {
  global domain_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![info exists domain_of_net($net)]} {
    set domain_of_net($net) [trace_clock $net]
  }
  return $domain_of_net($net)
}

proc trace_clock {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      break
    }
    if {$kind eq "port"} {
      return [expr {$inverted ? "[$source getName]~" : [$source getName]}]
    }
    set inst [$source getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    if {[regexp {inv_[0-9]+$} [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A flop whose D comes from a reset port through buffers only is the first
# stage of its synchronizer.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq ""} {
      return 0
    }
    if {$kind eq "port"} {
      return [expr {[$source getName] in $::env(CPMD_RESET_PORTS)}]
    }
    set inputs [signal_inputs [$source getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc output_net {block inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_$name"]
      $iterm connect $net
    }
    return [$iterm getNet]
  }
  utl::error FLW 960 "Scan flop [$inst getName] has no Q or Q_N."
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

set domains {}
set firsts  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 961 "Scan flop [$inst getName] has no clock from a port."
  }
  lassign [$inst getLocation] x y
  set first [first_stage $inst]
  incr firsts $first
  dict lappend domains $domain [list $inst $x $y $first]
}

set scan_in  {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_in [list $bit [$bterm getName]]
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_out [list $bit [$bterm getName]]
  }
}
set scan_in  [lmap port [lsort -integer -index 0 $scan_in] { lindex $port 1 }]
set scan_out [lmap port [lsort -integer -index 0 $scan_out] { lindex $port 1 }]
set chains [llength $scan_in]
if {$chains == 0 || $chains != [llength $scan_out]} {
  utl::error FLW 962 "Found $chains scan inputs and [llength $scan_out] scan outputs."
}

# ------------------------------------------------------------------------------
# Order: domain by domain, serpentine bands within each
# ------------------------------------------------------------------------------

# The flops in a macro channel (the SRAM capture registers) are taken out of
# the bands and stitched as one loop per channel, down its west half and up
# its east half, entered and left at the channel's mouth. Bands across the
# macro rows would link flops of neighbouring channels, and each such link
# crosses an SRAM column through its gap or under it (runs/first_grt.rst,
# section 4).
source $::env(CPMD_OUTLINE)

proc channel_of {x y dbu} {
  set k 0
  foreach channel $::cpmd_channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= round($x0 * $dbu) && $x < round($x1 * $dbu) && $y >= round($y0 * $dbu) && $y < round($y1 * $dbu)} {
      return $k
    }
    incr k
  }
  return -1
}

set order {}
set sizes {}
set looped 0
dict for {domain flops} $domains {
  lappend sizes [list $domain [llength $flops]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  set domain [lindex $entry 0]
  set flops [dict get $domains $domain]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) \
                 * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
  # Band height near sqrt(3 A / n) keeps the serpentine short
  set band [expr {max(10 * $dbu, sqrt(3 * $area / [llength $flops]))}]
  set base [tcl::mathfunc::min {*}$ys]

  # Each item is a flop or a channel's loop standing at the channel's mouth,
  # with its list of members
  set loops {}
  set items {}
  foreach flop $flops {
    set k [channel_of [lindex $flop 1] [lindex $flop 2] $dbu]
    if {$k < 0} {
      lappend items [list [lindex $flop 1] [lindex $flop 2] [list [list $domain {*}$flop]]]
    } else {
      dict lappend loops $k $flop
    }
  }
  dict for {k members} $loops {
    lassign [lindex $::cpmd_channels $k] x0 y0 x1 y1
    set middle [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set down {}
    set up {}
    foreach flop $members {
      if {[lindex $flop 1] < $middle} {
        lappend down $flop
      } else {
        lappend up $flop
      }
    }
    set loop {}
    foreach flop [concat [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]] \
                         [lsort -integer -increasing -index 2 [lsort -integer -index 1 $up]]] {
      lappend loop [list $domain {*}$flop]
    }
    incr looped [llength $loop]
    lappend items [list $middle [expr {max($base, round($y1 * $dbu))}] $loop]
  }

  set keyed {}
  foreach item $items {
    lassign $item x y members
    set row [expr {int(($y - $base) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $members]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
}
utl::info FLW 967 "$looped channel flops stitched in one loop per channel."

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_master [$db findMaster $::env(CPMD_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 963 "Lockup latch $::env(CPMD_LOCKUP_CELL) not found."
}

set total   [llength $order]
set lockups 0
set start   0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stop [expr {($chain + 1) * $total / $chains}]
  set members [lrange $order $start [expr {$stop - 1}]]
  set start $stop

  # No chain ends on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k >= 0 && [lindex $members $k 4]} {incr k -1} {}
  if {$k < 0} {
    utl::error FLW 964 "Chain $chain holds only synchronizer first stages."
  }
  if {$k != $last} {
    set keep [lindex $members $k]
    set members [lreplace $members $k $k]
    lappend members $keep
  }

  set in_bterm [$block findBTerm [lindex $scan_in $chain]]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [lindex $scan_in $chain]]
    $in_bterm connect $net
  }
  set previous ""
  foreach member $members {
    lassign $member domain inst x y
    if {$previous ne "" && [lindex $previous 0] ne $domain} {
      # The latch holds the launching domain's data through its low phase
      set source [lindex $previous 1]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_Q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
    set previous $member
  }

  # The RTL ties the scan outputs low; that tie goes with its net
  set out_bterm [$block findBTerm [lindex $scan_out $chain]]
  set old [$out_bterm getNet]
  $out_bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers [$old getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      set used 0
      foreach iterm [$tie getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 965 "Chain $chain: [llength $members] flops, [lindex $scan_in $chain] to [lindex $scan_out $chain]."
}
utl::info FLW 966 "$total scan flops in $chains chains, $lockups lockup latches, $firsts synchronizer first stages kept off the chain ends."
