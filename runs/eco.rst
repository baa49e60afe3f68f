.. ============================================================================
.. eco.rst  ECO stage after detailed route
.. ============================================================================

ECO stage
=========

1. Stage
--------

The ECO stage is a stage of its own in the Makefile (``make eco``), between
the detailed route (``do-5_2_route``) and fill (``do-5_3_fillcell``). The
router's database is copied to ``5_2_drt.odb``, and ``flow/eco.tcl`` reads
that copy and writes ``5_2_route.odb``, which fill reads. The stage runs
again when its own inputs change, without a new detailed route, and
``make eco-rerun`` runs it and fill from the router's copy by hand. Its
settings are in ``flow/config_eco.mk``, and its figures in
``reports/.../5_2_eco.rpt``.

The steps are listed in Table 1.

.. table:: Table 1. Steps of the ECO stage

   ====  ===========================================================================
   step  action
   ====  ===========================================================================
   1     OpenRCX at ss (max rules) and ff (min rules) in one session per corner,
         with the PDK cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41,
         via4 0.38 ohm), read back with ``read_spef -corner``
   2     figures before: worst slacks, slew and capacitance violators,
         worst clock-pin slew and core_clk spread at ss, ``check_antennas``,
         router markers of ``5_route_drc.rpt``
   3     ``global_route -start_incremental``, then on the extracted
         parasitics: a buf_8 halfway between the driver and the loads of every
         net over 0.65 ns of slew at ss, a copy of each clock leaf driver whose
         sinks are over 0.20 ns at ss for the farther half of its sinks, and a
         buffer at the root of each core_clk group whose earliest sink lies
         more than 0.70 ns below the latest
   4     every net estimated from Steiner trees, then a diode beside each pin
         over the antenna ratio, and a buf_8 beside the pin as well where one
         diode cannot reach the ratio or the pin was named in an earlier round
         (clock nets get diodes only)
   5     ``repair_design`` (slew and capacitance margins 10%),
         ``repair_timing -setup`` (margin 0.05 ns), ``repair_timing -hold``
         (HOLD_SLACK_MARGIN, 0.15 ns), delay cells released for hold only
   6     every unchanged cell locked around ``detailed_placement``, then PLACED
         again, wires of changed and moved nets destroyed,
         ``global_route -end_incremental``, ``detailed_route`` with the flow's
         arguments
   7     up to two more antenna rounds (steps 4 and 6 without timing repair)
   8     extraction again, and where slew, clock-pin slew, setup (0.05 ns
         margin) or hold still miss, a round on the extracted parasitics:
         every net estimated and the SPEF read over it, nets over 0.65 ns
         split, ``repair_timing -setup`` and ``-hold``, step 6, and one
         antenna round if needed; repeated up to
         ``CPMD_ECO_EXTRACTED_ROUNDS`` times (2 from commit e219a12, 1
         before), ending early once an extraction needs nothing
   9     extraction and figures again, ``5_2_route.odb`` written
   ====  ===========================================================================

The timing setup is that of ``flow/grt_repair.tcl``: the SDC written after the
tree (``5_1_grt.sdc``, scan_en and test_mode free) and propagated clocks.
Step 3 decides on the extracted parasitics. From step 4 on, every net is
estimated from Steiner trees, because the resizer stops (EST-0104) once a
cell added outside it has left a net's estimate stale, and a SPEF read again
over the estimates gave the same stop. For the same reason the diodes of a
round are added after its buffers, followed by a new estimate.

2. Run on R6
------------

The stage was run by ``make NUM_CORES=4 eco`` on a copy of R6's
``5_2_route.odb`` (commit a8adefb), from commit 70fee66 with this stage
added. Its own extraction reproduced the sign-off figures of R6 exactly
(setup +0.137 ns, hold +0.083 ns). Table 2 compares the database before and
after the stage.

.. table:: Table 2. R6 routed database before and after the ECO stage

   ===================================  ========  ========
   figure                               before    after
   ===================================  ========  ========
   setup WNS at ss (ns)                 +0.137    +0.134
   setup WNS at ff (ns)                 +2.279    +2.278
   hold WNS at ss (ns)                  +0.409    +0.517
   hold WNS at ff (ns)                  +0.083    +0.129
   max slew violators at ss (pins)      838       593
   of them, antenna diode pins          271       434
   max slew violators at ff (pins)      0         101
   max capacitance violators at ss      0         1
   nets over the antenna ratio          155       3
   router markers, report entries       168       506
   router markers, distinct             168       206
   stage run time at 4 threads          n/a       46 min
   ===================================  ========  ========

The repair resized 301 cells and added 80 buffers for slew, found no setup
miss under the 0.05 ns margin, and added 132 hold buffers for 128 end
points. The first antenna round placed 168 diodes and 112 buffers, the second
62 diodes and 13 buffers, the third 4 diodes and 1 buffer. Each round's
detailed route took 18, 12 and 11 minutes. The first route went from 11,379
violations in its first pass to 170.

3. Failures and open points
---------------------------

The stage does not yet meet its own rule of leaving markers and setup no
worse. The markers rose from 168 to 206 distinct ones. Of the 60 new ones, 57 lie
at SRAM pin edges (met4 and met3 spacing on nets that the antenna rounds
rerouted) and 3 in the logic.
The report counts 506, because every incremental ``detailed_route`` started
from the markers of the run before (170 and then 338 at its first pass) and
reported them again. Setup lost 3 ps at ss.

Slew at ss fell from 567 to 159 violators on ordinary pins, but rose on the
pins of the diodes that the global route left on long SRAM nets. The worst is
``u_mf_ram0/net28956``, where a buf_16 drives 45 such diodes and the new
antenna buffer, at 3.07 ns (ss) and 1.48 ns (ff). The resizer judged these
nets on Steiner estimates, which missed their routed length. One output
(``u_bwd_out/_4920_/Y``, 0.14 pF for 0.12) is over its capacitance limit.
Three nets are still over the antenna ratio: ``u_input.tail[31]``, whose
met1 ratio the diode does not cover because it joins the net above met1, the
SRAM clock net ``u_alpha_ram/clksram_net27335``, which gets diodes only, and
the output of one antenna buffer into an SRAM pin.

The antenna buffers are kept from the resizer by their database names,
because ``insert_buffer`` names a buffer inside its load's module and appends
a number (``u_mf_ram0/eco_antenna_buf_9622929912``). A first version of the
stage missed them with a plain pattern. The stage was run again with the
names fixed and gave every figure of Table 2 unchanged (45.7 minutes). The
congestion report of the later rounds was dropped after both runs, since a
second incremental route wrote it under a garbled file name.

A first run with diodes only (no buffers) still had 105 nets over the ratio
after its first route. Many SRAM inputs are driven through met4 at ratios of
4,000 to 17,000 against a limit of about 3,100, which diodes at 170 each
cannot reach. That run was stopped in its second round.

4. Crash of repair_antennas
---------------------------

``repair_antennas`` on R6's routed database crashes in a fresh session after
about three minutes (signal 11 in ``dbInst::getBBox`` under
``RepairAntennas::setDiodeLoc``), and on a copy in which every violating net
but ``bm3[7]`` has lost its wire. The database already holds 4,048 diodes
named ``ANTENNA_1`` to ``ANTENNA_4119`` from the repair at global route, and
a new session numbers its diodes from 1 again, so the new instance cannot be
created under its name. With those diodes renamed (``GRT_ANTENNA_*``) the
same one-net case ran through and inserted 98 diodes. Renaming was not tried
in the flow, and its effect on sign-off was not checked.

5. Not checked
--------------

Fill, ``do-5_route`` and ``do-5_route.sdc`` ran after the stage, but finish,
GDS and sign-off did not, so the figures above are the stage's own. The ff
hold figure is from both corners loaded in one session. The timing after
the later antenna rounds was not repaired.

6. Run R8
---------

In run R8 (commit abc848a) the stage ran in the flow after the detailed
route, at 8 threads, in 33 minutes with three antenna rounds. Table 3 gives
its figures from its own extraction.

.. table:: Table 3. ECO stage in run R8

   ===================================  ========  ========
   figure                               before    after
   ===================================  ========  ========
   setup WNS at ss (ns)                 +0.089    +0.093
   setup WNS at ff (ns)                 +2.262    +2.262
   hold WNS at ss (ns)                  +0.311    +0.546
   hold WNS at ff (ns)                  +0.037    +0.146
   max slew violators at ss (pins)      14        10
   max slew violators at ff (pins)      0         0
   max capacitance violators            0         0
   nets over the antenna ratio          40        1
   router markers                       3         9
   ===================================  ========  ========

The first round placed 46 diodes and 3 antenna buffers, resized 17 cells,
added 2 slew buffers and 114 hold buffers, and routed with 3 markers. The
second placed 6 diodes and 1 buffer and the third 2 diodes. The three
incremental routes ended with 3, 6 and 9 markers, so the stage again leaves
more markers than it found.

7. Run X2: extracted decisions on R8's routed database
------------------------------------------------------

R8 left 10 slew pins at ss on long nets into the SRAM pin buffers, 16 clock
pins over 150 ps at tt, one antenna net and a ``core_clk`` spread of
0.850 ns. The slow nets and clock pins had been judged on Steiner
estimates, and the tree's groups had been balanced on placement estimates,
so the stage now takes these decisions on its own extraction (steps 3 and
8 of Table 1). A buf_16 driving 1,100 um into ``u_bm_ram2``'s pin buffer,
for instance, was estimated under the limit and extracted at 0.998 ns. The
three clock leaves with slow sinks were each loaded to about 0.14 pF by one
far sink, and the kit's clkbuf_16 drives some 1 ns/pF at tt.

Run X2 is the stage run by ``make eco-rerun`` on a copy of R8's checkout and
``5_2_drt.odb``, at 8 threads, from the flow of commit a240e0a, followed by
fill, finish, GDS, ``scripts/views.sh`` and a full ``signoff run``. Two
earlier tries stopped in the resizer (EST-0104) once diodes added outside
it had left nets stale, which the estimates before each antenna round now
prevent. A third tried put the group buffer on the root net that every
``core_clk`` group shares. Legalization moved it 212 um from its loads, the
root net gained 0.053 pF, every ``core_clk`` group arrived 0.12 ns later,
and ``axil_clk`` fell to -0.305 ns against ``core_clk``. The buffer now goes
below the group's own root cell and is legalized before it is sized.
Table 4 gives X2.

.. table:: Table 4. ECO stage in run X2 on R8's routed database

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

The round column is the extraction after the three antenna rounds, before
the last round on extracted parasitics. The first pass split 69 nets at
their midpoint, cloned 3 clock leaves (one far sink each) and put one
clkbuf_2 below the root of the ungated ``core_clk`` group (0.165 ns asked
0.164). The last round split 14 more nets over 0.65 ns, resized 2 cells for
setup (+0.052 ns on its own parasitics) and added 61 hold buffers, and its
route gave back 0.05 ns of that. The stage took 37 minutes with five
incremental routes.

Sign-off of X2 (``build/signoff/cpmd`` in the copy) passed every check but
record, since the run was not recorded: setup +0.0017 ns at ss, hold
+0.148 ns at ff, electrical, clocks (120 ps at tt), antenna, routing, drc
and lvs. ``scripts/measure.sh`` passed with a ``core_clk`` spread of
0.695 ns at ss and ``axil_clk`` at -0.190 ns, and the margin table passed.
The setup margin of 2 ps is thin, and the router's own report still counts
15 markers that the sign-off routing and drc checks do not see.

Run R9, a clean checkout of a240e0a, routed to the same database as R8 and
repeated X2's ECO figure for figure (route_r9.rst).

8. Run X3: a second extracted round on R9's routed database
-----------------------------------------------------------

In X2 and R9 the last round on extracted parasitics reached +0.052 ns on
its own parasitics, and the route after it gave back 0.05 ns, which left
setup at +0.002 ns. Since the route moves the slack by about as much as
the round gains, the round is repeated on a new extraction (commit
e219a12, ``CPMD_ECO_EXTRACTED_ROUNDS = 2``). Run X3 is ``make eco-rerun
NUM_CORES=6`` on a copy of R9's checkout and ``5_2_drt.odb`` with that
change, at 6 threads, since R10 ran beside it at 8. Table 5 gives its
figures from the stage report and the figure lines of the log.

.. table:: Table 5. ECO stage in run X3 on R9's routed database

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

Round 1 and round 2 are the extractions before the first and the second
round on extracted parasitics; they equal X2's round and after columns, so
the thread count did not change the stage up to there. The second round
found one endpoint under the 0.05 ns margin and two under the hold margin.
It inserted one buffer, swapped the pins of one cell and added two hold
buffers, and its route and one antenna round (3 diodes, in the first round)
gave +0.028 ns. The stage took 69 minutes (4,171 s) at 6 threads with six
incremental routes and a peak of 8.2 GB.

The router markers of the stage report are one and the same three markers
counted once for each incremental route: a met3 spacing marker between
the clock pin net of a 1 KB SRAM (``clk0`` of ``u_bm_ram1`` and
``u_mf_ram1``, ``clk1`` of ``u_bm_ram2``, each driven by its own clock
buffer) and the macro's own shapes, at
``u_bm_ram1`` (1186.75, 965.11), ``u_bm_ram2`` (1273.05, 40.31) and
``u_mf_ram1`` (309.73, 965.11). The detailed route of R8 and R9 left the
same three (``5_route_drc.rpt``). Sign-off's drc deck, which reads the
SRAMs' full layout in the GDS, and its routing check found none in R8 and
R9. The cause in the macro's abstract was not looked into.

X3 was not taken to GDS or sign-off. Its flow is that of run R11, a clean
checkout of commit e219a12 (route_r11.rst).


9. Run X4: congestion report names and split-buffer offsets on R11's routed database
------------------------------------------------------------------------------------

Run X4 is ``make eco-rerun NUM_CORES=3`` on a copy of R11's build, starting
from R11's ``5_2_drt.odb`` (hash ``3624dc14fc98``), at 3 threads. It ran the
stage with the split-buffer figures below and with named congestion reports
for the ``-end_incremental`` routes. It took about 5,300 s with a peak of
7.2 GB. Its ``5_2_route.odb`` has R11's hash (``6952637bea19``), so the
changes leave the stage's result as it was.

The global router keeps a pointer to the file name of the last
``-congestion_report_file`` that it was given, and Tcl frees that string
when the command returns. A later ``global_route`` call without a name of
its own writes its report through the stale pointer. This includes
``-start_incremental``, which routes the whole block again and reports its
congestion. R11 left such a file, named by the control character ``\004``,
in the checkout root. X4, with only the ``-end_incremental`` routes named,
still left two files with names of six unprintable bytes, written at 19:28
and 19:57 at the start of two of its later routes. Both hold 4,295 bytes and
equal R11's ``congestion.rpt``. Every ``global_route`` call of the stage now
names its report, ``congestion_eco_<n>_start.rpt`` and
``congestion_eco_<n>.rpt`` for incremental route n, and the stage deletes
the old ones when it starts.

The same fault was in ``flow/grt_post.tcl``. Its incremental routes start
after the named global route of the session. R11's ``congestion.rpt`` is
dated 11:21, ten minutes after that route, so it was most likely written
over by those starts. Each start there now writes
``congestion_<name>_start.rpt``. The starts of ``flow/grt_clock_diodes.tcl``
and ``flow/grt_repair.tcl`` are the first routes of their sessions, and the
full routes of ``flow/first_route.tcl``, ``flow/global_route.tcl`` and
``flow/grt_post.tcl`` were already named.

The naming was checked in a session on ``5_2_drt.odb`` that ran two named
pairs of ``-start_incremental`` and ``-end_incremental`` and then one
unnamed pair, as the stage did before. Only the unnamed pair left a file in
the working directory, named after the text of an earlier command. The
session printed (directory shortened)::

   TEST named route 1, strays in .../grt_cwd:
   TEST named route 2, strays in .../grt_cwd:
   TEST unnamed route 3, strays in .../grt_cwd: {{global_route -start_incremental} 4295}

Each slow net is split by a buf_8 at the midpoint between its driver and the
centroid of its slow loads. To separate the legalization from the choice of
midpoint, the split step was run alone on R11's ``5_2_drt.odb`` with the
stage's own ss and ff extraction of that database, then legalized as the
stage does. Of the 69 midpoints, 21 lie over an SRAM macro and 2 in the 21
um channel between ``u_bm_ram4`` and ``u_alpha_ram``, which has no rows. Of
the 23 buffers that ended more than 20 um from their midpoint, 22 are among
these, and one lies 26.6 um away among full rows. The farthest,
``u_mf_ram1/eco_slew_buf_9691529567`` at 212.3 um, has its midpoint 194 um
inside ``u_mf_ram1`` and was placed at the macro's left edge. An explicit
search of the rows for the free site nearest each midpoint, tried on the
same split, found the same sites, or sites within 4 um, for the far buffers
(212.3 um at most) and fared worse on the near ones, where the legalizer
then moved its choice by up to 28 um. The legalizer therefore already takes
each buffer to the nearest free site, and the offset is set by where the
midpoint falls. The search was not kept, and the buffers are placed as
before.

The stage now keeps the midpoint of every split buffer. The split step
counts the midpoints that lie over a macro, every legalization logs the
largest offset, and the end of the stage logs it again and gives it in
``5_2_eco.rpt`` with the number of split buffers. The lines of X4 are::

   [INFO FLW-0983] ECO: 69 slow nets split at their midpoint, 21 of them over a macro.
   [INFO FLW-0991] ECO: split buffers up to 212.3 um from their net's midpoint (u_mf_ram1/eco_slew_buf_9691529567).
   [INFO FLW-0983] ECO: 14 slow nets split at their midpoint, 3 of them over a macro.
   [INFO FLW-0991] ECO: split buffers up to 214.4 um from their net's midpoint (eco_slew_buf_9717729762).
   [INFO FLW-0992] ECO: 83 split buffers, the farthest 214.4 um from its net's midpoint (eco_slew_buf_9717729762).

The buffer at 214.4 um shows what an offset costs. The first split placed
``eco_slew_buf_9692029572`` at the right edge of ``u_alpha_ram`` (x = 2186
um), while its load ``wire27261`` lies at the left edge (x = 1753 um). The
first extracted round found the net still slow and split it again, and its
midpoint again lay over the macro, so the new buffer went to the left edge.

Table 6 compares X4 with R11's own stage. R11 logged no split-buffer
offsets, and its figures are those of the split step run alone and, for the
whole stage, of X4, whose database equals R11's.

.. table:: Table 6. Run X4 against R11's ECO stage

   ==========================================  ==============  ==============
   figure                                      R11             X4
   ==========================================  ==============  ==============
   split buffers, first split / whole stage    69 / 83         69 / 83
   largest offset, first split (um)            212.3           212.3
   largest offset, whole stage (um)            214.4           214.4
   setup WNS at ss (ns)                        +0.028          +0.028
   setup WNS at ff (ns)                        +2.262          +2.262
   hold WNS at ss (ns)                         +0.469          +0.469
   hold WNS at ff (ns)                         +0.150          +0.150
   slew violators at ss                        0               0
   clock pins over 0.20 ns at ss               0               0
   ``core_clk`` spread at ss (ns)              0.695           0.695
   nets over the antenna ratio                 0               0
   router markers (3 in each of 6 routes)      18              18
   stray congestion reports in the checkout    1               2
   run time (s)                                3,035 at 8      5,300 at 3
   ==========================================  ==============  ==============

X4's stage report was not written. The script was edited to name the start
routes while X4 ran, and the session stopped with a Tcl error in the report
table (``key "ns)"" not known in dictionary``) after the line FLW-0992, once
``5_2_route.odb`` and the figures after were written. The figures above are
from its log, and fill did not run. The report section of the final script
was run alone with X4's figures, and it printed the table with the rows
``Split buffers`` (83) and ``Split-buffer offset, largest (um)`` (214.4).

The final script, with the start routes named, was not run as a full stage.
The change to ``flow/grt_post.tcl`` was not run either, and it changes the
inputs of the global-route stage, so the next flow run repeats global route
and every stage after it. The routes that ``repair_antennas`` makes inside
that session may also write through a stale name, which was not checked. The
split buffers whose midpoint lies over a macro still sit at the nearest
edge, which can be the side away from their loads, and finish, GDS and
sign-off were not run on X4.

10. Run R13: release 1.1
------------------------

In run R13 the ECO stage ran on release 1.1's routed block (runs/route_r13.rst,
section 3). It ended with setup at -0.388 ns at ss after two rounds on
extracted parasitics, since the buffers of its last repair routed slower than
they were estimated. A setup stage of its own now follows it
(``make eco-setup``, flow/eco_setup.tcl) and sizes cells and swaps pins on
extracted parasitics without new buffers; on R13 it reached +0.047 ns in three
rounds. Every incremental detailed route of the stage now runs again after
DRT-1231 with the wires of the named pin's net destroyed, up to
``CPMD_ECO_ROUTE_ATTEMPTS`` times. None of R13's routes met DRT-1231, so that
path has run only against a stand-in router.
