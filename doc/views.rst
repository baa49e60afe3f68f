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
   cpmd_func.sdc          functional mode constraints                          copy of constraints/cpmd_func.sdc
   cpmd_shift.sdc         scan shift mode constraints                          copy of constraints/cpmd_shift.sdc
   cpmd.manifest          size and SHA-256 of each view, source database       scripts/views.sh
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
  are signed off with the block.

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

cpmd_func.sdc and cpmd_shift.sdc are byte copies of the block's mode
constraints, checked against the originals. They time the block itself and
depend on two things outside the file. The variable ``::clock_tree_built``
must be 1 for a built tree, which makes every clock propagated. The port
budgets are set with ``at_mean_arrival``, which the files take from the
sign-off tool's ``sdc.tcl`` by its installed path, so that the budgets count
from the mean clock arrival at the registers. A timer without that helper
cannot read the files as they stand. Both files are read on the final
database, and any warning from the timer fails the step.

Checks
======

Table 5 gives the check that each step makes. A missing input, a tool error
or a failed check stops the run with ``views: FAIL``.

.. table:: Table 5. Checks by step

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
   sdc       both modes read on the final database without a timer warning
   manifest  every view present and not empty; the SDC copies equal the originals
   ========  ==========================================================================

The script is run as ``scripts/views.sh [-o DIR] [-s STEPS] [DATABASE [GDS]]``.
Without arguments it reads the final database and GDS of the flow and writes
every view into ``build/views``. A subset of steps (``-s "lef lib"``) can be
run on an earlier database. On a database without routing the models are then
made from placement estimates, which the Liberty comment states, and the spef
step fails.
