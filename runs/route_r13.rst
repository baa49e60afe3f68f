.. ============================================================================
.. route_r13.rst  Run R13: release 1.1 from synthesis to sign-off
.. ============================================================================

Run R13
=======

1. Run
------

R13 is ``make signoff RUN=R13`` in a clone of commit ffb0df9 at 8 threads,
from synthesis to GDS, the hand-off views, a full ``signoff run`` and the
block's own scripts, followed after the setup stage by ``make signoff
RUN=R13 SIGNOFF_FLAGS=--record``, which made the final block from the setup
stage on. The picture of its placement by unit is runs/placement_p17.png. It carries the STATUS.BUSY change and the assertion
changes of that commit. The stages from the ECO on ran with the flow,
scripts, testbench and documents of later commits as they were written
(section 6 lists them), while the RTL stayed that of ffb0df9. The netlist
of the final RTL (commit 2ec4849, which changes two comments of the SRAM
wrappers) is identical to S11's byte for byte (sha256 abc6b70b).

Figures are setup at ss_100C_1v60 and hold at ff_n40C_1v95 in mode
``func``, on the flow's estimates up to the detailed route and on extracted
parasitics after it.

2. Stages
---------

Table 1 gives each stage with its run time on this machine.

.. table:: Table 1. Stages of run R13

   ==================  ========  ==============================================================
   stage               time      result
   ==================  ========  ==============================================================
   synthesis (S11)     2 min     46,134 cells, 579,097 um2
   floorplan           1 min     die 2,254.46 x 1,610.24 um, as P15 and P16
   placement (P17)     19 min    WNS 0.00 ns at the checker (+0.05 ns in the report), TNS 0.00;
                                 259 channel flops in loops, 265 cells moved off the columns
   clock tree          11 min    setup +0.799 ns, 1,687 hold buffers
   global route        27 min    no overflow, 4,305,468 um; setup +0.042 ns and hold +0.15 ns
                                 after repair
   detailed route      28 min    0 violations after 9 iterations, 3,094,347 um
   ECO                 39 min    setup -0.338 to -0.388 ns, hold at ff +0.054 to +0.150 ns,
                                 antenna nets 50 to 0, slew pins 6 to 0, 5 incremental routes
   setup stage         35 min    setup -0.388 to +0.047 ns in 3 rounds, hold at ff +0.150 ns,
                                 902 spare gates connected to their supplies
   fill and GDS        4 min     6_final.odb, 6_final.gds
   hand-off views      6 min     views: PASS
   sign-off            23 min    SIGNOFF OPEN, 27 checks passed, open: goals (die area)
   own scripts         8 min     measure, SRAM read, margin table, scan shift, four-state
   ==================  ========  ==============================================================

The placement passes the landing checks' own bounds: placed timing, all 51
floorplan checks, the early sign-off and the scan shift through 8 chains of
1,404 to 1,405 flops (the same steps as ``.ci/run``, on this build).

3. Setup after the ECO
----------------------

The ECO's first repair round saw no setup violation, because it times the
changed nets on estimates, and its two rounds on extracted parasitics
reached +0.011 ns on their own view but -0.388 ns after the reroute. The
failing paths run from the slot counter ``u_ctrl/c[2]`` through its fanout
tree into four full adders of each matched-filter lane
(``u_mf_bank/g_lane[1].u_lane/sum_i[4]``, 19 endpoints, TNS -2.63 ns) and
into the data pins of two SRAMs. The capture registers of the lanes are
clocked 0.77 ns before the counter at ss, and the repair's last round had
put three buffers of its own (0.24 to 0.40 ns each) on the worst path,
which routed slower than it had estimated::

   u_mf_bank/g_lane[1].u_lane/sum_i[4]$_DFF_P_/D   15.97   16.36   -0.39 (VIOLATED)
   u_bm_ram4/u_macro/din0[9]                       16.51   16.67   -0.16 (VIOLATED)

A stage of its own, ``make eco-setup`` (flow/eco_setup.tcl), now follows
the ECO. It extracts the routed block, sizes cells and swaps pins on the
failing paths with a margin of 0.15 ns, without inserting buffers, routes
the changes and extracts again, for up to three rounds. Table 2 gives its
rounds on R13's ECO database. A first version that also removed buffers
stopped with RSZ-0074 on the counter's net, whose global routes were stale.

.. table:: Table 2. Rounds of the setup stage, run R13, extracted at ss and ff

   =====  ==============  =============  ==============  =====================================
   round  setup ss (ns)   hold ff (ns)   resized cells   note
   =====  ==============  =============  ==============  =====================================
   0      -0.388          +0.150         none            the ECO's database
   1      -0.053          +0.150         80              43 pin swaps
   2      -0.056          +0.150         21              29 pin swaps, one endpoint left
   3      +0.047          +0.150         5               13 pin swaps, routed with no violation
   =====  ==============  =============  ==============  =====================================

The last path left after round 2 ran from ``u_ctrl/c[3]`` through six
buffers of the counter's fanout tree into the adders of lane 5, with its
capture register clocked 0.76 ns before the counter.

4. Supplies of the spare gates
------------------------------

The first sign-off of this build failed the grid check and could not run
the drop analysis: the 902 spare gates had no supply connection (3,608
pins), because ``global_connect`` leaves dont_touch cells alone and the
spares are kept dont_touch from their insertion after global placement.
Physically they sit on the row rails, so the layout checks passed. The
setup stage connects every dont_touch cell with the block's rules and stops
if any supply pin is left on no net.

5. Sign-off
-----------

The sign-off of the final block, with ``--record``, gave::

   PASS  slack        36 of 36 items passed, 136 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  lvs          11 of 11 items passed, 859 s
   PASS  drc          3 of 3 items passed, 1348 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail die_area_um2/min: 3.6302e+06 (at least 3.675e+06) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cpmd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the die-area goal of the locked limits, which still
holds release 1.0's outline (signoff/pending). The lock check reads N/A in
the run's clone, which has no lock beside it; it passes in the working
checkout. Table 3 gives the main figures before and after the setup stage,
from the two sign-offs of this build, and runs/signoff_r13_excerpts.txt
holds the command's lines.

.. table:: Table 3. Sign-off of run R13

   ====================================  =======================  =====================
   figure                                after the ECO            final
   ====================================  =======================  =====================
   verdict                               FAIL, 24 passed          OPEN, 27 passed
   setup at ss, func (ns)                -0.388 (19 failing)      +0.047
   setup at ss, shift (ns)               not kept                 +1.463
   hold at ff (ns)                       +0.150                   +0.150
   grid, IR drop                         fail (spare supplies)    pass, 0.64%
   power (mW)                            187.16                   187.21
   clock-pin slew at tt (ps)             not kept                 130.2
   port skew, core_clk (ns)              not kept                 0.387
   core_clk spread at ss, tt, ff (ns)    0.780 at ss              0.778, 0.425, 0.263
   SRAM read, worst slack (ns)           +1.970                   +1.967
   margin table                          fail (19 endpoints)      pass
   placed cells                          not kept                 60,138
   ====================================  =======================  =====================

The block's own scripts after the final sign-off: ``scripts/measure.sh``
passed (utilization 45.65% at the start and 59.12% placed, clock bounds at
every corner and mode with axil_clk at most 0.122 ns from core_clk,
throughput 16.0 cycles a symbol, latency 67.06 symbols), ``make sram-read``
passed, the margin table passed, the scan shift passed through 8 chains of
1,404 to 1,405 flops, and the four-state run passed (3,009 cycles without
an unknown control output).

6. Commits and what was not run
-------------------------------

The clone was made at ffb0df9 and ran synthesis to the detailed route on
that commit. The ECO stage first stopped on a fault of its own retry
(fixed at 3cc3d63), and ran to its end with the flow of 16dfd69, whose retry
reads the failing pin from the router's log. The setup stage and
everything after it ran on the flow, scripts, testbench and documents of
56204af, with the RTL of ffb0df9; the two SRAM wrapper comments changed
since give the same netlist. The first sign-off of this build ran before
the setup stage and is the left column of Table 3.

Not run: ``signoff run --release`` (the die-area goal would fail it), and
no incremental route of the ECO met DRT-1231, so its retry has run only in
a test with a stand-in router. The read-path check rests on 3 ns read
views and typical setup arcs of the macros, and the RC correlation of the
estimates was not measured again.
