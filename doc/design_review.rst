.. ============================================================================
.. design_review.rst
.. Architecture review findings, fixes and covering tests
.. ============================================================================

=====================
cpmd Design Review
=====================

.. sectnum::

Findings
========

The architecture of cpmd was reviewed against the customer requirements and
the locked limits before design work began, by working concrete cases
through the plan: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Findings DR-1 to DR-9 came from that review. Findings DR-10 to
DR-15 were found afterwards by reading the plan. The cpmd Specification
carries the fixes, and a change to the architecture is reviewed the same way
and adds its rows here.

Table 1 lists each finding with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Testbench runs are
given by name. Run R11 is the release run of release 1.0 (``make signoff``
from a clean checkout of commit e219a12, runs/route_r11.rst), whose sign-off
ran every check of the block in both modes at every corner. Run R14 is the
hand-off layout of release 1.1 (``make signoff`` from a clean checkout of
commit b1623e8, runs/route_r14.rst), which passes the sign-off command and
its release bars; release 1.1 is not signed off, because the misses listed
in signoff/pending stand. R14's netlist, placement, clock tree and final
block equal those of run R13 byte for byte (runs/route_r13.rst).
The state column says whether the finding is closed by its covering test or
run, or what is left open.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - DR-1
     - With one register per state, a state is rewritten before its
       successors in the same slot have read it. In σ\ :sub:`f`, state 14 is
       taken in cycle 0 and rewritten about 8 cycles later, while its
       successor 7, taken in cycle 13, still needs the previous slot's value.
       8 of the 64 forward edges fail each symbol for the reference and more
       for alpha, and the backward units fail the same way. No fixed order
       avoids it.
     - high
     - Every per-state register is kept in two copies selected by slot
       parity (Specification 4.3), at a cost of about 1,800 flops.
     - workload, LLRs bit-exact against the reference model. RTL assertion
       that no per-state value is read in the slot that writes it. Both
       passed in all nine testbench runs (commit 33d7e70). The bench check of the sign-off of run R11 passed (13 of 13).
       The assertions judge only tags and entries written after the last
       reset. Run powerup starts the block from random register values and
       holds them from the release of both resets (commit 3c449ec).
     - closed
   * - DR-2
     - Branch metric rows and alpha words race at window boundaries. Rows 1
       and 3 each hold a metric of forward cycle 0 and one of cycle 15, so
       no row is complete before the slot ends. Training's first read of a
       window came no later than the write of that row, and the output
       recursion's first alpha lay in the bank being rewritten.
     - medium
     - Metrics are staged in two 640-bit buffers and the rows are written at
       fixed cycles across the slot boundary. Both backward recursions run
       at fixed cycle offsets behind the slot, and alpha row *q* holds the
       metrics entering symbol *q* (Specification 6.2, 6.3).
     - RTL assertions on port addresses and write before read, in every
       run. workload and short_windows, bit-exact on the first and last
       symbol of each window. Passed in all nine testbench runs (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-3
     - A burst end stopped the input for 32 to 48 slots. At 8 lanes the
       block's rate equals the source's 5 Msym/s, so the lost slots are
       never recovered. Back-to-back bursts of 1,024 symbols ran at
       4.78 Msym/s and missed the throughput requirement.
     - medium
     - The next burst enters in the next slot and starts a new window, no
       recursion crosses a burst boundary, and flush slots run only while no
       input waits (Specification 5.3).
     - workload over back-to-back bursts of 1, 15, 16, 17, other odd and
       long lengths, measuring the cycles per symbol. Passed: 16.0 cycles a symbol in workload (commit 33d7e70). Run R11's bench workload: 16.0 cycles a symbol.
     - closed
   * - DR-4
     - The locked ceiling of 76,000 cells, with the size ratio of 1.5,
       admits a synthesis of 114,000 cells, three times the required size of
       about 38,000.
     - high
     - None to the limit. The ceiling bounds synthesis growth only and was
       set at twice the planned size because mapping options alone move the
       count by half. The size is held by building LANES = 8 (DR-15) and is
       reported against 38,000 in each run. The block's configuration may
       tighten the ratio.
     - Flow check: cell count of the first synthesis and of every run,
       recorded in the run table. Recorded in the synthesis and placement run records. Run R11: 57,957 cells at synthesis and 72,373 placed.
     - closed as accepted; the count stays 52% above 38,000 (README, Open)
   * - DR-5
     - Training's first branch metric row of a window was read in the cycle
       that the forward unit wrote it. A row prefetched for a slot was lost
       when that slot then stalled.
     - medium
     - Fixed read cycles behind the writes (Specification 6.3). A slot is
       committed before any of its reads is issued, and the datapath freezes
       between slots while the RAMs repeat their last access
       (Specification 6.4).
     - gaps and backpressure, with input gaps and output back-pressure at
       each cycle offset of a slot and a window, bit-exact. Passed in gaps and backpressure (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-6
     - An asynchronous axil reset cleared GAIN at no fixed phase to
       core_clk while the scaler used it in every cycle. One sample could be
       corrupted or go metastable and spoil all 16 references for 8 symbols,
       and timing analysis covers only the release of such a reset.
     - medium
     - Both resets are synchronized on assertion and release and are used
       synchronously. The core loads its settings at each burst's first
       symbol, and an axil reset alone leaves a running burst's settings
       (Specification 7.2).
     - axil_reset in mid-burst and core_reset in mid-transfer, each with an
       access in the first cycle after the reset. reset_min at the minimum
       length. Passed in core_reset, axil_reset and reset_min (commit 33d7e70). The bench and crossings checks of run R11 passed.
     - closed
   * - DR-7
     - Counting the channels as placeable, the logic band would start at
       58% with columns A and B loaded to 75 to 90%, and about 820 macro
       nets would fill 82% of the channel tracks.
     - medium
     - Utilization is taken over the area open to standard cells, which
       gives a core of about 2,070 by 1,480 um. Units are spread by area,
       the BM RAMs use port 0 alone (170 fewer nets), and the channels are
       sized from their nets (Specification 8).
     - Flow check: density map and channel overflow after the first
       placement and global route. Density map and per-channel overflow of the first global route are in the run records. Global route of runs R1, R3 and R6 ended with no overflow. Detailed routing left 990 markers at the SRAM pin rows in run R1 and 783 in run R4 with the macros on the met3 tracks; with the macros also moved in x to the via3 window (run E2), run R6 left 152, 80 of them on the MF RAMs' east edges. With met4 obstructions along every side pin edge and a track line inside the far edge of the 1 KB macros (run E3), the one-macro cases route clean and run R8's detailed route left 3 markers, 9 after its ECO. Sign-off of run R9 found the routing and drc checks clean. Run R11: global route without overflow, routing and drc checks clean.
     - closed
   * - DR-8
     - Turned 90 degrees, a macro's met4 supply rails run parallel to the
       met5 straps, so a uniform grid never reaches them and the supply of
       every macro stays unconnected.
     - high
     - A macro grid lays a met5 pair over each rail end of each turned
       macro and joins it to the core grid (Specification 8.4).
     - Flow check: unconnected-supply check in CI. Sign-off of macros, grid
       and static IR drop. The flow's own supply check and check_power_grid pass on the placed block. Sign-off checks macros, grid and ir passed on runs R1, R5 and R6 (IR drop 0.63% in R6). Run R11: grid, macros and ir passed (IR drop 0.64%).
     - closed
   * - DR-9
     - The SRAM read budget rested on the typical-only Liberty view, about
       0.5 ns of access, while the macro's simulation model reads 3 ns after
       the falling edge. Slacks through the macros were not marked as
       estimates.
     - medium
     - The read path is designed to 3 ns, which leaves 2.4 ns for wire and
       setup, with the capture register beside the macro pins. Macro slacks
       are reported as estimates (Specification 6.5).
     - ``make signoff`` times every read path with 3 ns read views on the
       sign-off database and slow-corner parasitics with propagated clocks,
       and fails on a negative slack (runs/sram_read.rst, section 4; seen to
       fail with 4.8 ns views). Runs R13 and R14: +1.967 ns over 256 read
       pins, each behind one pin buffer. Gate-level simulation with the macro's model,
       reading 3 ns after the falling edge, passed on the synthesized and
       final netlists of runs R11 (18 of 18), R13 and R14 (22 of 22).
     - closed; SRAM arcs stay estimates from a typical-only view
   * - DR-10
     - A short last window leaves no time for the backward recursions.
       Back-to-back bursts of 17 symbols give windows of 16, 1, 16, 1 and so
       on. Scheduled by window periods, the output over a 16-symbol window
       has to run in a period of 1 slot, and the next window overwrites its
       rows before they are read.
     - high
     - A 64-symbol ring, with training 16 slots and the output recursion 48
       slots after each window's first symbol. Training results are held in
       two hold banks until they are used (Specification 5.1, 5.2).
     - short_windows. Passed in short_windows (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-11
     - No unit removed the data-independent phase tilt. Each symbol adds
       2π\ *hU* - 3π\ *h* to the phase and the 4-bit state tracks only the
       first term, so on real carrier-centred samples the terms of the
       8-symbol reference do not add up.
     - high
     - The scaler rotates the samples of each symbol by the accumulated
       3π\ *h* in a shared 5-bit phase of π/16 steps (Specification 2.2).
       The testbench is driven from a standard carrier-centred modulator.
     - Every testbench run, with samples from the reference model's
       modulator. Passed in all nine runs (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-12
     - The index of a burst's first symbol was not defined, so the detector
       and the source could alternate out of step for a whole burst.
     - medium
     - CTRL.H_FIRST and CTRL.H_CONT set it, and the first burst after a core
       reset uses H_FIRST (Specification 2.4).
     - index. Passed in index (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-13
     - After a core reset alone, the datapath ran with cleared settings
       until the next register write, although the register file still held
       its values.
     - medium
     - Settings are loaded from the register file at each burst's first
       symbol, so the first burst after any reset uses the register file
       (Specification 7.2).
     - core_reset. Passed in core_reset (commit 33d7e70). The bench check of run R11 passed.
     - closed
   * - DR-14
     - Paths between core_clk and axil_clk were signed off with no skew
       allowed between the two clock pins, so any skew at integration would
       come out of margins that no check held.
     - medium
     - The clock pins must be within 0.25 ns of each other, and the SDC adds
       this to the setup and hold uncertainty between the clocks in both
       directions (Specification 7.1).
     - SDC and timing sign-off. In both mode SDCs. The early sign-off passes; timing sign-off of run R6: sdc and constrained pass, and setup (+0.137 ns at ss) and hold (+0.083 ns at ff) are met in both modes at every corner. Inside the block, scripts/measure.sh holds the axil_clk tree within 0.25 ns of the core_clk mean at every corner and mode: run R6 missed it (-0.454 ns at ss); the clock structure of run R8 balances axil_clk to the mean of every core_clk sink (+0.06 ns at ss at the clock-tree stage, estimate). Run R9 passes the sign-off command: setup +0.0017 ns at ss and hold +0.148 ns at ff in both modes at every corner, and axil_clk within -0.190 ns of the core_clk mean at ss (scripts/measure.sh, extracted). Run R11, the release run: setup +0.0276 ns at ss and hold +0.150 ns at ff in both modes at every corner, and axil_clk -0.190 ns against the core_clk mean at ss (runs/route_r11.rst).
     - closed
   * - DR-15
     - The rule that sets LANES to come nearest 38,000 cells picks 7,
       because one lane less brings the planned 39,000 nearer. The paired
       lanes then give 3 correlations a cycle and a 22-cycle slot against
       the 19 that the rule requires.
     - medium
     - LANES is built at 8 only and asserted in the RTL. The planned 39,000
       cells are accepted as about 38,000 (Specification 1.2).
     - Synthesis records, and the CAPS register read in registers. Synthesis record, and CAPS read back in registers (commit 33d7e70). Run R11: bench_lanes = 8 in the sign-off record.
     - closed

Release 1.1 findings
====================

The plan of release 1.1 (area recovery with the kit's adder cells and spare
cells for metal-only ECOs) was reviewed the same way. Its findings keep the
numbers that the review gave them, DR-10 to DR-13, and Table 2 prefixes them
with 1.1 to keep them apart from the rows of Table 1. Runs S3, P5, S10,
P15, P16, G2 and G3 are in runs/synthesis.rst, runs/placement.rst and
runs/first_grt.rst, and SP4 in runs/spares.rst.

.. list-table:: Table 2. Findings of the release 1.1 review
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - 1.1-DR-10
     - The area targets rested on the adder-map count of the first RTL
       (42,590 cells), while the frozen RTL of release 1.0 was never
       synthesized with the map.
     - medium
     - The adder-map synthesis and placement of the frozen RTL are the
       baseline, taken first, and the cell target is at most 46,000.
     - Baseline S3 (44,665 cells, 569,480 um2) and its placement P5 (-3.33
       ns, 712 failing endpoints by unit and cause), with the chains to
       restructure named from its paths. The freeze netlist S10 has 46,054
       cells and 579,239 um2, over both targets (signoff/pending,
       area_targets).
     - closed
   * - 1.1-DR-11
     - A spare scan flop with a tied clock stops the constraint check, the
       stitching and the clock measurement, and one added after stitching
       fails scan coverage and the shift simulation.
     - high
     - Spare flops are created after global placement and before stitching,
       clocked by core_clk, D tied, scan enable on scan_en, and stitched.
     - Scan shift simulation over every chain and the floorplan's scan
       checks on the placed databases of P15 and P16 (landing checks of
       6b077dd and 4dd7f66), spares included.
     - closed
   * - 1.1-DR-12
     - Spreading 1% spares evenly puts about 150 cells into the macro
       channels and adds distant clock sinks to a core_clk spread already
       at 0.695 of 0.8 ns.
     - high
     - Spare groups in the logic band and the west strip, with a group at
       each channel mouth and none inside the channels.
     - Floorplan channel-contents and spare checks on P15 pass, and the
       check fails on a copy with one spare moved into a channel (run
       SP4). The core_clk spread at every corner needs a clock tree and
       extraction: on the release 1.0 netlist with spares (SP4) the
       clock-tree estimate rose from 0.480 to 0.612 ns, and on release
       1.1's placement (R12) it is 0.493 ns at the clock tree and 0.537 ns
       on the routed database, both at ss on the flow's estimates. Runs R13
       and R14, after extraction (scripts/measure.sh): 0.778 ns at ss,
       0.425 ns at tt and 0.263 ns at ff in both modes.
     - closed; 22 ps inside the bound at ss
   * - 1.1-DR-13
     - Once the locked die-area goal moves to release 1.1's outline,
       release 1.0's configuration can no longer pass against the lock.
     - medium
     - Not changed. The limits follow the current release, and release 1.0
       is rebuilt from its commit with the copy of the limits it carries.
     - README instructions to rebuild release 1.0. The locked goal is
       release 1.1's outline (3,628,000 to 3,632,000 um2), and release
       1.1 passes the sign-off command against it in run R14: die area
       3.6302e6 um2, SIGNOFF PASS, and SIGNOFF PASS under the release
       bars. Release 1.1 is not signed off, because the misses of
       signoff/pending stand (README, Open).
     - closed

Checked without a fault
=======================

The review also recomputed the following and found no fault: the loop bound
of 8 for both state orders and that no order allows more, the SRAM
capacities and port loads, the latency, the paths between the clocks (12.5 ns
each way), the port budgets, the load that a nearby capture register puts on
a macro output, and the pin counts per edge.
