.. ============================================================================
.. route_r14.rst  Run R14: release 1.1 from one commit to the hand-off layout
.. ============================================================================

Run R14
=======

1. Run
------

R14 is ``make signoff RUN=R14 SIGNOFF_FLAGS=--record`` in a clean clone of
commit b1623e8 at 8 threads, from synthesis through the ECO and setup
stages to GDS, the hand-off views, a full ``signoff run`` and the block's
own scripts (measurement, SRAM read check, margin table, scan shift,
four-state), followed by ``signoff run signoff/cpmd.toml --release --out
build/signoff/release`` on the same build. Commit b1623e8 holds the locked
limits with release 1.1's outline as the die-area goal (3,628,000 to
3,632,000 um2), and its RTL, constraints and flow are those of run R13's
final block.

Figures are setup at ss_100C_1v60 and hold at ff_n40C_1v95 in mode
``func``, on the flow's estimates up to the detailed route and on extracted
parasitics after it.

2. Stages
---------

Table 1 gives each stage with the time it took. The landing checks of the
same commit ran beside the first 28 minutes (synthesis to placement).

.. table:: Table 1. Stages of run R14

   ==================  ========  ==============================================================
   stage               time      result
   ==================  ========  ==============================================================
   synthesis (S11)     3 min     46,134 cells, 579,097 um2
   floorplan           1 min     die 2,254.46 x 1,610.24 um
   placement (P17)     22 min    WNS 0.00 ns, TNS 0.00
   clock tree          11 min    setup +0.799 ns
   global route        27 min    no overflow, 4,305,468 um
   detailed route      32 min    0 violations
   ECO                 57 min    setup at ss -0.388 ns on extraction after its reroute
   setup stage         39 min    setup -0.388 to -0.053, -0.056 and +0.047 ns in 3 rounds,
                                 hold at ff +0.150 ns, 902 spare gates connected to their
                                 supplies
   fill and GDS        5 min     6_final.odb, 6_final.gds
   hand-off views      10 min    first make signoff: views: FAIL (section 3)
   hand-off views      7 min     second make signoff: views: PASS
   sign-off            28 min    SIGNOFF PASS, 28 checks passed
   own scripts         10 min    measure, SRAM read, margin table, scan shift, four-state pass
   release bars        26 min    SIGNOFF PASS, 29 checks passed
   ==================  ========  ==============================================================

Every database from synthesis to the final block is the one that run R13
made: the netlist, 2_floorplan.odb, 3_place.odb, 4_cts.odb and
6_final.odb have the same SHA-256 as R13's (6_final.odb 7dd3caa3), and the
global and detailed routes, the ECO and the three rounds of the setup stage
logged the same figures line for line. The routed databases between them
differ from R13's in their bytes only.

3. Hand-off views
-----------------

The first ``make signoff`` stopped in the hand-off views, before the
sign-off command, with::

   views: FAIL sdc: build/views/cpmd_func.sdc times differently from the original
   at line 28972 of build/views/logs/sdc_func.written.txt:
     original   u_bmu/leave_i11[2]$_SDFF_PN0_/SCD (sky130_fd_sc_hd__sdfxtp_1)   14.5485    3.0070   11.5415 (MET)
     standalone u_bwd_out/row[159]$_SDFF_PN0_/SCD (sky130_fd_sc_hd__sdfxtp_1)   14.5651    3.0236   11.5414 (MET)

The two summaries held the same lines with the same slacks, and differed
only in the order of these two endpoints, whose slacks lie within 0.1 ps
of each other: the step compares the endpoint report of the original and of
the written constraints line by line, and the timer's order of endpoints
with slacks that equal to the fourth decimal is not fixed from session to
session. Run R13 passed the same step on the same database and the same
written constraints. The second ``make signoff`` in the same clone, with
every stage up to the GDS done and unchanged, ran the views again, and they
passed: each mode's summary of the written constraints equals the
original's (58,874 lines in mode func and 58,852 in mode shift). The step
took 7 minutes. The order sensitivity of the comparison is listed in the
README as an open weakness.

4. Sign-off
-----------

The sign-off, with ``--record``, gave::

   PASS  slack        36 of 36 items passed, 172 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  lvs          11 of 11 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1620 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A in the run's clone, which has no lock beside it;
it passes in the working checkout. The 18 recorded figures equal run
R13's, so runs/signoff.csv is unchanged. runs/signoff_r14_excerpts.txt
holds every check's line. Table 2 gives the main figures.

.. table:: Table 2. Sign-off of run R14

   ====================================  ==========================================
   figure                                value
   ====================================  ==========================================
   verdict                               SIGNOFF PASS, 28 checks passed
   setup at ss, func (ns)                +0.047
   setup at ss, shift (ns)               +1.463
   hold at ff (ns)                       +0.150
   die area (um2)                        3,630,222 (2,254.46 x 1,610.24 um, 1.4001:1)
   IR drop                               0.64% (11.5 mV)
   power (mW)                            187.21
   clock-pin slew at tt (ps)             130.2
   port skew, core_clk (ns)              0.387
   core_clk spread at ss, tt, ff (ns)    0.778, 0.425, 0.263
   axil_clk minus core_clk (ns)          -0.096 at ss, -0.122 at tt, -0.081 at ff
   SRAM read, worst slack (ns)           +1.967 over 256 read pins
   margin table                          pass, no endpoint fails after extraction
   placed cells, cell area               60,138, 810,758 um2
   routed wire                           3,099,976 um, 0 router violations
   ====================================  ==========================================

The block's own scripts after the sign-off: ``scripts/measure.sh`` passed
(utilization 45.65% at the start and 59.12% placed, clock bounds at every
corner and mode, throughput 16.0 cycles a symbol, latency 67.06 symbols),
``make sram-read`` passed, the margin table passed, the scan shift passed
through 8 chains of 1,404 to 1,405 flops (11,239 scan flops), and the
four-state run passed (3,009 cycles without an unknown control output).

5. Release bars
---------------

``signoff run signoff/cpmd.toml --release --out build/signoff/release``
ran in the same clone after ``make signoff`` had written R14's record. The
release bars run every check, fail on any open item, and compare each
recorded figure with ``runs/signoff.csv``. It gave::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cpmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its lines follow those of ``make signoff`` in
runs/signoff_r14_excerpts.txt.

6. Not run
----------

The margin table was not built for the ECO database of R14, whose ECO
logged the same figures as R13's (runs/margin_table.rst, section 7b). The
hand-off views' comparison of the written constraints was not changed
(section 3). The RC correlation of the estimates was not measured again,
and the read-path check rests on 3 ns read views and typical setup arcs of
the macros.
