.. ============================================================================
.. route_r3.rst  Clean-checkout run R3, stopped at global route
.. ============================================================================

Run R3
======

1. Run
------

Run R3 was ``make signoff`` in a clean checkout of commit 254d353, with the
clock structure of run C3 (SRAM clock pins on buffers of their own, far
sinks split off slow leaves) and the macros on the met3 tracks. It stopped in
the global-route stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

2. Figures before the stop
--------------------------

Table 1 gives the stages at ss_100C_1v60 in mode ``func``.

.. table:: Table 1. Run R3 by stage

   ================================  ========  ========  =====  ============
   stage                             WNS (ns)  TNS (ns)  hold   hold buffers
   ================================  ========  ========  =====  ============
   detailed placement                -0.052    -0.09     n/a    n/a
   clock tree, after repair          +0.152    0.00      +0.14  969
   global route, before repair       -0.834    -59.5     n/a    n/a
   global route, after setup repair  -0.089    -0.1      n/a    n/a
   ================================  ========  ========  =====  ============

The first global route had no overflow (4.83 m of wire, 43.8% of the
capacity). The hold repair after it started from 259 endpoints, the worst
at the SRAM address pin ``u_mf_ram1/u_macro/addr0[3]`` (-0.347 ns), then at
the scan inputs of the capture registers (``u_alpha_ram/p1_rdata[0]``,
-0.22 ns). It ran for about 45 minutes. The incremental route after it left
a single cell in the logic band one track over its capacity, at (469, 1159)
um, and the flow stops on any overflow at that step.

3. Diagnosis
------------

Run R1, with the clock structure of run C2, needed 769 hold buffers at the
clock tree and 49 at global route. Hanging each SRAM clock pin on a buffer
fed from the net above its leaf (run C3) put that net's wire, up to 550 um,
ahead of the macro clock. With global-route parasitics this moved the macro
clocks against their address registers and gave the hold misses that the
repair then worked on. The capture registers' scan inputs took the rest.

4. Next
-------

The SRAM clock pins go back on a leaf of their own below the register leaf
nearest to them, and the repair at global route is run in the hook with an
incremental route that reports overflow instead of stopping on it. Neither
was tried in this session.
