# =============================================================================
# views_sta.tcl  Views read back in standalone OpenSTA
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

proc optional {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

foreach lib [env_value VIEWS_LIBS] {
  read_liberty [need_file $lib]
}

# =============================================================================
# Timing model
# =============================================================================

set model [optional VIEWS_MODEL]
if {$model ne ""} {
  read_liberty [need_file $model]
  if {![regexp {^\s*library\s*\(\s*"?([^\s")]+)} [read_text $model] -> library]} {
    fail "sta: $model has no library group"
  }
  set cell [get_lib_cells -quiet $library/[env_value VIEWS_TOP]]
  if {$cell eq ""} {
    fail "sta: $model holds no cell [env_value VIEWS_TOP]"
  }
  puts "sta: $model read, [llength [get_lib_pins -of_objects $cell]] pins"
}

# =============================================================================
# Netlist against the kit
# =============================================================================

set netlist [optional VIEWS_NETLIST]
if {$netlist ne ""} {
  read_verilog [need_file $netlist]
  link_design -no_black_boxes [env_value VIEWS_TOP]
  puts "sta: $netlist linked, [llength [get_cells *]] instances"
}

# =============================================================================
# Parasitics against the netlist
# =============================================================================

set spef [optional VIEWS_SPEF]
if {$spef ne ""} {
  if {$netlist eq ""} {
    fail "sta: parasitics need a netlist"
  }
  read_spef [need_file $spef]
  set unannotated [check_annotation "sta: $spef"]
  puts "sta: $spef read, every loaded net annotated ($unannotated drivers on nets without loads)"
}
