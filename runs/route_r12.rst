.. ============================================================================
.. route_r12.rst  Run R12: release 1.1's placement through the clock tree,
..                global and detailed route, to the ECO stage
.. ============================================================================

Run R12
=======

1. Run
------

R12 is ``make eco`` in the clean clone of commit 4dd7f66 whose landing
checks passed, at 8 threads, continuing from that build's placement P16
(release 1.1's freeze netlist, runs/first_grt.rst, section 4). It ran the
clock tree, the global route with its repair, and the detailed route with
the flow of release 1.0, and stopped in the ECO stage (section 5). It was
run to learn, before closure, how the release 1.1 placement behaves in the
later stages and whether two fixes made for release 1.0's flow defects hold
in a full run. Figures are setup at ss and hold at ff in mode ``func`` on
the flow's estimates unless a line says otherwise. Nothing after the
detailed route (extraction, fill, sign-off) ran.

2. Clock tree
-------------

The clock tree stage took 12 min 54 s. After its repair, setup is +0.792 ns
with 4 endpoints under the 0.80 ns margin of this stage, and hold +0.15 ns,
with 1,797 hold buffers. Table 1 gives the clock groups after the repair,
as the flow's clock report prints them.

.. table:: Table 1. Clock groups after the clock-tree repair, ss, run R12

   ======================  ======  ========  ========  ========  ==========
   group                   sinks   mean ns   min ns    max ns    spread ns
   ======================  ======  ========  ========  ========  ==========
   gate:core_clk           6       2.774     2.422     3.001     0.579
   u_ram_gate.u_cell       272     5.030     4.854     5.165     0.311
   u_fwd_gate.u_cell       1993    4.984     4.827     5.183     0.356
   core_clk (ungated)      1677    4.921     4.700     5.193     0.494
   u_out_gate.u_cell       1711    5.060     4.929     5.127     0.198
   u_bmu_gate.u_cell       3713    4.980     4.822     5.157     0.335
   u_train_gate.u_cell     876     4.984     4.869     5.081     0.211
   u_front_gate.u_cell     943     4.982     4.877     5.099     0.222
   axil_clk                71      5.060     5.050     5.074     0.024
   ======================  ======  ========  ========  ========  ==========

Over all core_clk register groups the sinks lie between 4.700 and 5.193 ns,
a spread of 0.493 ns at this stage, against 0.480 ns in R11 and the 0.612 ns
that run SP4 estimated for the release 1.0 netlist with the spares
(runs/spares.rst, section 5). The ungated group, which holds the spare
flops, spans 0.494 ns (0.338 in R11, 0.502 in SP4). The spread after
extraction, which the 0.8 ns bound judges, was not measured.

3. Global route
---------------

The global route with the flow's own layer settings, after the clock tree,
took 31 min 29 s and ended with no overflow on any layer, with 4,213,443 um
of wire. Before its repair setup was -0.14 ns (TNS -0.15 ns). The repair
inserted 66 buffers on 61 nets and resized 65 cells for slew, resized 12
cells, swapped pins on 11 and inserted 3 buffers for setup, and added 25
hold buffers, which left setup at +0.046 ns, with one endpoint under the 0.10 ns margin of this
stage, and hold at +0.15 ns.

4. Detailed route
-----------------

The detailed route took 27 min 55 s and ended its fifth iteration with no
violation; the router's report (5_route_drc.rpt) is empty. Before routing,
``flow/pin_edges.tcl`` took the clock tree's rule CTS_NDR_3 off the three
nets at turned SRAM clock pins that carried it in this tree (clk0 of
u_alpha_ram, u_mf_ram0 and u_mf_ram1). R11's detailed route had left three
met3 markers at such pins (runs/macro_edges.rst, run E4), so this is the
first full run with that fix and it shows none. The antenna check after the
route found 52 nets (70 pins) for the ECO stage to repair.

5. ECO stage
------------

The ECO stage read the routed database and reported, before its changes::

   ECO figures, before: setup_slow 0.166 setup_fast 2.161 hold_slow 0.551
   hold_fast 0.125 slew_slow 5 cap_slow 0 slew_fast 0 cap_fast 0
   clock_slew 0.259 clock_over 10 spread 0.537 antennas 52

with core_clk sinks at ss between 4.591 and 5.128 ns (0.537 ns against the
stage's 0.700 ns aim). It split 45 slow nets at their midpoints, 15 of them
over a macro, with split buffers up to 205.7 um from their net's midpoint
(214.4 um in R11, runs/eco.rst, section 9), cloned two clock leaves, and
inserted 70 antenna diodes and 4 antenna buffers. Its first incremental
detailed route then stopped with::

   [ERROR DRT-1231] Pin u_bm_ram1/u_macro/dout0[13] does not have access point

about 30% into its first iteration, and the stage ended with that error. No
ECO database was written. The cause was not looked into in this run: the
pin lies on the busy east edge of u_bm_ram1, where the ECO's antenna diodes
and split buffers may have been legalized beside the pin row, and the
incremental route may also lose the access points of a net that it did not
touch. The ECO stage is closure's, and this stop is open there.

6. What was not done
--------------------

No extraction, fill, GDS, hand-off views or sign-off ran on this build, so
no figure here is a sign-off figure. The ECO stage was not rerun after the
error.
