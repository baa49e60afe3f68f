.. ============================================================================
.. route_r9.rst  Run R9, sign-off of the block
.. ============================================================================

Run R9
======

1. Run
------

Run R9 is ``make signoff RUN=R9 SIGNOFF_FLAGS=--record`` in a clean checkout
of commit a240e0a at 8 threads. Its flow differs from that of R8 (commit
abc848a) in the ECO stage alone (runs/eco.rst, Table 1), which is now a
stage of its own, and ``make signoff`` also rebuilds the margin table. The
databases of every stage up to the detailed route equal those of R8: the
logs match line for line, and ``5_2_route.odb`` has the same hash
(``19a140511c5f``). The stage figures up to the detailed route are
therefore those of R8 (route_r8.rst, Table 3).

The ECO stage repeated run X2 exactly, which had been run on a copy of R8's
routed database. Table 1 gives its figures.

.. table:: Table 1. ECO stage of run R9

   =====================================  ========  ========  ========
   figure                                 before    round     after
   =====================================  ========  ========  ========
   setup WNS at ss (ns)                   +0.089    -0.015    +0.002
   hold WNS at ff (ns)                    +0.037    +0.084    +0.148
   slew violators at ss (0.75 ns)         14        0         0
   worst clock-pin slew at ss (ns)        0.277     0.189     0.189
   clock pins over 0.20 ns at ss          22        0         0
   ``core_clk`` spread at ss (ns)         0.864     0.690     0.695
   nets over the antenna ratio            40        0         0
   router markers                         3         n/a       15
   =====================================  ========  ========  ========

2. Sign-off
-----------

``make signoff`` of R9 went from synthesis to GDS, the hand-off views and a
full ``signoff run --record`` in both modes at every corner, then the
measurement, margin-table, scan-shift and four-state scripts. It took
3 h 04 min at 8 threads, part of it beside run X2 and other work. The
verdict was::

   SIGNOFF PASS cpmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a checkout that has no locked copy beside it, and
record wrote the run's 18 figures to ``runs/signoff.csv``, which is
committed. Table 2 gives the sign-off figures beside those of R8, and
``runs/signoff_r9_excerpts.txt`` holds the lines of the run.

.. table:: Table 2. Sign-off figures, R8 and R9

   ======================================  ===============  ===============
   figure                                  R8               R9
   ======================================  ===============  ===============
   verdict                                 FAIL             PASS
   setup WNS, func, ss (ns)                +0.093           +0.0017
   hold WNS, ff (ns)                       +0.146           +0.148
   router markers, DRC markers, LVS        0, 0, clean      0, 0, clean
   antenna nets                            1                0
   slew over 0.75 ns, ss (pins)            10               0
   clock-pin slew at tt (ps)               170.0            120.5
   port skew, core_clk (ns)                0.448            0.321
   axil_clk minus core_clk mean, ss        -0.158           -0.190
   core_clk spread, ss (ns)                0.850            0.695
   IR drop                                 0.64%            0.64%
   power (mW)                              193.4            193.6
   placed cells                            72,171           72,370
   ======================================  ===============  ===============

The clock means and spread are those of ``scripts/measure.sh`` on sign-off's
parasitics, which passed at every corner and mode (spread 0.378 ns at tt and
0.228 ns at ff, axil_clk -0.156 ns at tt and -0.096 ns at ff). Utilization
was 46.45% at the start and 60.44% placed, and throughput 16.0 cycles a
symbol. The margin table passed with no endpoint failing after extraction.
The scan shift of all 8 chains (11,005 flops) and the four-state run (3,009
cycles) passed.

3. Not checked and weak points
------------------------------

Setup passes by 1.7 ps at ss in mode func. The ECO's last round reached
+0.052 ns on its own estimate of the rerouted nets, and its route gave back
0.05 ns, so the margin held at sign-off is small. The router's own report
after the ECO counts 15 markers, which neither the sign-off routing check
nor the drc deck finds, and they were not looked at one by one. The RC
correlation targets stay missed (rc_fit.rst, section 7). The views were
written by the SDC step of commit a240e0a, which copied the mode SDCs. The
stand-alone SDCs of the later step were written and checked for R9 alone
(cpmd Hand-off Views, Constraints), not as part of this run.

The layout pictures ``runs/layout.png`` and ``runs/layout_small.png`` are
drawn by ``scripts/layout_image.py`` from R9's ``6_final.def``.
