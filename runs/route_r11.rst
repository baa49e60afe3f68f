.. ============================================================================
.. route_r11.rst  Run R11, the release run of release 1.0
.. ============================================================================

Run R11
=======

1. Run
------

Run R11 is ``make signoff RUN=R11 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit e219a12 at 8 threads, the release run of release 1.0.
Its flow differs from that of R10 (commit 0bb093e) in the ECO stage alone:
the round of repair on extracted parasitics is repeated up to twice
(``CPMD_ECO_EXTRACTED_ROUNDS = 2``, runs/eco.rst, section 8). It took
2 h 59 min at 8 threads, beside run R10 for its first 105 minutes and
beside the release-bar run of section 3 for its last 6 minutes.

The databases up to the detailed route equal those of R8, R9 and R10
(``5_2_drt.odb`` hash ``3624dc14fc98``), so the stage figures up to the
detailed route are those of R8 (route_r8.rst, Table 3). The ECO stage
repeated run X3 exactly: ``5_2_route.odb`` has the same hash
(``6952637bea19``), although X3 ran at 6 threads. Table 1 gives its figures.

.. table:: Table 1. ECO stage of run R11

   =====================================  ========  ========  ========  ========
   figure                                 before    round 1   round 2   after
   =====================================  ========  ========  ========  ========
   setup WNS at ss (ns)                   +0.089    -0.015    +0.002    +0.028
   hold WNS at ff (ns)                    +0.037    +0.084    +0.148    +0.150
   slew violators at ss (0.75 ns)         14        0         0         0
   worst clock-pin slew at ss (ns)        0.277     0.189     0.189     0.189
   clock pins over 0.20 ns at ss          22        0         0         0
   ``core_clk`` spread at ss (ns)         0.864     0.690     0.695     0.695
   nets over the antenna ratio            40        0         0         0
   router markers                         3         n/a       n/a       18
   =====================================  ========  ========  ========  ========

The 18 router markers are the same three met3 markers at the clock pins of
three 1 KB SRAMs, counted once for each of six incremental routes
(runs/eco.rst, section 8). The stage took 3,035 s.

2. Sign-off
-----------

``make signoff`` of R11 went from synthesis to GDS, the hand-off views and a
full ``signoff run --record`` in both modes at every corner, then the
measurement, margin-table, scan-shift and four-state scripts. The verdict
was::

   SIGNOFF PASS cpmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a checkout that has no locked copy beside it, and
record wrote the run's 18 figures to ``runs/signoff.csv``, which is
committed. Table 2 gives the sign-off figures beside those of R9 and R10,
from ``build/signoff/cpmd/report.json`` and the scripts' output, and
``runs/signoff_r11_excerpts.txt`` holds the lines of the run.

.. table:: Table 2. Sign-off figures, R9 and R10 against R11

   ======================================  ===============  ===============
   figure                                  R9, R10          R11
   ======================================  ===============  ===============
   verdict                                 PASS             PASS
   setup WNS, func, ss (ns)                +0.0017          +0.0276
   setup WNS, shift, ss (ns)               +1.709           +1.708
   hold WNS, ff (ns)                       +0.148           +0.150
   router markers, DRC markers, LVS        0, 0, clean      0, 0, clean
   antenna nets                            0                0
   slew over 0.75 ns, ss (pins)            0                0
   worst slew at ss (ns)                   0.620            0.620
   clock-pin slew at tt (ps)               120.5            120.5
   port skew, core_clk, ss (ns)            0.321            0.321
   axil_clk minus core_clk mean, ss (ns)   -0.190           -0.190
   core_clk spread, ss (ns)                0.695            0.695
   IR drop, VGND and VPWR                  0.64%, 0.63%     0.64%, 0.63%
   power (mW)                              193.59           193.59
   placed cells                            72,370           72,373
   cell area (um2)                         857,146          857,171
   wire length (um)                        3,499,293        3,499,327
   ======================================  ===============  ===============

The clock means and spreads are those of ``scripts/measure.sh`` on
sign-off's parasitics, which passed at every corner and mode (spread
0.378 ns at tt and 0.228 ns at ff, ``axil_clk`` -0.156 ns at tt and
-0.096 ns at ff). Utilization was 46.45% at the start and 60.45% placed,
and throughput 16.0 cycles a symbol (5.0 Msym/s) with a latency of 67.06
symbols. The margin table passed with no endpoint failing after
extraction. The scan shift of all 8
chains (11,005 flops) and the four-state run (3,009 cycles) passed.

The views step passed (``build/views/cpmd.manifest``, database SHA-256
``f5b97811d987...``). The written SDCs timed as the originals over 58,038
summary lines in mode func and 58,016 in mode shift, as the step counts
them, with the ``core_clk`` budgets counted from
``u_bwd_out/beta[25][2]$_DFFE_PP_/CLK`` and the ``axil_clk`` budgets from
``u_regs.h_first$_SDFFE_PN0P_/CLK``.

3. Release bars
---------------

``signoff run --release`` applies the release bars: every check runs, an
open item fails, extra benches do not count, and record compares each
figure with ``runs/signoff.csv``. It was run first on R9's build, in R9's
checkout of a240e0a, where it gave::

   SIGNOFF PASS cpmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check passing on all 18 figures against R9's own record.
On R11's build it was run in R11's checkout after ``make signoff`` had
written R11's record, as ``signoff run signoff/cpmd.toml --release --out
build/signoff/release``. It took 26 minutes and gave::

   SIGNOFF PASS cpmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check passing on all 18 figures against R11's own record.
Its lines follow those of ``make signoff`` in
``runs/signoff_r11_excerpts.txt``.

4. Not checked and weak points
------------------------------

Setup passes by 27.6 ps at ss in mode func, on top of the SDC's 0.375 ns
uncertainty and 5% derates. The three router markers at the SRAM clock pins
stay in the router's report; sign-off's drc deck, which reads the SRAMs'
full layout, and its routing check find none, and their cause in the
macro's abstract was not looked into. The incremental global routes of the
ECO's antenna and extracted rounds are called without a congestion report
file, and OpenROAD then wrote the report of the last of them into a file
named by a control character (``\004``) in the checkout's root: 13 gcells
with one track of overflow, which the detailed route resolved. The mutants
check passed with one survivor (runs/mutants.rst). The RC correlation
targets stay missed (rc_fit.rst, section 7).

The layout pictures ``runs/layout.png`` and ``runs/layout_small.png`` are
drawn by ``scripts/layout_image.py`` from R11's ``6_final.def``.
