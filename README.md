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
sign-off figures are those of run R1, the first database taken to GDS and
judged by a full `signoff run` in both modes (runs/signoff_r1.rst). R1 is a
dirty first pass: its detailed route was stopped after 12 iterations.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL: 22 checks passed; routing, antenna, drc, lvs, slack, clocks, electrical, record open in signoff/pending | run R1, full `signoff run` |
| setup, func, ss_100C_1v60 | slack >= 0 at 12.5 ns | -0.195 ns, 7 of 28,814 endpoints | run R1, extracted |
| hold, both modes, ss and ff | slack >= 0 | +0.066 ns | run R1, extracted |
| clock-pin slew at tt | at most 150 ps | 252.4 ps on 12 of 11,006 pins | run R1 |
| axil_clk against core_clk insertion | balanced (0.25 ns) | -0.313 ns at ss | run R1, scripts/measure.sh |
| routing, DRC, LVS | clean | 990 router markers, 153 DRC, 9 shorts, all at SRAM pin rows | run R1 |
| antennas | none | 141 nets | run R1 |
| power, IR drop | drop within 3% | 190.4 mW; ir passes | run R1 |
| global-route overflow | none | 0 | runs R1 and R3 |
| RC correlation | 200 worst within 250 ps; 90% of nets over 100 um within 8% | 191 of 200; 44.5% (fitted, not adopted) | run R1, runs/rc_fit.rst |
| margin table | every extracted failure under every earlier margin | fails: 6 of 7 above the clock-tree margin | run R1, runs/margin_table.rst |
| outline | 1.4:1, 46% of the open area | 2,269.64 x 1,621.12 um, 46.47% | RTL freeze, scripts/measure.sh on run R1 |
| scan | 8 chains, every flop | 8 chains of 1,375 to 1,376, 11,005 flops, 1 lockup; shift simulation passes | run R1, scripts/scan_shift.sh |
| four-state after reset | no unknown control output | passes, 3,009 cycles | scripts/four_state.sh |
| throughput | one symbol every 16 cycles | 16.0 cycles, 5.0 Msym/s | bench workload |
| latency | at most 100 symbols | 67.06 symbols (13.41 us) | bench workload |
| lanes | 6 to 8 | 8 | CAPS register, bench workload |
| cells | about 38,000 | 57,957 at synthesis | run S2 |
| coverage | 90% of lines and branches | 100% and 100% | run R1 sign-off |
| mutants | 26 of 30, 14 of 20 | passes (survivor 90 listed) | run R1 sign-off |

## Status

The block is not signed off, and the RTL is frozen at commit 3bfbd55. The
outline that the plan's utilization rule gives from the frozen netlist is a
die of 2,269.64 x 1,621.12 um (3,679,359 um2) with a core of 2,249.40 x
1,599.36 um (doc/specification.rst, Outline). Later RTL changes need a reason
from a report, a review or a failing test. The runs of this pass called for
none: their failures lie in the floorplan, clock tree and routing.

Closed: the specification, the reference model, the full RTL and the
testbench, coverage and mutants, the kit layer, both mode SDCs, the flow
from synthesis to GDS with its own floorplan, scan, clock structure, margins
and hand-off views (`make views`), `make signoff`, the scan shift, four-state
and measurement scripts, and the RC fit and margin-table tooling.

Open: run R1 reached GDS with the failures listed in signoff/pending. The
macros now sit on the met3 tracks (commit 254d353), which answers the pin-row
violations of R1, and the clock structure gives each SRAM clock pin a buffer
of its own. The clean-checkout run R3 with both stopped at global route on
one overflowing cell after 45 minutes of hold repair (runs/route_r3.rst), so
no `make signoff` run from a clean checkout has reached GDS yet. The
clock-tree margin of 0.3 ns is too small (margin table) and the RC fit
misses its targets. The track shift of the macros moves their top edges up
to 0.29 um off the 6.9 um global-route grid offset that the floorplan check
held before; the check now allows one met3 pitch there. The cell count is 52% above the planned 38,000 (see
runs/synthesis.rst).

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
| doc/ | specification, interface, design review |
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
