# ==============================================================================
# macro_buffers.tcl    Buffers beside the SRAM signal pins
# ==============================================================================

# Every SRAM data, address and control pin gets a buffer beside it, and the
# net between them is kept short. The SRAM inputs carry a gate area of 0.06
# um2 and the SRAM outputs no diffusion at all, so a long net on such a pin
# breaks the antenna ratio whatever the router does (run R6: 121 of the 155
# antenna nets end at an SRAM pin). The buffer also drives the long net with
# a cell that the resizer can size. Clock pins are left to the clock tree.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set buffer_cell sky130_fd_sc_hd__buf_4
set offset      [expr {round(($::env(CPMD_PIN_HALO_UM) + 3.0) * $dbu)}]
set stagger     [expr {round(3.5 * $dbu)}]

set inputs  0
set outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box   [$inst getBBox]
  set count {W 0 E 0}

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match clk* $pin]} {
      continue
    }

    # Beside the pin edge, in five staggered columns so that legalization
    # moves the buffers little
    set pin_box [$iterm getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set side W
    } else {
      set side E
    }
    set column [expr {[dict get $count $side] % 5}]
    dict incr count $side
    if {$side eq "W"} {
      set x [expr {[$box xMin] - $offset - $column * $stagger}]
    } else {
      set x [expr {[$box xMax] + $offset + $column * $stagger}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $stagger, $x))}]
    set location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]

    set name [string map {[ _ ] _} $pin]
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [$inst getName]/$pin] \
        -location $location -buffer_name sram_in_$name -net_name sram_in_$name
      incr inputs
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -location $location -buffer_name sram_out_$name -net_name sram_out_$name
      incr outputs
    }
  }
}

# Timing repair keeps the buffers, since buffer removal is off in the flow
# settings. Neither they nor their nets are dont_touch: the resizer must be
# free to buffer ahead of them, and the antenna repair to add diodes, where
# legalization moves a buffer far along a crowded row (run R7).
utl::info FLW 940 "Buffered $inputs SRAM inputs and $outputs SRAM outputs with $buffer_cell."
