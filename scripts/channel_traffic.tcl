# =============================================================================
# channel_traffic.tcl  Nets through the channel mouths and scan links across
#                      the SRAM columns, from a globally routed database
# =============================================================================
# Usage: CPMD_DB=.../3_7_first_grt.odb CPMD_OUTLINE=.../outline.tcl \
#          openroad -no_init -exit scripts/channel_traffic.tcl
# For each macro channel, the nets whose route guides on the vertical layers
# (met2, met4) cross the global-route row of its mouth (the row of the lower
# top edge of the columns beside it), by where the net's
# driver lies once buffers are traced back; then the scan links (a scan
# flop's SCD traced back through buffers to the flop before it) whose two
# flops lie in different channels. A database without route guides fails.

read_db $::env(CPMD_DB)
source $::env(CPMD_OUTLINE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc region {x y} {
  global dbu
  set k 0
  foreach channel $::cpmd_channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
      return "channel $k"
    }
    incr k
  }
  foreach column $::cpmd_columns {
    lassign $column name lower - - upper
    foreach macro [list $lower $upper] {
      set box [[[ord::get_db_block] findInst $macro] getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return "column $name"
      }
    }
  }
  return "band"
}

# Driver of a net traced back through buffers: the first cell that is not a
# buffer, or the macro
proc origin {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "SRAM"
    }
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      return [region $x $y]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "over 32 buffers back"
}

set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
  if {$guides} {
    break
  }
}
if {!$guides} {
  utl::error FLW 995 "$::env(CPMD_DB) holds no route guides."
}

# Global-route rows are 15 met2 pitches from the die origin
set met2  [[ord::get_db_tech] findLayer met2]
set gcell [expr {15 * [$met2 getPitch]}]

puts "Nets through the top row of each channel"
set k 0
foreach channel $::cpmd_channels {
  lassign $channel x0 y0 x1 y1 nets
  set xa [expr {round($x0 * $dbu)}]
  set xb [expr {round($x1 * $dbu)}]
  # The row that holds the top edge of the lower of the columns beside the
  # channel, above which the channel opens to the band on one side
  set row_top [expr {round($y1 * $dbu)}]
  foreach column $::cpmd_columns {
    lassign $column name lower - - upper
    set low  [[$block findInst $lower] getBBox]
    set high [[$block findInst $upper] getBBox]
    set west [expr {min([$low xMin], [$high xMin])}]
    set east [expr {max([$low xMax], [$high xMax])}]
    if {abs($east - $xa) <= $dbu || abs($west - $xb) <= $dbu} {
      set row_top [expr {min($row_top, [$high yMax])}]
    }
  }
  set row0 [expr {($row_top / $gcell) * $gcell}]
  set row1 [expr {$row0 + $gcell}]
  set origins {}
  set total 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ni {met2 met4}} {
        continue
      }
      if {[$box yMin] <= $row0 && [$box yMax] >= $row1 && [$box xMax] > $xa && [$box xMin] < $xb} {
        dict incr origins [origin $net]
        incr total
        break
      }
    }
  }
  puts [format "channel %d  x %.1f to %.1f um, %d pin nets, row %.1f to %.1f um: %d nets" \
    $k $x0 $x1 $nets [expr {double($row0) / $dbu}] [expr {double($row1) / $dbu}] $total]
  foreach {where count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
    puts [format "    %5d  driven from %s" $count $where]
  }
  incr k
}

puts "Scan links between different regions below the band"
set links 0
set crossing {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  set net [$scd getNet]
  set from ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[[$source getMaster] findMTerm SCD] ne "NULL"} {
      set from $source
      break
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm D]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$from eq ""} {
    continue
  }
  incr links
  lassign [$from getLocation] fx fy
  lassign [$inst getLocation] tx ty
  set a [region $fx $fy]
  set b [region $tx $ty]
  if {$a ne $b && ($a ne "band" || $b ne "band")} {
    dict incr crossing "$a to $b"
  }
}
set total 0
foreach {pair count} $crossing {
  incr total $count
}
puts "$links scan links, $total between different regions"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $crossing] {
  puts [format "    %5d  %s" $count $pair]
}
