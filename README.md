# cpmd

cpmd is the noncoherent soft-output detector for ARTM CPM (quaternary 3RC,
modulation indices 4/16 and 5/16 alternating by symbol) of a flight-test
telemetry ground receiver. It takes two complex samples a symbol on a 32-bit
AXI4-Stream, removes the data-independent phase tilt, correlates each symbol
with the 64 waveforms of its index in an 8-lane matched filter, runs a
16-state forward recursion with per-survivor differential phase references,
and produces two max-log LLRs a symbol from windowed backward recursions. It
is one flat block on sky130hd at 80 MHz with eight OpenRAM macros.

![placement of run R14 by unit](runs/placement_p17.png)

The picture shows the placement of run R14 with the standard cells
coloured by unit (legend in runs/placement_p17_legend.rst), the eight SRAMs
in dark blue along the south edge and the logic band above them. R14's
placed database is P17's, byte for byte.

## Targets and measured results

The table gives each target of the specification against its figure in run
R14, the hand-off layout of release 1.1 (section Status), and names the
run where another run gave it. Runs are listed in
runs/README.rst.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release bars SIGNOFF PASS, 29 passed; figures recorded in runs/signoff.csv | run R14 |
| setup, both modes, every corner | slack >= 0 at 12.5 ns | +0.047 ns at ss (func); +1.463 ns at ss (shift) | run R14, extracted |
| hold, both modes, every corner | slack >= 0 | +0.150 ns at ff | run R14, extracted |
| SRAM read paths at 3 ns access | slack >= 0 at ss | +1.967 ns over 256 read pins | run R14, `make sram-read` |
| clock-pin slew at tt | at most 150 ps | 130.2 ps | run R14 |
| port skew, core_clk | at most 0.5 ns | 0.387 ns at ss | run R14 |
| axil_clk against core_clk insertion | within 0.25 ns | -0.096 ns at ss, -0.122 at tt, -0.081 at ff | run R14, scripts/measure.sh |
| core_clk insertion and spread | at most 5.0 ns and 0.8 ns | 4.859 ns and 0.778 ns at ss | run R14, scripts/measure.sh |
| routing | clean | clean (sign-off routing check) | run R14 |
| DRC, LVS | clean | clean | run R14 |
| antennas | none | none | run R14 |
| electrical slew | at most 0.75 ns | no pin over | run R14 |
| power, IR drop | drop within 3% | 187.2 mW; 0.64% | run R14 |
| die area | 3,628,000 to 3,632,000 um2 (locked goal) | 3.6302e6 um2 | run R14 |
| global-route overflow | none | 0 | run R14 |
| RC correlation | 200 worst within 250 ps; 90% of nets over 100 um within 8% | 187 of 200; 44.6% (kit values); best of three attempts 182 and 69.4% | run R8, runs/rc_fit.rst |
| margin table | every extracted failure under every earlier margin | R14 passes, no endpoint fails after extraction; missed in runs R1 (7 failures) and R5 (21), and by R13 after its ECO stage, before the setup stage (19), open | run R14, `make margin-table`; runs/margin_table.rst |
| outline | 1.4:1, 46% of the open area | 2,254.46 x 1,610.24 um, 45.65% at the start | RTL freeze of release 1.1, scripts/measure.sh on run R14 |
| scan | 8 chains, every flop | 8 chains of 1,404 to 1,405, 11,239 flops, 1 lockup; shift simulation passes | run R14, scripts/scan_shift.sh |
| four-state after reset | no unknown control output | passes, 3,009 cycles | run R14, scripts/four_state.sh |
| throughput | one symbol every 16 cycles | 16.0 cycles, 5.0 Msym/s | run R14, bench workload |
| latency | at most 100 symbols | 67.06 symbols (13.41 us) | run R14, bench workload |
| lanes | 6 to 8 | 8 | CAPS register, bench workload |
| cells | about 38,000 | 46,134 at synthesis; 60,138 placed (ceiling 76,000) | run R14 (synthesis S11) |
| coverage | 90% of lines and branches | 100% and 100% | run R14 sign-off |
| mutants | 26 of 30, 14 of 20 | passes, one survivor (runs/mutants.rst) | run R14 sign-off |

## Status

Release 1.1 is commit b1623e8. It passes the sign-off command and its
release bars in run R14, which is the block's hand-off layout, and it is
not signed off, because the misses of signoff/pending stand: the area
targets, the RC correlation and the margin table (Open, below). R14 is
`make signoff RUN=R14 SIGNOFF_FLAGS=--record` in a clean clone of commit
b1623e8 at 8 threads, from synthesis through the ECO and
setup stages to GDS, the hand-off views, the sign-off command and the
block's own scripts, followed by `signoff run --release` on the same build
(runs/route_r14.rst). The sign-off command gave SIGNOFF PASS with 28 checks passed
and the release bars SIGNOFF PASS with 29; the measurement, the SRAM read
check, the margin table, the scan shift and the four-state check passed.
The first `make signoff` stopped in the hand-off views (Open, below); the
second, in the same clone with every stage up to the GDS done, ran the
views, the sign-off and the scripts. Later commits change records and
documents, and add scripts/refpin_offset.tcl, a measurement for the
hand-off views' documentation that no build step runs.

Besides the area recovery and the spare cells (section Release 1.1),
release 1.1 carries these changes against release 1.0:

- STATUS.BUSY is 1 from the acceptance of a sample beat until the LLR beat
  that holds its LLRs has been accepted, so it now covers the input buffer
  and the m_axis output register (cpmd Interface, Registers). Testbench run
  busy fails on the old RTL in both of its cases.
- The loop and beta assertions judge only tags and bookkeeping written
  after the last reset. Testbench run powerup starts from random register
  values and fails on the old RTL.
- `make signoff` times every SRAM read path at 3 ns access on the sign-off
  parasitics (`make sram-read`, runs/sram_read.rst, section 4).
- The ECO stage retries its detailed route after DRT-1231, and a setup
  stage after it (`make eco-setup`) sizes cells on extracted parasitics and
  connects the supplies of the dont_touch spare gates.
- The locked die-area goal is release 1.1's outline.

Release 1.0 is commit e219a12. Its release run, R11, is `make signoff
RUN=R11 SIGNOFF_FLAGS=--record` in a clean checkout of that commit at 8
threads (runs/route_r11.rst). It gave SIGNOFF PASS with 28 checks passed,
and `signoff run --release` on the same build gave SIGNOFF PASS with 29
checks passed. Release 1.0 does not carry the changes above. Its figures
were in runs/signoff.csv until the runs of release 1.1 recorded their own.

Every run from R6 on used the fitted RC values of the kit layer. The RTL
of release 1.1 was frozen at commit 16b61f5 and changed at d08a275 and
ffb0df9 for STATUS.BUSY and the assertions. The outline that the plan's
utilization rule gives from the frozen netlist is a die of 2,254.46 x
1,610.24 um (3,630,222 um2), 1.4001:1 (doc/specification.rst, Outline).

Closed: the specification, the reference model, the full RTL and the
testbench, coverage and mutants, the kit layer with the fitted layer RC of
run R6, both mode SDCs, the flow from synthesis to GDS with its own
floorplan, scan, clock structure, spare cells, SRAM pin buffers, pin-edge
obstructions, the ECO and setup stages on extracted parasitics, margins and
the margin table rebuilt by every `make signoff`, the SRAM read check,
hand-off views with stand-alone SDCs (`make views`, doc/views.rst),
integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

Open:

- Area targets of release 1.1: 46,134 cells and 579,097 um2 at synthesis
  (S11) against at most 46,000 and 575,000 (row area_targets in
  signoff/pending, runs/synthesis.rst, section 4).
- RC correlation: the fitted values give 44.6% of nets over 100 um within
  8% of extraction against 90%, and 187 of the 200 worst endpoints within
  250 ps. Three attempts did not reach either target (runs/rc_fit.rst,
  section 7), and the row rc_correlation in signoff/pending holds the
  figure and the cause. It bears on the estimates before routing. In R14
  the routed block missed setup by 0.388 ns after the ECO, whose repairs
  were judged on such estimates, until the setup stage sized cells on
  extracted parasitics.
- Margin table: runs R1 and R5 had endpoints failing after extraction that
  were above a stage margin before routing (runs/margin_table.rst), and R13
  had 19 after its ECO, before the setup stage. R14's ECO stage logged the
  same figures as R13's; the table was not built for R14's ECO database.
  The row margin_table in signoff/pending holds the figures.
- Setup passes by 47 ps at ss in mode func, and core_clk spreads over
  0.778 ns at ss against 0.8 ns.
- The hand-off views step (`make views`, scripts/views_sdc.tcl) compares
  the endpoint report of the written constraints with the original's line
  by line. The timer's order of endpoints whose slacks are equal to the
  fourth decimal can change between sessions, and the step then fails
  with the same slacks: R14's first `make signoff` stopped there on two
  endpoints 0.1 ps apart (runs/route_r14.rst, section 3). The comparison
  was not changed.
- The SRAM pin buffers are also placed on the 256 SRAM outputs that the
  wrappers leave unread, where each drives nothing.
- Mutant 90 of the sign-off draw (tr_last stuck at 1) survives every bench
  test, since no port-level test can catch it. `make prove-mutant90` proves
  by k-induction that it changes no output of its unit (runs/mutants.rst,
  section 3); the sign-off draw still counts it as a survivor.
- The slow-net split buffers of the ECO lie up to 202.7 um from their
  net's midpoint in R14, because those midpoints lie over SRAMs (runs/eco.rst,
  section 9).
- The cell count is 21% above the planned 38,000 at synthesis and 60,138
  placed with the buffers, diodes, spares and taps of the flow, under the
  ceiling of 76,000.

The sign-off command is the installed `signoff`; no item is open on its
account, and signoff/pending has no row starting with 'tool:'. The lock
check reads N/A in a clone beside no lock; it passes in the working
checkout.

## Release 1.1

Release 1.1 recovers standard-cell area by mapping sums to the kit's full
and half adders, adds spare cells for metal-only ECOs, and derives the
outline again from its netlist, with the function, ports, pin order,
memories, clocks, modes and targets of release 1.0. The table compares
it with release 1.0.

| figure | release 1.0 | release 1.1 target | release 1.1 | source |
|---|---|---|---|---|
| cells at synthesis | 57,957 | at most 46,000 | 46,134, missed by 134 | S11, ffb0df9 |
| standard-cell area at synthesis | 613,229 um2 | at most 575,000 um2 | 579,097 um2, missed by 4,097 | S11, ffb0df9 |
| placed timing at ss, func | -0.30 ns (P4) | within 5% of the period (-0.625 ns) | 0.00 ns, no failing endpoint | P17 |
| standard cells after global placement | 63,714 (R11) | below release 1.0, under 76,000 placed | 51,406 | P17 |
| spare cells | none | about 1% of the area | 984 cells in 82 groups, 6,464 um2 (1.00%) | P17 |
| outline | 2,269.64 x 1,621.12 um | plan's rule, 1.4:1 | 2,254.46 x 1,610.24 um, 3,630,222 um2, 1.4001:1, 45.65% at the start | P15, scripts/measure.sh |
| global-route overflow | 0 | 0 | 0, with 4,305,468 um of wire | R14 |
| setup and hold, sign-off | +0.0276 / +0.150 ns | as release 1.0 | +0.047 / +0.150 ns | R14 |
| power | 193.6 mW | below release 1.0 | 187.2 mW | R14 |
| placed cells | 72,373 | below release 1.0 | 60,138 | R14 |

The baseline (S3 and P5, the frozen RTL of release 1.0 with the adder map)
met both area targets but missed placed timing by 3.33 ns, in ripple chains
of full adders that Yosys's pre-mapping ABC pass creates (runs/synthesis.rst,
sections 1 and 2). The flow maps the BMU, control and scaler without that
pass (flow/synth.tcl), and the RTL changes of runs/placement.rst, section 4,
brought placement within the bound, at the cost of the area targets. The
flow stitches each channel's flops as one loop from its mouth and moves
cells off the SRAM columns to the side their nets need before legalization,
so the placement routes globally with no overflow (runs/first_grt.rst,
section 4). The spare cells are placed in groups over the logic band and
the west strip and at each channel mouth (flow/spares.tcl), their flops on
core_clk and the scan chains (runs/spares.rst).

### Rebuilding release 1.0

Release 1.0 is rebuilt from its commit, with the copy of the limits that it
carries:

    git checkout e219a12
    make signoff RUN=R11

The locked limits now hold release 1.1's outline as the die-area goal, so
the lock check of that checkout, which carries release 1.0's goal, fails
against them, while every other check is judged on release 1.0's own copy.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate reference model, case generator, ROM generator |
| tests/cases/ | generated test cases (with their generator) |
| constraints/ | one SDC per mode (func, shift) |
| kit/ | kit layer generator |
| flow/ | block configuration and flow hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration and the specification's limits |
| formal/ | formal proof of mutant 90 (miter and SymbiYosys tasks) |
| doc/ | specification, interface, design review, hand-off views, integration notes |
| runs/ | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the sky130 kit (sky130_fd_sc_hd, sky130_sram_macros).

## Test command

    bash .ci/run

It runs the function checks (lock, design, bench, coverage, mutants), the
flow through placement with its own constraint, macro and supply checks, the
placed-timing bound, `signoff run --early` on the placed database, the
Icarus four-state check, the floorplan check and the scan shift simulation
on the placed database. The function checks and the four-state check run
beside the placement, and the scan shift beside the early sign-off. On
commit b1623e8, whose later changes are records, documents and a
measurement script that no step runs, it passed 8 of 8 steps in 27 min 38 s (1,658 s) in a clean clone with an empty
HOME, beside the first 28 minutes of run R14, of which the placement took
25 min 10 s; its placed timing was WNS 0.00 ns, TNS 0.00 ns against the
bound of -0.625 ns. On commit 6a12a1f, which adds run R14's records, it
passed 8 of 8 again in 24 min 28 s (1,468 s) the same way, with no other
run on the machine, and on commit 4a5f2fa, which gives the documents run
R14's figures, in 31 min 16 s (1,876 s), also alone. In a clone beside no lock the lock check reads N/A.
Earlier landing checks took between 20 min 40 s and 27 min 34 s on this
machine, as the machine's load varied. `make` rebuilds every result
from committed files (`make finish` to GDS, `make views`, `make signoff`).
