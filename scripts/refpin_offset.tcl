# =============================================================================
# refpin_offset.tcl  Arrival at the hand-off SDC's reference pins against the
#                    mean clock arrival, at one corner
# =============================================================================
#
# The hand-off SDCs of scripts/views.sh count every port budget from one
# register clock pin per clock, chosen at the typical corner. Sign-off counts
# from the mean arrival at each corner. This script reads the routed database
# with one corner's Liberty and SPEF and the mode's own SDC (with the clock
# tree built, as sign-off reads it), takes the reference pins from the written
# SDC, and prints each pin's rising arrival less the mean of its clock, as the
# sign-off helper measures both. It gives the table "Reference pin arrival
# against the mean" of the cpmd Hand-off Views; it checks nothing.
#
#   REFPIN_DB=.../6_final.odb REFPIN_LIBS="..." REFPIN_SPEF=build/views/cpmd_slow.spef \
#   REFPIN_SDC=constraints/cpmd_func.sdc REFPIN_WRITTEN=build/views/cpmd_func.sdc \
#   openroad -no_init -exit scripts/refpin_offset.tcl

source [file join [file dirname [info script]] views_common.tcl]

foreach lib [env_value REFPIN_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [env_value REFPIN_DB]]
read_spef [need_file [env_value REFPIN_SPEF]]
check_annotation refpin

set ::clock_tree_built 1
source [need_file [env_value REFPIN_SDC]]
if {![namespace exists ::clock_arrival]} {
  fail "refpin: [env_value REFPIN_SDC] did not load the sign-off helper"
}

set references {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} \
    [read_text [env_value REFPIN_WRITTEN]]] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  fail "refpin: [env_value REFPIN_WRITTEN] names no reference pin"
}

dict for {clock pins} $references {
  lassign [::clock_arrival::measure $clock] name arrivals means
  if {[dict size $means] != 1} {
    fail "refpin: $clock has [dict size $means] corners of mean arrival, one expected"
  }
  set mean [lindex $means 1]
  foreach label [dict keys $pins] {
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} {
      fail "refpin: reference pin $label is not in the database"
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      fail "refpin: no rising arrival of $clock at $label"
    }
    set time [lindex [dict get $rising $clock] 1]
    puts [format "refpin: %-9s %-50s arrival %.4f ns  mean %.4f ns  offset %+.1f ps" \
      $clock $label [expr {$time * 1e9}] [expr {$mean * 1e9}] [expr {($time - $mean) * 1e12}]]
  }
}
