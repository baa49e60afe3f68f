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
and the run that gave it. Runs are listed in runs/README.rst. The sign-off
figures are those of run R9, made by `make signoff RUN=R9
SIGNOFF_FLAGS=--record` in a clean checkout of commit a240e0a, from synthesis
to GDS and a full `signoff run` in both modes at every corner
(runs/route_r9.rst). Later commits change records, documents, the RC
analysis scripts, the landing checks and the hand-off SDC step only.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded in runs/signoff.csv | run R9 |
| setup, both modes, every corner | slack >= 0 at 12.5 ns | +0.0017 ns at ss (func) | run R9, extracted |
| hold, both modes, every corner | slack >= 0 | +0.148 ns at ff | run R9, extracted |
| clock-pin slew at tt | at most 150 ps | 120 ps | run R9 |
| port skew, core_clk | at most 0.5 ns | 0.321 ns at ss | run R9 |
| axil_clk against core_clk insertion | within 0.25 ns | -0.190 ns at ss, -0.156 at tt, -0.096 at ff | run R9, scripts/measure.sh |
| core_clk insertion and spread | at most 5.0 ns and 0.8 ns | 4.728 ns and 0.695 ns at ss | run R9, scripts/measure.sh |
| routing | clean | clean (sign-off routing check) | run R9 |
| DRC, LVS | clean | clean | run R9 |
| antennas | none | none | run R9 |
| electrical slew | at most 0.75 ns | no pin over; worst 0.62 ns at ss (SRAM address pin) | run R9 |
| power, IR drop | drop within 3% | 193.6 mW; 0.64% | run R9 |
| global-route overflow | none | 0 | run R9 |
| RC correlation | 200 worst within 250 ps; 90% of nets over 100 um within 8% | 187 of 200; 44.6% (kit values); best of three attempts 182 and 69.4% | run R8, runs/rc_fit.rst |
| margin table | every extracted failure under every earlier margin | passes, no endpoint fails after extraction | run R9, `make margin-table` |
| outline | 1.4:1, 46% of the open area | 2,269.64 x 1,621.12 um, 46.45% at the start | RTL freeze, scripts/measure.sh on run R9 |
| scan | 8 chains, every flop | 8 chains of 1,375 to 1,376, 11,005 flops, 1 lockup; shift simulation passes | run R9, scripts/scan_shift.sh |
| four-state after reset | no unknown control output | passes | run R9, scripts/four_state.sh |
| throughput | one symbol every 16 cycles | 16.0 cycles, 5.0 Msym/s | run R9, bench workload |
| latency | at most 100 symbols | 67.06 symbols (13.41 us) | run R9, bench workload |
| lanes | 6 to 8 | 8 | CAPS register, bench workload |
| cells | about 38,000 | 57,957 at synthesis; 72,370 placed (ceiling 76,000) | runs S2, R9 |
| coverage | 90% of lines and branches | 100% and 100% | run R9 sign-off |
| mutants | 26 of 30, 14 of 20 | passes | run R9 sign-off |

## Status

The block is signed off: `make signoff` from a clean checkout gives SIGNOFF
PASS in both modes at every corner with the fitted RC values in place, and
the scan shift, four-state, measurement and margin-table scripts pass (run
R9). The RTL is frozen at commit 3bfbd55. The outline that the plan's
utilization rule gives from the frozen netlist is a die of 2,269.64 x
1,621.12 um (3,679,359 um2) with a core of 2,249.40 x 1,599.36 um
(doc/specification.rst, Outline).

Closed: the specification, the reference model, the full RTL and the
testbench, coverage and mutants, the kit layer with the fitted layer RC of
run R6, both mode SDCs, the flow from synthesis to GDS with its own
floorplan, scan, clock structure, SRAM pin buffers, pin-edge obstructions,
the ECO stage on extracted parasitics (runs/eco.rst), margins and the margin
table rebuilt by every `make signoff`, hand-off views with stand-alone SDCs
(`make views`, doc/views.rst), integration notes (doc/integration.rst), and
`make signoff` from a clean checkout to SIGNOFF PASS (run R9).

Open:

- RC correlation: the fitted values give 44.6% of nets over 100 um within
  8% of extraction against 90%, and 187 of the 200 worst endpoints within
  250 ps. Three attempts did not reach either target (runs/rc_fit.rst,
  section 7), and the row rc_correlation in signoff/pending holds the figure
  and the cause.
- Setup passes by 1.7 ps at ss. The ECO's last round on extracted
  parasitics reached +0.052 ns on its own estimate of the rerouted nets, and
  the route gave back 0.05 ns.
- The router's own report of the ECO counts 15 markers, which the sign-off
  routing and drc checks do not find.
- The netlist has 57,957 cells at synthesis, 52% above the planned 38,000
  (runs/synthesis.rst), and 72,370 placed cells with the buffers, diodes
  and taps of the flow, under the ceiling of 76,000.
- Release 1.0 is not marked yet: it needs `make signoff` from a clean
  checkout of the release commit itself.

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
commit 3d38014 it passed 8 of 8 steps in 23 min 43 s with an empty HOME, of
which the placement took 21 min 55 s. `make` rebuilds every result from committed files
(`make finish` to GDS, `make views`, `make signoff`).
