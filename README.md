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

The table gives each target of the specification against the figure measured
so far and the run that gave it. Runs are listed in runs/README.rst. The
sign-off figures are those of run R8, made by `make signoff` in a clean
checkout of commit abc848a, from synthesis to GDS and a full `signoff run`
in both modes at every corner (runs/route_r8.rst); earlier figures name
their run.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL: 23 checks passed; routing and drc failed only because their pending rows had nothing left under them (rows removed since); clocks failed (clock-pin slew at tt); antenna, electrical and record open | run R8 |
| setup, func, ss_100C_1v60 | slack >= 0 at 12.5 ns | +0.093 ns | run R8, extracted |
| hold, both modes, every corner | slack >= 0 | +0.146 ns (ff) | run R8, extracted |
| clock-pin slew at tt | at most 150 ps | 170 ps, 16 of 11,006 pins over | run R8 |
| port skew, core_clk | at most 0.5 ns | 0.448 ns at ss | run R8 |
| axil_clk against core_clk insertion | within 0.25 ns | -0.158 ns at ss, -0.138 at tt, -0.085 at ff | run R8, scripts/measure.sh |
| core_clk insertion and spread | at most 5.0 ns and 0.8 ns | 4.699 ns and 0.850 ns at ss | run R8, scripts/measure.sh |
| routing | clean | 0 markers | run R8 |
| DRC, LVS | clean | 0 markers; LVS clean | run R8 |
| antennas | none | 1 net (met1, 407.16 against 400) | run R8 |
| electrical slew | at most 0.75 ns | 10 pins at ss, none at tt or ff; worst 0.998 ns | run R8 |
| power, IR drop | drop within 3% | 193.4 mW; 0.64% | run R8 |
| global-route overflow | none | 0 | run R8 |
| RC correlation | 200 worst within 250 ps; 90% of nets over 100 um within 8% | 199 of 200; 45.3% (fit of R6, in the kit from 4265ff0) | run R6, runs/rc_fit.rst |
| margin table | every extracted failure under every earlier margin | passes, no endpoint fails after extraction | run R6, runs/margin_table.rst |
| outline | 1.4:1, 46% of the open area | 2,269.64 x 1,621.12 um, 46.45% (60.29% placed) | RTL freeze, scripts/measure.sh on run R8 |
| scan | 8 chains, every flop | 8 chains of 1,375 to 1,376, 11,005 flops, 1 lockup; shift simulation passes | run R8, scripts/scan_shift.sh |
| four-state after reset | no unknown control output | passes, 3,009 cycles | run R8, scripts/four_state.sh |
| throughput | one symbol every 16 cycles | 16.0 cycles, 5.0 Msym/s | run R8, bench workload |
| latency | at most 100 symbols | 67.06 symbols (13.41 us) | run R8, bench workload |
| lanes | 6 to 8 | 8 | CAPS register, bench workload |
| cells | about 38,000 | 57,957 at synthesis; 72,171 placed (ceiling 76,000) | runs S2, R8 |
| coverage | 90% of lines and branches | 100% and 100% | run R8 sign-off |
| mutants | 26 of 30, 14 of 20 | passes | run R8 sign-off |

## Status

The block is not signed off, and the RTL is frozen at commit 3bfbd55. The
outline that the plan's utilization rule gives from the frozen netlist is a
die of 2,269.64 x 1,621.12 um (3,679,359 um2) with a core of 2,249.40 x
1,599.36 um (doc/specification.rst, Outline). Later RTL changes need a reason
from a report, a review or a failing test. The runs so far called for none:
their failures lie in the floorplan, clock tree and routing.

Closed: the specification, the reference model, the full RTL and the
testbench, coverage and mutants, the kit layer with the fitted layer RC of
run R6, both mode SDCs, the flow from synthesis to GDS with its own
floorplan, scan, clock structure, SRAM pin buffers, pin-edge obstructions,
ECO stage, margins and hand-off views (`make views`), `make signoff` from a
clean checkout to a full verdict (runs R6 and R8), the scan shift,
four-state and measurement scripts, and the RC fit and margin-table tooling.
In run R8 timing in both modes at every corner, routing, DRC, LVS, port
skew, the balance of axil_clk against core_clk, throughput, utilization and
IR drop pass.

Open, each with its figure in signoff/pending:

- Clock-pin slew at tt: 16 pins at up to 170 ps against 150 ps (run R8).
- core_clk spread 0.850 ns at ss against the 0.8 ns of the specification
  (run R8, scripts/measure.sh; 1.889 ns in R6).
- Slew: 10 pins at ss over 0.75 ns, on long nets into the SRAM pin buffers
  (run R8).
- Antenna: 1 net, on met1 at 407.16 against 400 (run R8). The flow's own
  repair after detailed routing crashes because a new session names its
  diodes like those of the global route (runs/eco.rst, section 4); the ECO
  stage inserts its own.
- No run recorded in runs/signoff.csv; the first signed-off run will be.
- The margin table was not rebuilt for R8. The RC fit misses its
  capacitance target (run R6), and the cell count is 52% above the planned
  38,000 (runs/synthesis.rst).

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
on the placed database. `make` rebuilds every result from committed files
(`make finish` to GDS, `make views`, `make signoff`).
