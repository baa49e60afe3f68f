.. ============================================================================
.. checks.rst  Own checks and the bad inputs that fail them
.. ============================================================================

Own checks
==========

Each check that the project writes was run once on a bad input and seen to
fail. Table 1 lists the input and what the check printed. The flow checks
were shown on the development netlist with the real port list and macros,
the others on the design itself.

.. table:: Table 1. Own checks on bad inputs

   ===========================  ==========================================  ==================================================
   check                        bad input                                   result
   ===========================  ==========================================  ==================================================
   scripts/check_floorplan.tcl  s_axis_tdata[3] and [4] swapped             FAIL north pins in order, FLW-0991, exit 2
   flow constraint check        SDC names port s_axis_tdata[40]             STA-0366, FLW-0981, flow stops
   flow constraint check        LLR output delays removed                   34 unconstrained endpoints, FLW-0981
   flow macro check             u_bm_ram0 moved by 480.003 um               FLW-0924 off grid, FLW-0925 overlap, FLW-0927
   flow supply check            u_alpha_ram vccd1 disconnected              FLW-0954, flow stops
   flow supply check            one met5 strap cut                          PSM-0069, flow stops
   placed-timing bound          report of run P3 (WNS -0.86 ns)             exit 1
   placed-timing bound          report without a WNS line                   no wns or tns line, exit 1
   four-state run               ``advance`` left without reset              s_axis_tready unknown, XSTATE FAIL, exit 1
   kit generator                fill pattern that matches nothing           exit 1, no kit.mk written
   kit generator                SRAM LEF missing                            missing file, exit 1
   ROM generator --check        one digit of the ROM table edited           exit 1
   model check --wrong-index    wrong index of the first symbol             sign check fails, exit 1
   flow margin report count     one endpoint's (MET) written (met)          FLW-0986 names the line, stage stops
   clock balance bounds         core_clk spread at ss func set to 0.900 ns  FAIL, clock tree over its bounds, exit 1
   ===========================  ==========================================  ==================================================
