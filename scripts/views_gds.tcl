# =============================================================================
# views_gds.tcl  Masters and outline that the GDS must match
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set database [need_file [env_value VIEWS_DB]]
set listing  [env_value VIEWS_GDS_MASTERS]

read_db $database
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set die [$block getDieArea]
set lines [list "top [$block getName]"]
lappend lines [format "die %.4f %.4f %.4f %.4f" \
  [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
  [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]
dict for {name count} $counts {
  lappend lines "master $name $count"
}
write_text $listing "[join $lines "\n"]\n"
puts "gds: [dict size $counts] masters, [llength [$block getInsts]] instances listed"
