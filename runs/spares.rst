.. ============================================================================
.. spares.rst  Spare cells for metal-only ECOs
.. ============================================================================

Spare cells on the release 1.0 netlist
======================================

1. Groups
---------

The block carries spare logic for metal-only ECOs in small groups of a fixed
mix. ``flow/spares.tcl`` inserts the groups after global placement, before
the scan chains are stitched. Table 1 gives the mix of one group.

.. table:: Table 1. Cells of one spare group

   ======================  =====  ==========  ==================================
   cell (sky130_fd_sc_hd)  count  area (um²)  connections
   ======================  =====  ==========  ==================================
   sdfxtp_1                1      26.28       D tied, CLK on ``core_clk``, SCE
                                              on ``scan_en``, SCD and Q on a chain
   mux2_1                  1      11.26       inputs tied
   buf_2                   1      5.00        input tied
   inv_2                   2      7.51        inputs tied
   nand2_1                 2      7.51        inputs tied
   nor2_1                  2      7.51        inputs tied
   a21oi_1                 1      5.00        inputs tied
   o21ai_1                 1      5.00        inputs tied
   conb_1                  1      3.75        LO drives every tied input
   group                   12     78.83
   ======================  =====  ==========  ==================================

The number of groups is round(*s* · *A* / *A*\ :sub:`g`). Here *s* is
``CPMD_SPARE_SHARE`` (1.0%), *A* the synthesized standard-cell area with
every flop at its scan twin, and *A*\ :sub:`g` the group area. The rule is
``cpmd_spares::group_count``, which the outline, the insertion and the
floorplan check all call. For the release netlist *A* is 682,677 um², which
gives 87 groups, 1,044 cells and 6,858 um² (1.00% of *A*, 0.88% of the
standard-cell area after global placement).

Spare gates and tie cells are dont_touch, and so is each group's tie net.
Repair therefore neither sizes, buffers nor removes them. Spare flops stay
free, since a dont_touch sink stops the tree builder (ODB-0370). The scan
output of each spare flop drives a buf_2 placed beside it
(``scan_spare_*``), which carries the shift net to the next chain member.

2. Group sites
--------------

One group stands 5.44 um above the top of each of the five channels and is
centred on it. The other groups lie on a square lattice laid from the
north-west corner of the core, over the core less the channels, the macros
with their 10 um halo, any hard blockage and a 10 um edge margin. The pitch
starts at 1.2 times the square root of the open area per group and shrinks
by 2% until the lattice holds enough sites. The surplus sites are dropped at
even intervals. Groups west of the first channel are named ``west``, the
rest of the lattice ``band``, and those at the channels ``mouth``. On the
release netlist this gives 5 mouth, 59 band and 23 west groups at a pitch of
133 um.

Each group is packed west to east in two or three rows from its site. Its
cells go on legal sites between the fixed taps and are fixed (FIRM) at once,
so detailed placement legalizes the logic around them and never moves them.
The tie cell is placed second in the row with one free site on each side,
which meets the padding that the flow gives conb_1.

3. Spare report
---------------

The flow writes one line per spare cell with its instance, cell, lower-left
corner and group. ``3_3_spares.rpt`` is written at insertion. The hook
``flow/spares_check.tcl`` runs after detailed placement and again before the
final report. It compares the database with ``3_3_spares.rpt``, writes
``spares.rpt``, and stops the flow (FLW-0946) on a spare that is missing,
moved, of another cell, or not listed. The report begins as follows.

::

   # instance                 cell                               x um       y um  group
   spare_band0_0              sky130_fd_sc_hd__sdfxtp_1       341.780   1547.680  band0
   spare_band0_1              sky130_fd_sc_hd__mux2_1         335.340   1550.400  band0
   spare_band0_2              sky130_fd_sc_hd__buf_2          339.480   1550.400  band0

4. Runs
-------

Every run started from the release 1.0 netlist of run R11 (its
``1_synth.odb``) and the kit of that run, with 4 threads, through the clock
tree. Table 2 lists the runs.

.. table:: Table 2. Runs of this record

   ====  =================================  ================================================
   run   spare flops                        result
   ====  =================================  ================================================
   SP1   every group, no output buffer      detailed placement stopped (DPL-0033)
   SP2   every group, output buffer         placed, checked and clock tree built
   SP3   only groups level with the band    clock tree built, core_clk spread wider still,
                                            so the change was dropped
   SP4   as SP2, report in name order       every figure equal to SP2, the final state
   ====  =================================  ================================================

In SP1, repair after global placement sized up four spare flops whose shift
nets ran up to 508 um to the next chain member, a capture register in a
channel. Three went to sdfxtp_4 and one to sdfxtp_2. Each grew into its
fixed tie cell, and legalization stopped.

::

   [WARNING DPL-0005] Overlap check failed (3).
    spare_west17_tie (sky130_fd_sc_hd__conb_1) overlaps spare_west17_0 (sky130_fd_sc_hd__sdfxtp_4)
   [WARNING DPL-0011] Padding check failed (4).
   [ERROR DPL-0033] detailed placement checks failed.

Holding the flops dont_touch through repair does not work either, because
repair then stops on the net into the flop's scan input (RSZ-3006, failed to
insert buffer before loads). The buffer on each spare flop's output fixes
it. From SP2 on, every spare keeps its cell and place through placement and
the clock tree. The hook, run by hand on ``4_cts.odb`` of SP4, found all
1,044 unchanged, with the 957 gates and ties still dont_touch and the 87
flops free.

5. Clock tree
-------------

The spare flops join the ungated ``core_clk`` register tree, whose other
1,594 sinks lie at the west edge above the columns and in the east of the
band. Spare flops elsewhere are far from any sink of that tree. Table 3
compares the clock groups after the clock-tree repair, at ss on placement
estimates.

.. table:: Table 3. core_clk at the clock tree, ss, placement estimates

   =================================  ==========  ==========  ==========
   figure                             R11         SP2, SP4    SP3
   =================================  ==========  ==========  ==========
   ungated core_clk sinks             1,594       1,681       1,667
   ungated group mean (ns)            4.545       4.709       4.648
   ungated group spread (ns)          0.338       0.502       0.773
   latest spare flop (ns)             n/a         4.984       5.234
   latest other ungated sink (ns)     4.739       4.942       4.950
   core_clk spread, all groups (ns)   0.480       0.612       0.910
   setup slack after repair (ns)      +0.565      +0.036      +0.196
   hold slack after repair (ns)       +0.15       +0.15       +0.15
   =================================  ==========  ==========  ==========

In SP2 the latest sinks of the block were the spare flops in the west strip
below the band. SP3 left the flop out of those 14 groups, and three spare
flops in the band (``band6``, ``band7`` and ``band10``) then arrived
0.25 ns later still. The tree
builder's result for this sparse group depends on where its few remote sinks
fall, and leaving out some flops did not help.

R11 measured 0.695 ns of spread after extraction against the 0.8 ns bound,
from 0.480 ns at this stage. SP2 adds 0.13 ns at this stage, which would not
fit. The ECO stage's spread repair adds delay at group roots and cannot
narrow the ungated group itself. This is the open risk of the spare cells.
It can be removed by clocking each spare flop from the unit clock whose
sinks surround its group, by keeping spare flops to the few groups that lie
among the ungated sinks, or by joining the spare flops to the nearest leaf
of the tree after it is built. Each departs from the plan, which clocks the
spare flops from ``core_clk`` through the tree builder.

6. Outline and placement
------------------------

The outline counts the spare area with the synthesized cell area, so the
open area grows by the spare area over 46%. The channels and columns move
with it. Table 4 compares the outline and the placement with those of R11.

.. table:: Table 4. Outline and placement

   ======================================  ===================  ===================
   figure                                  R11                  SP4
   ======================================  ===================  ===================
   die (um)                                2,269.64 x 1,621.12  2,277.46 x 1,626.56
   open area, flow figure (um²)            1,484,802            1,509,588
   starting utilization, flow figure       46.0%                45.7%, spares in
   starting utilization, check figure      46.4%                46.2%, spares in
   standard cells at global placement      63,714               64,645
   worst setup slack at global placement   -1.919 ns            -1.752 ns
   endpoints under the 0.6 ns margin       96                   340
   WNS after detailed placement            0.00 ns              -0.29 ns
   TNS after detailed placement            0.00 ns              -33.52 ns
   ======================================  ===================  ===================

The worst path at global placement is a scan input in the ``axil_clk``
domain in both runs. The endpoints under the margin are ``u_bmu`` data
inputs. SP2 and SP3 had the same global placement and still differed by 102
endpoints under the margin, so the spares themselves move these figures. A
likely path is the chain order, since a functional flop ahead of a distant
spare flop drives that flop's scan input over a long wire until repair
buffers it. The outline changed as well, and the two causes were not
separated. The placed WNS
stays inside the landing bound of -0.625 ns (``scripts/check_placed_timing.sh``).

7. Floorplan check
------------------

``make check-floorplan`` counts the spares by group and prints one line per
group. It fails if the cells of a group differ from the mix, if the number
of groups differs from the rule, if the spare area lies outside 0.7% to 1.5%
of the synthesized area, if a spare overlaps a channel or a macro with its
halo, if a channel has no group within 20 um above its top, or if a spare is
wired otherwise than in Table 1. The utilization check now adds the spare
area of the rule to the synthesized area. On ``3_3_place_gp.odb`` of SP4 all
51 checks passed. The spare lines read as follows.

::

   # group      cells flops  area um2      x um      y um
     band0         12     1      78.8     344.3    1550.4
     ...
     mouth0        12     1      78.8     281.5    1011.8
     mouth3        12     1      78.8    1726.2    1213.1
     ...
     west22        12     1      78.8      78.4      87.0
   pass  utilization                        46.2% of 1493487 um2 open to standard cells with 6858 um2 of spares, target 46%; placed cells 51.9%
   pass  spare groups                       87 groups of 12 cells (59 band, 5 mouth, 23 west), rule 87
   pass  spare area                         1044 cells, 6858 um2, 1.00% of the synthesized 682677 um2, 0.7 to 1.5% allowed
   pass  spare positions                    none in a channel or macro halo
   pass  spare channel mouths               a group above each of 5 channels
   pass  spare connections                  gates tied and dont_touch, flops on core_clk and scan_en

To see it fail, a copy of that database was written with ``spare_band0_5``
moved into the channel at 1,194.5 um. The check was then run on the copy
with ``CHECK_DB`` and ``CPMD_SYNTH_DB`` set, and it failed on that check
alone (50 passed).

::

   FAIL  spare positions                    1 cells, spare_band0_5 in the channel at 1194.5 um
   [ERROR FLW-0991] 1 floorplan checks failed.

The hook after detailed placement, run by hand on the same copy, failed as
well.

::

   [WARNING FLW-0945] Spare cell: spare_band0_5 moved from (344.080, 1550.400) to (1237.250, 507.640) um.
   [ERROR FLW-0946] 1 spare cell differences from global placement.

8. Scan
-------

The spare flops are stitched with the other ``core_clk`` flops, and the
chains stay within one flop of each other. ``scripts/scan_shift.sh`` on
``3_place.odb`` of SP4 passed. Table 5 gives the chain lengths.

.. table:: Table 5. Scan chain lengths

   =====  ======  ======  ========================
   chain  R11     SP4     domains in SP4
   =====  ======  ======  ========================
   0      1,375   1,386   core_clk
   1      1,376   1,387   core_clk
   2      1,375   1,386   core_clk
   3      1,376   1,387   core_clk
   4      1,376   1,386   core_clk
   5      1,375   1,387   core_clk
   6      1,376   1,386   core_clk
   7      1,376   1,387   core_clk, lockup, axil_clk
   total  11,005  11,092
   =====  ======  ======  ========================

::

   scan flops       11092 in the netlist, 11092 on exactly one chain
   scan enables     11098 SCE pins, 0 not driven from scan_en
   scan shift: PASS, 8 chains of 1386 to 1387 flops shift exactly, 11092 of 11092 scan flops covered, 67 s

The early sign-off on ``3_3_place_gp.odb`` of SP4 gave SIGNOFF PARTIAL, with
placement, constrained, exceptions and sdc passed and lock not applicable.

9. Not checked
--------------

- The block was not routed with the spares. Their effect on routing,
  antenna repair, the ECO stage and extracted timing is unknown, and the
  clock spread was measured on placement estimates only (Section 5).
- The hook before the final report ran only by hand, on ``3_place.odb`` and
  ``4_cts.odb``. A later repair that sizes a spare flop would stop the flow
  there.
- No metal-only ECO was tried on the spares.
- ``make check-floorplan`` on ``3_place.odb`` failed its scan trace at chain
  7 (71 flops on no chain). It failed the same way on the ``3_place.odb`` of
  R11, and it passed on ``3_3_place_gp.odb``, which CI checks. The shift
  simulation passes on ``3_place.odb``. The cause was the check, not the
  chain: the repair after global placement sizes chain 7's lockup latch from
  dlxtn_1 to dlxtn_4, and the trace knew the latch by its exact cell name.
  It now knows it by cell family, and on P16's ``3_place.odb`` (commit
  4dd7f66, landing-check build) all 51 checks pass, the old trace failing
  the same database as above.
- The outline figures of the specification (Table 12) no longer match the
  flow, which now counts the spares.
