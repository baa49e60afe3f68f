# cpmd

cpmd is the noncoherent soft-output detector for ARTM CPM (quaternary 3RC,
modulation indices 4/16 and 5/16 alternating by symbol) of a flight-test
telemetry ground receiver. It takes two complex samples a symbol on a 32-bit
AXI4-Stream, removes the data-independent phase tilt, correlates each symbol
with the 64 waveforms of its index in an 8-lane matched filter, runs a
16-state forward recursion with per-survivor differential phase references,
and produces two max-log LLRs a symbol from windowed backward recursions. It
is one flat block on sky130hd at 80 MHz with eight OpenRAM macros.

![layout](runs/layout_small.png)

## Targets and measured results

The table gives each target of the specification against its measured figure
and the run that gave it. Runs are listed in runs/README.rst. Run R11 is the
release run of release 1.0 (section Status).

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded in runs/signoff.csv | run R11 |
| setup, both modes, every corner | slack >= 0 at 12.5 ns | +0.0276 ns at ss (func); +1.708 ns at ss (shift) | run R11, extracted |
| hold, both modes, every corner | slack >= 0 | +0.150 ns at ff | run R11, extracted |
| clock-pin slew at tt | at most 150 ps | 120.5 ps | run R11 |
| port skew, core_clk | at most 0.5 ns | 0.321 ns at ss | run R11 |
| axil_clk against core_clk insertion | within 0.25 ns | -0.190 ns at ss, -0.156 at tt, -0.096 at ff | run R11, scripts/measure.sh |
| core_clk insertion and spread | at most 5.0 ns and 0.8 ns | 4.728 ns and 0.695 ns at ss | run R11, scripts/measure.sh |
| routing | clean | clean (sign-off routing check) | run R11 |
| DRC, LVS | clean | clean | run R11 |
| antennas | none | none | run R11 |
| electrical slew | at most 0.75 ns | no pin over; worst 0.62 ns at ss (SRAM address pin) | run R11 |
| power, IR drop | drop within 3% | 193.6 mW; 0.64% | run R11 |
| global-route overflow | none | 0 | runs R8 to R11 (same global route) |
| RC correlation | 200 worst within 250 ps; 90% of nets over 100 um within 8% | 187 of 200; 44.6% (kit values); best of three attempts 182 and 69.4% | run R8, runs/rc_fit.rst |
| margin table | every extracted failure under every earlier margin | R11 passes, no endpoint fails after extraction; missed in runs R1 (7 failures) and R5 (21), open | run R11, `make margin-table`; runs/margin_table.rst |
| outline | 1.4:1, 46% of the open area | 2,269.64 x 1,621.12 um, 46.45% at the start | RTL freeze, scripts/measure.sh on run R11 |
| scan | 8 chains, every flop | 8 chains of 1,375 to 1,376, 11,005 flops, 1 lockup; shift simulation passes | run R11, scripts/scan_shift.sh |
| four-state after reset | no unknown control output | passes | run R11, scripts/four_state.sh |
| throughput | one symbol every 16 cycles | 16.0 cycles, 5.0 Msym/s | run R11, bench workload |
| latency | at most 100 symbols | 67.06 symbols (13.41 us) | run R11, bench workload |
| lanes | 6 to 8 | 8 | CAPS register, bench workload |
| cells | about 38,000 | 57,957 at synthesis; 72,373 placed (ceiling 76,000) | runs S2, R11 |
| coverage | 90% of lines and branches | 100% and 100% | run R11 sign-off |
| mutants | 26 of 30, 14 of 20 | passes, one survivor (runs/mutants.rst) | run R11 sign-off |

## Status

Release 1.0 of cpmd is commit e219a12. Its release run, R11, is `make
signoff RUN=R11 SIGNOFF_FLAGS=--record` in a clean checkout of that commit
at 8 threads, from synthesis to GDS, the hand-off views and a full `signoff
run` in both modes at every corner, followed by the block's own measurement,
margin-table, scan-shift and four-state scripts (runs/route_r11.rst). It gave
SIGNOFF PASS with 28 checks passed, and its figures are recorded in
runs/signoff.csv. `signoff run --release` on the same build, which applies
the release bars and compares every figure with that record, gave SIGNOFF
PASS with 29 checks passed. Commits after e219a12 add the run's records
and documents only.

Every run from R6 on, R11 included, used the fitted RC values of the kit
layer. Runs R9 and R10 signed off the flow before the second extracted ECO
round, with setup at +0.0017 ns, and R10 repeated R9 database for database
from a clean checkout. The RTL is frozen
at commit 3bfbd55. The outline that the plan's utilization rule gives from
the frozen netlist is a die of 2,269.64 x 1,621.12 um (3,679,359 um2) with a
core of 2,249.40 x 1,599.36 um (doc/specification.rst, Outline).

Closed: the specification, the reference model, the full RTL and the
testbench, coverage and mutants, the kit layer with the fitted layer RC of
run R6, both mode SDCs, the flow from synthesis to GDS with its own
floorplan, scan, clock structure, SRAM pin buffers, pin-edge obstructions,
the ECO stage on extracted parasitics (runs/eco.rst), margins and the margin
table rebuilt by every `make signoff`, hand-off views with stand-alone SDCs
(`make views`, doc/views.rst), integration notes (doc/integration.rst), the
design review table (doc/design_review.rst), and release 1.0 (run R11).

Open:

- RC correlation: the fitted values give 44.6% of nets over 100 um within
  8% of extraction against 90%, and 187 of the 200 worst endpoints within
  250 ps. Three attempts did not reach either target (runs/rc_fit.rst,
  section 7), and the row rc_correlation in signoff/pending holds the figure
  and the cause. It bears on the estimates before routing, not on the
  signed-off figures.
- Margin table: the requirement covers every run, and runs R1 and R5 had
  endpoints failing after extraction that were above a stage margin
  before routing (runs/margin_table.rst, sections 3 and 4). R1 ran with a
  clock-tree margin of 0.3 ns, since raised to 0.8, and R5's failures
  followed a detailed route with 778 markers at the SRAM pin rows. Runs R6
  and R8 to R11 have no failure after extraction. The row margin_table in
  signoff/pending holds the figures.
- Setup passes by 27.6 ps at ss in mode func, inside the SDC's 0.375 ns
  uncertainty and 5% derates.
- The router's own report after the ECO holds three met3 markers at the
  clock pins of three 1 KB SRAMs, counted once per incremental route (18 in
  R11). Sign-off's drc deck, on the GDS with the SRAMs' own layout, and its
  routing check find none; the cause in the macro's abstract was not looked
  into.
- Mutant 90 of the sign-off draw (tr_last stuck at 1) survives every bench
  test. By the schedule it changes no output (runs/mutants.rst); no proof
  was run, and no port-level test can catch it.
- The ECO's later incremental global routes are called without a
  congestion report file, so OpenROAD writes that report into a file named
  by a control character in the checkout's root after a full run (13 gcells
  with one track of overflow in R10 and R11, resolved by the detailed
  route).
- The slow-net split buffers of the ECO can be legalized up to 214 um from
  their net's midpoint.
- The netlist has 57,957 cells at synthesis, 52% above the planned 38,000
  (runs/synthesis.rst), and 72,373 placed cells with the buffers, diodes
  and taps of the flow, under the ceiling of 76,000.

The sign-off command is the installed `signoff`; no item is open on its
account, and signoff/pending has no row starting with 'tool:'.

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
commit 3d38014 it passed 8 of 8 steps in 23 min 43 s here with an empty
HOME, of which the placement took 21 min 55 s, and the landing run of
commit 0bb093e passed in 1,187 s. On commit 115deef it passed 8 of 8 here
in 27 min 28 s, beside a sign-off run. `make` rebuilds every result from
committed files (`make finish` to GDS, `make views`, `make signoff`).
