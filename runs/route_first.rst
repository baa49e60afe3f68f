.. ============================================================================
.. route_first.rst  First global and detailed route, run R1
.. ============================================================================

First route
===========

1. Run
------

Run R1 took the clock-tree database of run C2 (commit 95fe278) through
``make grt`` and the flow's detailed route on met1 to met4 with 8 threads.
Global route carries the 0.1 ns setup margin of ``flow/config_route.mk``,
and antennas are repaired in ``flow/grt_post.tcl`` with a ratio margin of
30%.

2. Global route
---------------

The router needed three passes of its congestion iterations, and it took
the non-default rule off the root nets of ``core_clk``, ``bmu_clk`` and
``fwd_clk`` between them::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk
   Total          1133795        484697           42.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4715204 um

Before the last pass, about 1,070 overflowing cells had no horizontal
capacity. They lay where nets reach the SRAM pin rows on the macro edges.

Table 1 gives the timing at ss_100C_1v60 in mode ``func`` through the stage.

.. table:: Table 1. Global route of run R1

   ==============================================  ========  ========  =====
   step                                            WNS (ns)  TNS (ns)  hold
   ==============================================  ========  ========  =====
   clock tree, placement parasitics (run C2)       +0.094    0.00      +0.15
   global route parasitics, before repair          -0.834    -64.9     n/a
   after repair_design and repair_timing           -0.07     -1.1      n/a
   after antenna repair (4,581 diodes)             -0.238    -0.93     +0.14
   ==============================================  ========  ========  =====

The repair at global route met 378 violating endpoints. The drop of 0.93 ns
from the clock-tree stage to the global route is the same as the 0.8 ns
seen in run G1, so it comes from the parasitics estimate and not from the
tree. After repair, 46 endpoints are under the 0.1 ns margin. The antenna
repair found 754 nets over 70% of the limit and left 27, which detailed
routing repairs again.

3. Detailed route
-----------------

Detailed routing stalled::

   [INFO DRT-0199]   Number of violations = 43335.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1335.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 1056.      (iteration 10)
   Viol/Layer        met1   met3   met4
   Metal Spacing        3    185    694
   Short                0     26    148

Of the violations, 861 lay between an SRAM and a net at its pin rows. The
SRAM signal pins are met4 stubs 0.38 um wide on a 0.68 um pitch. On the
turned macros these are horizontal stubs on the pin edges, which are reached
by via3 from met3. The macros had been placed 0.15 or 0.29 um off the met3
tracks, so the via3 pads stood into the space of the next stub. The run was
stopped in iteration 11.

4. Fix
------

``flow/macros.tcl`` now moves each macro up by less than one met3 pitch
until its 106 met4 stubs lie on met3 tracks (0.11 to 0.29 um, commit
254d353). The address pins of each macro are met3 stubs on the other edges,
reached by via2 from met2, whose 0.46 um pitch cannot match their 0.68 um
pitch. They may account for the met3 violations, which were not resolved
here.

5. Not checked
--------------

Timing, antennas and DRC after detailed routing were not reached in this
run. The database was routed again for five iterations only, to try the
later stages on it.
