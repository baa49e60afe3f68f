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
PASS with 29 checks passed. Release 1.0 stays the block's hand-off until
release 1.1 signs off. Commits after bc18383 are release 1.1 work (section
Release 1.1).

Every run from R6 on, R11 included, used the fitted RC values of the kit
layer. Runs R9 and R10 signed off the flow before the second extracted ECO
round, with setup at +0.0017 ns, and R10 repeated R9 database for database
from a clean checkout. The RTL of release 1.0 is frozen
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
- The router's own report after release 1.0's ECO holds three met3
  markers at the clock pins of three 1 KB SRAMs, counted once per
  incremental route (18 in R11); sign-off finds none. The cause is the
  clock tree's spacing rule on those nets, and the flow now takes it off
  the nets at turned SRAM pins (runs/macro_edges.rst, E4), checked on the
  one-macro cases, a reroute of R11's database and the detailed route of
  release 1.1's run R12, which ended with no violation.
- Mutant 90 of the sign-off draw (tr_last stuck at 1) survives every bench
  test, since no port-level test can catch it. `make prove-mutant90` proves
  by k-induction that it changes no output of its unit (runs/mutants.rst,
  section 3); the sign-off draw still counts it as a survivor.
- The slow-net split buffers of the ECO lie up to 214 um from their net's
  midpoint on R11's database, and up to 205.7 um in release 1.1's run R12,
  because those midpoints lie over SRAMs; the ECO now reports the distance
  (runs/eco.rst, section 9). Placing them on the macro side toward the
  loads is not done.
- The netlist of release 1.0 has 57,957 cells at synthesis, 52% above the
  planned 38,000 (runs/synthesis.rst), and 72,373 placed cells with the
  buffers, diodes and taps of the flow, under the ceiling of 76,000.

The sign-off command is the installed `signoff`; no item is open on its
account, and signoff/pending has no row starting with 'tool:'.

## Release 1.1

Release 1.1 recovers standard-cell area by mapping sums to the kit's full
and half adders, adds spare cells for metal-only ECOs, and derives the
outline again from its netlist, with the function, ports, pin order,
memories, clocks, modes and targets of release 1.0. Its RTL is frozen at
commit 16b61f5. Closure and the release run are still to come, so the
figures below are work in progress, each from the run named beside it
(runs/README.rst).

| figure | release 1.0 | release 1.1 target | release 1.1 now | source |
|---|---|---|---|---|
| cells at synthesis | 57,957 | at most 46,000 | 46,054, missed by 54 | S10, 16b61f5 |
| standard-cell area at synthesis | 613,229 um2 | at most 575,000 um2 | 579,239 um2, missed by 4,239 | S10, 16b61f5 |
| placed timing at ss, func | -0.30 ns (P4) | within 5% of the period (-0.625 ns) | 0.00 ns, no failing endpoint (worst +0.01 in P15) | P15, 16b61f5; P16, 4dd7f66 |
| standard cells after global placement | 63,714 (R11) | below release 1.0, under 76,000 placed | 51,463 | P15 |
| spare cells | none | about 1% of the area | 984 cells in 82 groups, 6,464 um2 (0.99%) | P15 |
| outline | 2,269.64 x 1,621.12 um | plan's rule, 1.4:1 | 2,254.46 x 1,610.24 um, 3,630,222 um2, 1.4001:1, 45.66% at the start | P15, scripts/measure.sh |
| global-route overflow | 0 (G1, R8 to R11) | 0 | 0, with 3,853,753 um of wire (G2 had 51 cells one track over) | G3, 4dd7f66 |
| scan | 8 chains | 8 chains, spares included | 8 chains of 1,404 to 1,405, 11,239 flops, one loop per channel, shift passes | P16 |
| clock tree, global and detailed route | R11 | as release 1.0 | setup +0.792 ns at the tree, +0.046 ns after global route, hold +0.15 ns, no overflow, no router violation; the ECO stage stops with DRT-1231 | R12, 4dd7f66 |
| power, setup and hold, sign-off | R11 | as release 1.0, power below it | not run | closure |

The baseline (S3 and P5, the frozen RTL of release 1.0 with the adder map)
met both area targets but missed placed timing by 3.33 ns, in ripple chains
of full adders that Yosys's pre-mapping ABC pass creates (runs/synthesis.rst,
sections 1 and 2). The flow now maps the BMU, control and scaler without
that pass (flow/synth.tcl), and the RTL changes of runs/placement.rst,
section 4, brought placement within the bound. The global route of that
placement (G2) ended with 51 global-route cells one track over at the edges
of SRAM columns C and D. Its cause was scan links between the capture
registers of neighbouring channels and cells that the legalizer moved from
over a column to its far side. The flow now stitches each channel's flops as
one loop from its mouth and moves cells off the columns to the side their
nets need before legalization, and the same netlist and outline route with
no overflow (P16 and G3, runs/first_grt.rst, section 4, with the congestion
map and a picture of the placement by unit). The RTL changes that met
the placement bound added area, so the freeze netlist misses both area targets; the row
area_targets in signoff/pending holds the figures. The die-area goal of the
limits still holds release 1.0's outline, so a full sign-off of release 1.1
would fail that goal; the row cpmd:goals:die_area_um2 holds the new
figure until the goal moves.

The spare cells are placed in groups over the logic band and the west
strip and at each channel mouth (flow/spares.tcl), their flops on core_clk
and the scan chains. On the release 1.0 netlist they raised the core_clk
spread estimate at the clock tree from 0.480 to 0.612 ns (runs/spares.rst),
against 0.8 ns at sign-off. On release 1.1's placement (run R12, commit
4dd7f66) the estimate at the clock tree is 0.493 ns, and 0.537 ns on the
routed database before the ECO; closure must measure it after extraction
at every corner.

Run R12 took P16's build on through the clock tree (setup +0.792 ns, hold
+0.15 ns), the global route (no overflow, +0.046 ns after repair) and the
detailed route (no violation, none of release 1.0's three met3 markers),
then stopped in the ECO stage: its first incremental detailed route ended
with DRT-1231, no access point at the SRAM pin u_bm_ram1/u_macro/dout0[13]
(runs/route_r12.rst). The cause is not found yet, and the ECO stage with
extraction, fill and sign-off of release 1.1 belongs to closure.

### Rebuilding release 1.0

Release 1.0 is rebuilt from its commit, with the copy of the limits that it
carries:

    git checkout e219a12
    make signoff RUN=R11

Once the limits' die-area goal moves to release 1.1's outline, the lock
check of that checkout compares against the new limits and fails, while
every other check is judged on release 1.0's own copy.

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
commit 3d38014 it passed 8 of 8 steps in 23 min 43 s here with an empty
HOME, of which the placement took 21 min 55 s, and the landing run of
commit 0bb093e passed in 1,187 s. On commit 115deef it passed 8 of 8 here
in 27 min 28 s, beside a sign-off run. On commit 6b077dd, with release
1.1's freeze netlist, it passed 8 of 8 in 20 min 40 s (1,240 s) in a clean
clone with an empty HOME, of which the placement took 18 min 58 s; its
placed timing was WNS 0.00 ns, TNS 0.00 ns against the bound of -0.625 ns.
In a clone beside no lock the lock check reads N/A. On commit 4dd7f66,
with the channel scan loops and the cells moved off the SRAM columns, it
passed 8 of 8 in 24 min 51 s (1,491 s) the same way, and on commit
96acfeb, with the floorplan check's lockup fix, in 24 min 41 s (1,481 s),
with the placement in 22 min 29 s and placed timing again at WNS 0.00 ns.
The unchanged synthesis took 1 min 55 s there against 1 min 36 s on
6b077dd, and global placement 16 min 48 s against 13 min 58 s, while the
detailed placement with the new hook took 1 min 17 s against 1 min 23 s,
so the machine's speed, not the new placement steps, made the difference. `make` rebuilds every result from
committed files (`make finish` to GDS, `make views`, `make signoff`).
