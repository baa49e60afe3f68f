.. ============================================================================
.. first_grt.rst  First global route: density and channel congestion
.. ============================================================================

First global route
==================

1. Run
------

``make grt`` routed the placement of run P4 (commit c537466) globally on
met1 to met4, before the clock tree, with the layer adjustments of the
block's global-route hook, so that the macro channels could be judged on the
real netlist. ``flow/congestion.tcl`` writes the density map and the overflow
by region, and ``flow/congestion_image.py`` draws them (Figure 1, density on
the left and overflow on the right).

.. figure:: first_grt_congestion.png

   Figure 1. Placement density and global-route overflow, run G1.

2. Result
---------

The router reported no overflow anywhere. Table 1 gives the regions of the
macro channels and their mouths, west to east.

.. table:: Table 1. Overflow by region

   ========  ======  ======  =======  ==================
   region    x0 um   x1 um   y1 um    overflow (tracks)
   ========  ======  ======  =======  ==================
   channel    235.6   309.7   1004.4  0
   channel    707.2   790.1   1004.4  0
   channel   1187.6  1273.1   1004.4  0
   channel   1670.6  1764.7   1204.5  0
   channel   1764.7  1783.7    511.4  0
   channel   2181.2  2259.5   1204.5  0
   logic     n/a     n/a      n/a     0
   ========  ======  ======  =======  ==================

The logic band above the columns holds 50 to 70% density in most 34.5 um bins,
with a few bins near 85% in the matched-filter and BMU area. The channels
stay free of logic apart from the capture registers.

After the global route, with its parasitics and ideal clocks, the worst setup
slack is -1.12 ns and the TNS -57.94 ns, against -0.30 ns at detailed
placement, so the global-route margin must cover about 0.8 ns more than the
placement one. That margin is set with the clock tree in the next pass.

3. Release 1.1, run G2
----------------------

``make first-grt`` routed the placement of run P15 (commit 16b61f5, the
release 1.1 freeze) globally in the same way. The router needed its extra
iterations and finished with congestion: 51 global-route cells one track
over, at most two on a layer, which the rules of this stage do not allow.

.. figure:: congestion_g2.png

   Figure 2. Placement density and global-route overflow, run G2.

Table 2 gives the regions with overflow, taken from ``flow/congestion.tcl``.

.. table:: Table 2. Overflow by region, run G2

   ==============================  ======  ======  =======  =====  ==========  ========
   region                          x0 um   x1 um   y1 um    cells  horizontal  vertical
   ==============================  ======  ======  =======  =====  ==========  ========
   logic band                      n/a     n/a     n/a      12     10          2
   channel west of column D        1656.8  1750.9  1204.5   5      0           5
   column C, upper macro           1259.1  1656.6  994.7    10     6           4
   column D, upper macro           1750.6  2167.2  1194.6   9      5           4
   column D, lower macro           1769.7  2167.2  490.8    15     12          3
   ==============================  ======  ======  =======  =====  ==========  ========

The overflow lies along the top edge of column C's upper macro where it
meets the channel west of column D, in the gap between column D's two
macros beside the east channel, and at the foot of column D, not in the
body of the logic band, whose density stays under about 70% in most bins
(Figure 2). The three other columns and the channels A to C have none.
After this route, with its parasitics and ideal clocks, the worst setup
slack is -0.67 ns and the TNS -8.52 ns, against 0.00 ns at detailed
placement.

The outline keeps release 1.0's column gaps and channel widths, so the cause
is the routes that cross column D through its gap and pass the corner of
column C, which the smaller band now crowds. The gap and channel widths
were not changed in this run, and the global route after the clock tree,
with the flow's own layer settings, was not run. The miss is open for
closure, where the congestion map of this run sets the widths.

