# =============================================================================
# views_common.tcl  Helpers shared by the view scripts
# =============================================================================

proc fail {message} {
  puts "error: $message"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

proc read_text {path} {
  set channel [open [need_file $path] r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc supply_bterms {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# A driver may go without parasitics only where its net has no load
proc check_annotation {label} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "$label: no annotation report"
  }

  set loaded {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "$label: unannotated driver $name is not in the netlist"
      }
      set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  if {[llength $loaded]} {
    fail "$label: [llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
  }
  return $unannotated
}
