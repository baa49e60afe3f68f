# =============================================================================
# placement_image.tcl  Cell boxes of a placed database by unit, for a picture
# =============================================================================
# Usage: CPMD_DB=... CPMD_CSV=... openroad -no_init -exit scripts/placement_image.tcl
# Writes one row per macro, standard cell and the die: kind, unit and box in
# um. The unit is the first level of the instance name (u_bmu, u_fwd, ...);
# the SRAM wrappers' cells, spare cells, cells of the top level and the
# flow's own buffers are named as such. placement_image.py draws the file.

read_db $::env(CPMD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

set out [open $::env(CPMD_CSV) w]
puts $out "kind,unit,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out "die,,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
    set unit [lindex [split $name /] 0]
  } elseif {[$master getType] ne "CORE"} {
    # taps, end caps and fill
    continue
  } else {
    set kind cell
    if {[string match spare_* $name]} {
      set unit spare
    } elseif {[regexp {^u_(mf|bm|alpha)_ram[0-9]*/} $name]} {
      set unit sram
    } elseif {[regexp {^(u_[a-z0-9_]+)/} $name -> unit]} {
    } else {
      set unit top
    }
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 990 "Instance $name is not placed."
  }
  puts $out "$kind,$unit,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 991 "No placed instance in $::env(CPMD_DB)."
}
utl::info FLW 992 "$count instances written to $::env(CPMD_CSV)."
