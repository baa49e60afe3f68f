.. ============================================================================
.. signoff_r1.rst  First full sign-off run, run R1
.. ============================================================================

Sign-off of run R1
==================

1. Run
------

Run R1 is the first database of the block taken to GDS. Its placement is
that of run P4 (commit c537466), its clock tree that of run C2 (commit
95fe278), and its global route that of First route (run R1). The detailed
route was run for 12 iterations with the repair of antennas after it left
out, to bound its time, and left 1,054 router violations at the SRAM pin
rows::

   make -f $FLOW_HOME/Makefile ... DETAILED_ROUTE_END_ITERATION=12 SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route ...
   make -f $FLOW_HOME/Makefile ... do-finish do-gds

The final report ran with the supply names of commit aa7fa2f. The run is
dirty by design, so that every check of the sign-off has a figure. It was
judged by ``signoff run signoff/cpmd.toml -j 11`` in both modes at every
corner, then by the block's own scripts.

2. Verdict
----------

The command ended::

   SIGNOFF FAIL cpmd (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Table 1 gives every check that did not pass, with its figure. Each stands as
a row in ``signoff/pending``, so that a run of the same database now ends
OPEN.

.. table:: Table 1. Checks not passed, run R1

   ==========  ============================================================================
   check       figure
   ==========  ============================================================================
   routing     990 router markers (met4 spacing 700, met4 shorts 142, met3 spacing 130,
               met3 shorts 16, met1 spacing 2) and 9 shorts, at the SRAM pin rows
   antenna     141 nets over the ratio, worst on met4 at ``u_bm_ram3/u_macro/din0[27]``
   drc         m4.2 147, m1.2 4, m3.2 2
   lvs         the 9 shorts of the routing check
   slack       setup -0.195 ns at ss_100C_1v60 in ``func``, 7 of 28,814 endpoints;
               hold +0.066 ns, met in both modes at both corners
   clocks      clock-pin slew 252.4 ps at tt against 150 ps, 12 of 11,006 pins
   electrical  slew over 0.75 ns on 1,628 pins at ss (worst 3.2 ns, on nets with antenna
               diodes), 112 at tt, 12 at ff; one output at 501 fF against 341.5 fF
   record      no row in runs/signoff.csv yet
   ==========  ============================================================================

The checks lock, design, bench, coverage, mutants, size, gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, corners,
parasitics, sdc, constrained, exceptions and goals passed. Power is
190.4 mW on the workload at 12.5 ns, and the static drop passed with the
grid fed over its met5 pin shapes.

3. Own scripts
--------------

Table 2 gives the block's own scripts on the same database.

.. table:: Table 2. Own scripts, run R1

   ==============  ======  =====================================================================
   script          result  figure
   ==============  ======  =====================================================================
   scan_shift.sh   PASS    8 chains of 1,375 to 1,376 flops shift exactly, 11,005 flops, 138 s
   four_state.sh   PASS    3,009 cycles without an unknown control output
   measure.sh      FAIL    starting utilization 46.47% of 1,468,992 um2, placed 59.17%;
                           axil_clk 0.313 ns earlier than the core_clk mean at ss;
                           5.0 Msym/s at 8 lanes, latency 67.06 symbols (13.41 us)
   views.sh        PASS    GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC
   ==============  ======  =====================================================================

4. Causes
---------

The routing, drc, lvs and antenna failures all sit at the SRAM pin rows,
where the macros of this placement stood off the met3 tracks (First route,
section 3). The electrical slews lie on nets that took antenna diodes at
global route and were not repaired afterwards. The clock-pin slews are on
``ram_clk`` leaves that also reach an SRAM clock pin up to 550 um away, as
the clock structure of run C2 hung them. The setup misses are the BMU
reference and leave-term registers that lose 0.3 to 0.8 ns between the clock
tree and the global route, and two data pins of ``u_bm_ram4`` (margin table,
run R1). The RC fit of this run did not reach its targets (RC fit, run R1).

5. Not checked
--------------

The clock structure and macro placement that answer these causes (runs C3
and R3) have no routed database yet, and no run of ``make signoff`` from a
clean checkout has reached GDS.
