.. ============================================================================
.. views.rst
.. Hand-off views of the detector for chip integration
.. ============================================================================

===================
cpmd Hand-off Views
===================

.. sectnum::
   :depth: 2

Overview
========

cpmd is handed to chip integration as one flat hard macro on sky130hd. The
eight SRAM macros are inside it, and its outline is the die of the block's
own run. The views are written from the final routed database
(``6_final.odb`` and ``6_final.gds``) by ``scripts/views.sh``, which
``make views`` runs, into the folder ``build/views``. Table 1 lists them.

.. table:: Table 1. Views

   =====================  ===================================================  ====================================
   File                   Content                                              Made by
   =====================  ===================================================  ====================================
   cpmd.gds               layout with the standard cells and SRAMs merged      the flow's final GDS, copied
   cpmd.lef               abstract: outline, pins, obstructions, antenna data  write_abstract_lef, then edited
   cpmd_slow.lib          timing model at the slow corner                      write_timing_model
   cpmd_typical.lib       timing model at the typical corner                   write_timing_model
   cpmd_fast.lib          timing model at the fast corner                      write_timing_model
   cpmd.v                 gate-level netlist without physical-only cells       write_verilog
   cpmd_pg.v              the same netlist with supply connections             write_verilog -include_pwr_gnd
   cpmd_slow.spef         extracted parasitics, max RC                         OpenRCX extract_parasitics
   cpmd_typical.spef      extracted parasitics, nominal RC                     OpenRCX extract_parasitics
   cpmd_fast.spef         extracted parasitics, min RC                         OpenRCX extract_parasitics
   cpmd_func.sdc          functional mode constraints, standalone              write_sdc from constraints/cpmd_func.sdc
   cpmd_shift.sdc         scan shift mode constraints, standalone              write_sdc from constraints/cpmd_shift.sdc
   cpmd.manifest          size and SHA-256 of each view, source database, SDC  scripts/views.sh
                          sources
   =====================  ===================================================  ====================================

The logs of each step, and the time that it took, are kept in
``build/views/logs``. The script ends with one line, ``views: PASS`` or
``views: FAIL`` with the cause, and exits non-zero on a failure.

Corners
=======

Every view that depends on process, voltage and temperature is written once
for each corner of Table 2, in a tool session of its own that holds only that
corner. With several corners loaded, a model would take the slow corner's
clock-to-output at the fast corner and hide hold misses at the top.

.. table:: Table 2. Corners

   ========  =============  =============================  ======  ==============
   Corner    Liberty        Extraction rules (PDK)         Supply  Role
   ========  =============  =============================  ======  ==============
   slow      ss_100C_1v60   rules.openrcx.sky130A.max      1.60 V  setup, hold
   typical   tt_025C_1v80   rules.openrcx.sky130A.nom      1.80 V  reference
   fast      ff_n40C_1v95   rules.openrcx.sky130A.min      1.95 V  hold
   ========  =============  =============================  ======  ==============

The SRAMs have a typical view only, and it is read at every corner, as in the
block's own sign-off.

Abstract
========

The abstract has the outline of the die and one pin for each port. Signal
pins lie on met2 along the north edge and on met3 along the west edge, as the
cpmd Specification places them. Every signal pin is on met1 to met4.

VPWR and VGND are shown as the met5 straps of the block's grid. The straps run
east and west across the core, 1.6 um wide, at a pitch of 27.2 um for each
net, with VGND 13.6 um above VPWR. They reach the east and west die edges,
where a top grid on met5 joins them. The shorter met5 straps of the macro
grid over the SRAM ends are pins as well. The met4 straps stay inside the
block under its met4 obstruction.

Obstructions cover the extent of the block's shapes on li1 and met1 to met4.
Because met5 carries nothing but the two supply nets, it has no obstruction,
and a top may route on met5 between the straps. The script stops if a signal
wire, a fill shape or a cell's geometry is found on met5.

write_abstract_lef states no antenna data. Each signal pin is therefore given
the gate area (ANTENNAGATEAREA) that its net reaches inside the block, summed
from the cell LEFs, and the diffusion area (ANTENNADIFFAREA) of any driver or
diode on that net. The metal inside the block is not stated, so the top's
check of a cumulative ratio counts its own metal only. Inputs that no logic
reads (the unused AXI4-Lite address and data bits) have neither area.

Timing Models
=============

Each model is written in one OpenROAD session with that corner's standard
cell Liberty, the SRAM views, the routed database and that corner's SPEF.
The functional mode SDC is read with the clock tree built, so every clock is
propagated. Table 3 gives what each model holds.

.. table:: Table 3. Model contents

   ====================  =======================================================================
   Item                  Content
   ====================  =======================================================================
   core_clk, axil_clk    clock pins, with min and max clock tree path (insertion delay to the registers)
   inputs                setup and hold against the capturing clock, scalar
   outputs               clock-to-output against the launching clock, table over output load
   pin capacitance       the capacitance of the port's net inside the block
   max_transition        0.75 ns on every input, the block's own design-wide limit
   VPWR, VGND            pg_pin, with voltage_map at the corner's supply
   area                  the outline of the block
   ====================  =======================================================================

The SDC's set_driving_cell is skipped while the models are made.
write_timing_model would otherwise add the buffer's delay and slew into every
arc, clock ports included, and the top would count its own driver a second
time. write_timing_model sets port delays, port loads and derates aside, so
the arcs hold no on-chip-variation derate. The top applies its own derates to
the cpmd instance.

The models have the following limits, which the integrator must allow for:

- Clock-to-output arcs hold the latest arrival only. A hold check at the top
  on a path from a cpmd output is optimistic by the difference between the
  latest and earliest path to that output. The widest such spread is printed
  for each corner in ``logs/lib_<corner>.log``. Hold at the boundary is
  guaranteed by the block's budgets instead: every output changes no earlier
  than 0 ns after the mean clock arrival at the block's registers, and every
  input may change from 0 ns on.
- Setup and hold are single values measured at an ideal input transition.
  They do not follow the top's transition at the pin, which must stay within
  the 0.75 ns limit.
- Only functional mode is modeled. scan_en and test_mode are constant there
  and have no arcs. Shift timing is given by cpmd_shift.sdc alone.
- The reset ports have a setup arc to the first synchronizer stage and no
  hold arc. The 2.5 ns bound on each reset path is not in the model.
- No power, leakage or output capacitance limit is stated.
- Register-to-register and SRAM paths inside the block are not modeled. They
  are timed by the block's own sign-off.

Parasitics
==========

Each SPEF is extracted by OpenRCX from the routed database with the PDK's
rules for that corner (Table 2), the same rules that the block's sign-off
uses. The rules carry no via resistance, so each cut layer is given the PDK's
typical value of Table 4 at every corner before extraction. The PDK's high and
low resistance decks give about twice and half of these values. That spread
is not carried into the corners, which vary wire resistance and capacitance
only.

.. table:: Table 4. Via resistance per cut

   =====  =====================  ==========
   Cut    PDK parameter          Ohm
   =====  =====================  ==========
   mcon   rcl1                   9.3
   via    rcvia                  4.5
   via2   rcvia2                 3.41
   via3   rcvia3                 3.41
   via4   rcvia4                 0.38
   =====  =====================  ==========

Names are those of the flat database. Instance and net names keep the
synthesized module path (``u_bmu/...``) as part of the name, so a reader must
match them as flat names. The script checks that every routed net with a load
is written, and that standalone OpenSTA, reading cpmd.v and the SPEF,
annotates every net that has a load.

Netlists
========

cpmd.v holds every instance that has a signal pin: logic, buffers, the clock
tree, tie cells, antenna diodes and the SRAMs. Tap, decap and fill cells are
left out, because they have supply pins only. cpmd_pg.v holds the same
instances with VPWR, VGND, VPB and VNB of each standard cell and vccd1 and
vssd1 of each SRAM connected, and has VPWR and VGND as ports. Both link
against the kit's Liberty in standalone OpenSTA with no black box. Neither is
an LVS netlist, since the decaps are missing.

Constraints
===========

cpmd_func.sdc and cpmd_shift.sdc hold the constraints of each mode as the
timer applies them on the final database, and read without any other file.
The block's own files, ``constraints/cpmd_func.sdc`` and
``constraints/cpmd_shift.sdc``, cannot serve the integrator as they stand.
They take ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl`` by its
installed path, so that the port budgets count from the mean clock arrival at
the registers, and they propagate the clocks only when ``::clock_tree_built``
is 1.

Each mode's own file is therefore read with the tree built, in an OpenROAD
session that holds the typical Liberty of Table 2, the routed database and
cpmd_typical.spef, and the constraints in effect are written with
``write_sdc -no_timestamp -digits 6``. Every clock is propagated, and every
port budget is a plain number with the register clock pin that it counts from
(``-reference_pin``). Table 5 gives those pins, which are the same in both
modes.

.. table:: Table 5. Reference pins of the port budgets, run R14

   ========  ===============================================  =============================
   Clock     Reference pin                                    Ports
   ========  ===============================================  =============================
   core_clk  ``u_bwd_out/hold[3][4]$_DFFE_PP_/CLK``           sample and LLR streams, scan
   axil_clk  ``u_regs.s_axil_rdata[11]$_SDFFCE_PN0P_/CLK``    AXI4-Lite
   ========  ===============================================  =============================

Each pin is the register whose clock arrival lies nearest the mean of its
clock at the typical corner with extracted parasitics. Sign-off chooses the
pin afresh at each corner, while the delivered files name one. In R14 the
named ``core_clk`` pin lies 12.2 ps after the mean at the slow corner and
2.5 ps before it at the fast corner, and the ``axil_clk`` pin within 0.3 ps
at every corner, so a port path at the slow or fast corner is timed within
about that much of sign-off. Table 6 gives the arrival at each pin less the
mean, as the sign-off helper measures both, from
``scripts/refpin_offset.tcl`` on R14's final database with the SPEF of each
corner from R14's views and ``constraints/cpmd_func.sdc``. The step itself
does not measure it.

.. table:: Table 6. Reference pin arrival against the mean, run R14 (ps)

   ==============  ================  ================
   Corner          core_clk          axil_clk
   ==============  ================  ================
   ss_100C_1v60    +12.2             -0.3
   tt_025C_1v80    0.0               0.0
   ff_n40C_1v95    -2.5              +0.2
   ==============  ================  ================

The timer writes the constraints in its own form. The clock uncertainty
between the two clocks is given for each pair of edges, and the 5% derate
without ``-cell_delay`` or ``-net_delay``, which covers both. The SRAM
derates name the kit's SRAM libraries
(``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib`` and
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``), so the top must read
the SRAM Liberty of the kit under those names. set_driving_cell names no
library and binds at every corner.

The block's own files are not delivered. The flow and sign-off read them from
``constraints/``, and the manifest records the SHA-256 of each one beside the
file written from it. Two files of one mode in the hand-off would let the
integrator read the one that needs the sign-off tool.

Each written file is checked in two ways, and the step fails at the first
difference. The file must hold SDC commands and object queries only, with no
``source``, no variable and no file path. It is then read with ``read_sdc``
in a fresh session with the same Liberty, database and SPEF, in which neither
the helper nor ``::clock_tree_built`` exists, and its timing summary must
equal that of the session that read the original, line for line. The summary
holds the following, all as printed by the timer:

- the number of constrained endpoints of each path group, for setup and hold
- the worst setup and hold slack of each path group (``report_checks -format
  slack_only``), the total negative slack (``report_tns``) and the worst slack
  (``report_worst_slack``), at four decimals
- ``check_setup -verbose``
- the worst setup and hold slack through each port, at six decimals
- the slack of every constrained endpoint (``report_checks -format end``), at
  four decimals

The summaries are kept as ``logs/sdc_<mode>.original.txt`` and
``logs/sdc_<mode>.written.txt``. In run R14 the step gave Table 7, with both
summaries equal in both modes (58,874 lines in func and 58,852 in shift).

.. table:: Table 7. Timing of the written constraints, run R14, typical corner

   ======================  =========  ===========  ==========  ===========
   Path group              func       func slack   shift       shift slack
                           endpoints  (ns)         endpoints   (ns)
   ======================  =========  ===========  ==========  ===========
   setup, path delay       2          1.9994       2           1.9994
   setup, axil_clk         229        4.6159       229         18.3659
   setup, core_clk         29,083     3.6486       29,072      18.9205
   hold, axil_clk          229        0.2927       229         0.2927
   hold, core_clk          29,083     0.2641       29,072      0.2641
   ======================  =========  ===========  ==========  ===========

The total negative slack was 0 for setup and hold, and check_setup reported
nothing, in both modes. A read of each written file in standalone OpenSTA
with the block's cpmd.v and SPEF was made on run R8's views only, where it
printed the same worst slack for every path group as the step; it is not
part of the step and was not repeated on R14.

The comparison is made line by line, so it depends on the order in which the
timer lists endpoints of nearly equal slack. Endpoints whose slacks lie
within about 0.1 ps of each other can come out in another order in the fresh
session, and the step then fails although every slack is the same: R14's
first ``make signoff`` stopped there on two endpoints of 11.5415 and
11.5414 ns (``runs/route_r14.rst``, section 3).

The check was shown to fail on two altered copies of run R8's written
functional file, each read by ``scripts/views_sdc.tcl`` with the step's
settings. With ``source /opt/signoff/sdc.tcl`` as its first line, the copy failed
the first test at line 1. With the maximum input delay of
``s_axis_tdata[3]`` lowered from 4.5 to 4.4 ns, it failed the second at the
port's line::

  original   s_axis_tdata[3]              6.156071     0.495819
  standalone s_axis_tdata[3]              6.256072     0.495819

The endpoint counts and the worst slack of every path group were unchanged in
that case, because the port's path is not the worst of core_clk. The port
and endpoint slacks are in the summary for this reason.

Views of Release 1.1
====================

The views of release 1.1 are those that ``make signoff`` wrote in run R14,
the hand-off layout, in a clean clone of commit b1623e8
(``runs/route_r14.rst``), from its ``6_final.odb`` (SHA-256
``7dd3caa3b72c5d9b...``, in ``cpmd.manifest``). They come from the second
``make signoff`` in that clone, whose views step ran on the databases of
the first; the first stopped in the sdc step on the order of two endpoints
(section 7). Every step passed. The figures below are read from the logs
in ``build/views/logs`` of that run.

- gds: 250 masters and 241,818 instances, as in the database.
- lef: 192 pins on a die of 2,254.46 x 1,610.24 um, 76 inputs with gate
  area, obstructions on li1, met1 to met4, nwell and pwell from 5.11 um
  above the south edge to the north edge; 83 met5 shapes of VPWR and 76 of
  VGND from the grid are pins, beside the strap ends at the die edges.
- netlist: 60,146 instances in each netlist (the 60,138 placed standard
  cells and the eight SRAMs), with the fill and tap cells left out; both
  link in standalone OpenSTA.
- spef: 61,340 nets written at each corner, every routed net with a load.
- lib: 155 ports with arcs at each corner; the widest clock-to-output
  spread is 0.478 ns at the slow corner, 0.230 ns at the typical and
  0.138 ns at the fast, each on ``s_axil_rvalid``.
- sdc: the reference pins of Table 5 and the timing of Table 7.

Table 9 gives the manifest and Table 10 each step's time from
``logs/times.txt``.

.. table:: Table 9. Manifest of run R14's views

   ==================  ============  ======================
   File                Bytes         SHA-256 (first 16)
   ==================  ============  ======================
   cpmd.gds            113,084,878   e6e7b674df24c9fa
   cpmd.lef            75,476        5b9f02a6fdcfea85
   cpmd.v              10,744,457    9f29d1bf70998869
   cpmd_pg.v           14,713,899    cc8b92d07aa66579
   cpmd_slow.spef      78,765,152    8e4fe7b15bce1e05
   cpmd_slow.lib       136,125       c1fda8600e7bc819
   cpmd_typical.spef   77,958,228    58e87e0970756e5b
   cpmd_typical.lib    136,132       915cb63a134ded84
   cpmd_fast.spef      77,329,983    0a8085d73de6b422
   cpmd_fast.lib       136,125       f27121ec936761c6
   cpmd_func.sdc       93,580        79162c546676dae5
   cpmd_shift.sdc      93,596        43aeb59daf942d5d
   ==================  ============  ======================

.. table:: Table 10. View steps of run R14

   ========  ============  ========  ============  ========  ============
   Step      Seconds       Step      Seconds       Step      Seconds
   ========  ============  ========  ============  ========  ============
   gds       10            spef      50, 52, 46    sdc       146
   lef       13            lib       43, 42, 39    manifest  1
   netlist   9
   ========  ============  ========  ============  ========  ============

The SPEF and Liberty times are for the slow, typical and fast corners. The
views themselves are build results and are not committed; ``make views`` on
a checkout of b1623e8 after ``make finish`` writes them again.

Release 1.0's views are those of its release run R11, from commit e219a12
(``runs/route_r11.rst``).

Checks
======

Table 8 gives the check that each step makes. A missing input, a tool error
or a failed check stops the run with ``views: FAIL``.

.. table:: Table 8. Checks by step

   ========  ==========================================================================
   Step      Check
   ========  ==========================================================================
   gds       one top cell, cpmd, inside the die; every master of the database present,
             not empty, and placed as often as in the database
   lef       nothing but supply straps on met5; the abstract read back has the die's
             size, every port with its direction, signal pins on met1 to met4, supply
             pins on met5, obstructions on met1 to met4 and none on met5
   netlist   instance count as in the database without physical-only cells; both
             netlists link in standalone OpenSTA
   spef      the database is routed; every routed net with a load is written; every
             loaded net annotated when read against cpmd.v
   lib       every loaded net annotated; every port in the model, and every port with
             an arc unless it is constant in the mode or unconnected; the model reads
             in standalone OpenSTA and in Yosys
   sdc       each mode's constraints read on the final database with the typical SPEF
             without a timer warning; the written file holds SDC commands only, with
             no source, variable or file path; read alone in a fresh session, it gives
             the original's timing summary line for line
   manifest  every view present and not empty; each written SDC, its original and the
             database unchanged since the sdc step
   ========  ==========================================================================

The script is run as ``scripts/views.sh [-o DIR] [-s STEPS] [DATABASE [GDS]]``.
Without arguments it reads the final database and GDS of the flow and writes
every view into ``build/views``. A subset of steps (``-s "lef lib"``) can be
run on an earlier database. On a database without routing the models are then
made from placement estimates, which the Liberty comment states, and the spef
step fails. The sdc step reads cpmd_typical.spef, so it needs the spef step
to have run on the same database.
