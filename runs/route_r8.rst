.. ============================================================================
.. route_r8.rst  Runs R7 and R8, closure changes after R6
.. ============================================================================

Runs R7 and R8
==============

1. Changes since run R6
-----------------------

Run R8 is ``make signoff`` in a clean checkout of commit abc848a at 8
threads. It carries every change made after run R6, listed in Table 1.

.. table:: Table 1. Changes after run R6

   ===================  ==========================================================================
   stage                change
   ===================  ==========================================================================
   kit                  layer RC values fitted on R6 against sign-off's slow extraction (Layer RC fit)
   placement            a buf_4 beside each of the 954 SRAM data, address and control pins
   placement            repair_design with 20% slew and capacitance margins, buffer removal off
   clock tree           SRAM clock pins on short buffer paths from the ram_clk tree, a trunk,
                        group balancing by sized root buffers, axil_clk to the core_clk mean
   global route         own step script without the flow's power-recovery incremental route
   detailed route       met4 obstructions and track lines at the SRAM side pin edges (run E3)
   ECO                  extraction at ss and ff, repair, antenna diodes and buffers (ECO stage)
   ===================  ==========================================================================

The SRAM pin buffers answer the antenna misses of R6, of which 121 of 155
ended at an SRAM pin. Those pins carry a gate area of 0.06 um2 in the kit's
LEF copy, and the SRAM outputs carry no diffusion, so a long net on such a
pin breaks the met3 and met4 ratios whatever the router does. With a buffer
beside the pin, the long net ends at a standard-cell gate that the antenna
repair at global route can protect.

2. Run R7
---------

Run R7 was made in a checkout that was updated between its starts. It
decided four changes and gave no sign-off figures. Its stops are listed in
Table 2.

.. table:: Table 2. Stops of run R7

   ===================  ==================================================  ===========================================
   stage                message                                             change
   ===================  ==================================================  ===========================================
   global placement     EST-0104 inconsistent parasitics state              estimate again after scan stitching
   global route         GRT-0116 in the flow's power-recovery route         own global route step script
   global route         ODB-0373, antenna diode on a dont_touch pin net     dont_touch on the buffer, not its net
   resizing             RSZ-3006, buffer before a dont_touch load           no dont_touch, buffer removal off
   ===================  ==================================================  ===========================================

The global route of R7 ended with 16 overflowing cells along the macros'
top edges, which the flow's own step then rejected in an incremental route
that rerouted nothing (GRT-0116). The route stage allows that congestion,
and the detailed router takes it. R8's global route ended with none.

Legalization moved 91 of the 954 pin buffers more than 50 um from their pins
and up to 200 um, along rows crowded at the address pins. Their nets are
therefore left open to the antenna repair.

3. Stage figures
----------------

Table 3 gives the figures of each stage of R8 beside those of R6. Slacks
up to global route are the flow's estimates at ss (setup) and at the fast
corner (hold).

.. table:: Table 3. Stage figures, R6 and R8

   ==========================================  ===============  ===============
   figure                                      R6               R8
   ==========================================  ===============  ===============
   global placement WNS (ns)                   -1.853           -1.919
   clock tree, after repair, setup / hold      +0.36 / +0.15    +0.565 / +0.15
   global route, before repair                 -0.40 / -0.16    -0.58 / -0.04
   global route overflow                       0                0
   antenna diodes at global route              4,119            3,871
   global route, after last repair             -0.03 / +0.15    +0.061 / +0.15
   detailed route markers, 10 iterations       168              3
   detailed route time at 8 threads (min)      26               44
   extracted before ECO, setup / hold (ns)     n/a              +0.089 / +0.037
   extracted before ECO, slew over 0.75 at ss  n/a              14 pins
   extracted before ECO, antenna nets          n/a              40
   ==========================================  ===============  ===============

R6 has no figures before an ECO, since it had no ECO stage. Its sign-off
found setup +0.137 ns, hold +0.083 ns, 838 pins over the slew limit at ss
and 155 antenna nets. The detailed route of R8 ran beside another run and
the landing checks for most of its time, which explains part of its 44
minutes.

The clock tree of R8 puts axil_clk at a mean insertion of 4.636 ns at ss,
against 4.573 ns for all 10,951 core_clk register and macro clock pins and
4.515 to 4.612 ns for the core_clk groups, from placement estimates.

4. Sign-off
-----------

``make signoff`` of R8 went from synthesis to GDS, the hand-off views and a
full ``signoff run`` in both modes at every corner, judged with the pending
rows of commit abc848a. The verdict was::

   SIGNOFF FAIL cpmd (not signed off): 23 passed; failed: routing, drc, clocks; open: antenna, electrical, record

The routing and drc failures are the tool's notice that nothing fails
under their pending rows any more (``nothing fails under the pending row
cpmd:routing:rules/*: remove the row``). Both rows were removed. Table 4
gives the sign-off figures beside those of R6.

.. table:: Table 4. Sign-off figures, R6 and R8

   ======================================  ===============  ===============
   figure                                  R6               R8
   ======================================  ===============  ===============
   setup WNS, func, ss (ns)                +0.137           +0.093
   hold WNS, ff (ns)                       +0.083           +0.146
   router markers                          152              0
   DRC markers                             1                0
   LVS                                     clean            clean
   antenna nets                            155              1
   slew over 0.75 ns, ss (pins)            838              10
   clock-pin slew at tt (ps)               124.5            170.0
   port skew, core_clk (ns)                0.390            0.448
   axil_clk minus core_clk mean, ss        -0.454           -0.158
   core_clk spread, ss (ns)                1.889            0.850
   IR drop                                 0.63%            0.64%
   power (mW)                              191.7            193.4
   placed cells                            71,291           72,171
   ======================================  ===============  ===============

The clock means and spread are those of ``scripts/measure.sh`` on sign-off's
parasitics. It passes the axil_clk balance at every corner (-0.138 ns at
tt, -0.085 ns at ff) and the insertion bound (4.699 ns at ss), and fails
the spread bound of 0.8 ns at ss. Utilization was 46.45% at the start and
60.29% placed, and throughput 16.0 cycles a symbol. The scan shift of all
8 chains (11,005 flops) and the four-state run (3,009 cycles) passed. The
whole ``make signoff`` took 2 h 50 min at 8 threads, part of it beside the
landing checks. The ECO stage's own
extraction gave the same setup and hold slack to the picosecond.

Four classes stay open, each with its row in signoff/pending:

- Clock-pin slew at tt: 16 of 11,006 pins over 150 ps, worst
  ``u_fwd/stage[0][207]$_DFFE_PP_/CLK`` at 170 ps. The clock-tree hook splits
  leaves over 0.20 ns at ss on placement estimates, and nothing checks the
  tt limit after extraction.
- Slew: 10 pins over 0.75 ns at ss, worst
  ``u_bm_ram2/sram_in_din0_30_26540/A`` at 0.998 ns, on the long nets into the
  SRAM pin buffers, which the ECO repaired on Steiner estimates.
- Antenna: ``net26136`` on met1 at 407.16 against 400, left after the three
  antenna rounds of the ECO stage.
- Clock spread: 0.850 ns at ss between the earliest and latest core_clk
  register and macro clock pins, against 0.8 ns.

5. Not checked
--------------

The verdict was not taken again with the pending rows as they now stand.
The capacitance target of the RC fit stays missed. The margin table was not
rebuilt for R8.

The layout pictures ``runs/layout.png`` and ``runs/layout_small.png`` are
drawn by ``scripts/layout_image.py`` from R8's ``6_final.def``.
