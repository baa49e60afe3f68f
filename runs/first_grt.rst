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
closure, where the congestion map of this run sets the widths. Section 4
finds the cause and removes it without changing the widths.


4. Release 1.1, cause of G2's overflow and run G3
-------------------------------------------------

G2 repeated exactly: ``make first-grt`` on the build of the landing checks
of commit 6b077dd, whose netlist and placement flow are P15's, ended with
the same 51 cells, -0.67 ns and -8.52 ns, after all 50 of the router's extra
iterations, with 4,028,220 um of wire.

Cause
~~~~~

The router's congestion report names the nets in each overflowing cell.
Thirty-six of the 51 cells hold one net each in a cell of no capacity over
an SRAM: five nets that the router sent far round, such as a two-pin net
from a buffer in the channel west of column D (x 1,712, y 772 um) to the
band at (1,470, 1,330), routed east over the top of column D, down the east
channel, west through column D's gap and back up the channel. The other
15 lie one track over capacity in the mouth of the channel west of column D
(the row of column C's top edge, 993.6 to 1,000.5 um), in the gaps of
columns C and D, and along the die's bottom edge under columns C and D.

``scripts/channel_traffic.tcl`` counts, on the routed database, the nets
whose guides on met2 and met4 cross each channel's mouth row, by where the
net starts once buffers are traced back, and the scan links whose two flops
lie in different regions (runs/channel_traffic_g2.txt and
runs/channel_traffic_g3.txt hold its output for G2 and G3). On G2's
database it found two causes:

- Scan links across the columns. The stitching ran serpentine bands over the
  whole block, so that below the band each band linked capture registers of
  neighbouring channels: 35 links between two channels, each of which
  crosses an SRAM column through its gap, under it or over the mouths.
- Cells left over the columns. Global placement and the repair after it
  leave cells on the straight line of long nets, over the SRAMs: 310 of them
  in P15's resized placement, such as the buffers of the nets from column
  D's capture registers in the east channel to the forward unit in the band.
  The legalizer moves each to the nearest free row, which was often the
  channel west of column D, so that 16 of those nets crossed column D and
  then went up the west channel's mouth, which carried 186 nets against
  about 185 tracks (12 to 15 per cell on met2 and met4).

Fix
~~~

Both are fixed in the placement flow, with the outline, the column gaps and
the channel widths of release 1.0 unchanged:

- ``flow/scan_stitch.tcl`` takes the flops in each channel out of the bands
  and stitches them as one loop per channel, down its west half and up its
  east half, entered and left at the channel's mouth. The chains keep their
  balance (1,404 and 1,405 flops) and their single lockup latch.
- ``flow/detail_place_pre.tcl``, the hook before legalization, moves each
  cell over a column to the channel west or east of the column or to the
  band above it, whichever gives the least summed length to the other pins
  of its nets, counted around the columns (a connection between two points
  on either side of a column, both below its top, goes over the top). A
  chain of buffers over a column is placed from its ends inward, and every
  cell is then placed again twice with the others in their places.

Run G3
~~~~~~

P16 is P15's netlist placed with both fixes, and G3 its global route in the
same way as G2. The global placement is the same (51,463 cells,
723,251 um2). The hook moved 283 cells, 48 to the west, 162 to the east and
73 above their column. Detailed placement keeps WNS 0.00 ns and TNS 0.00 ns.
The router needed 12 of its extra iterations and finished with no overflow
anywhere, with 3,853,753 um of wire (4.3% less than G2). After the route,
with its parasitics and ideal clocks, the worst setup slack is -0.59 ns and
the TNS -11.72 ns, against -0.67 and -8.52 ns in G2.

.. table:: Table 3. Nets through the channel mouths and scan links, G2 and G3

   ====================================  ==========  ==========
   channel (west to east) or link        G2          G3
   ====================================  ==========  ==========
   west of column A, mouth nets          116 (2)     121 (0)
   west of column B, mouth nets          105 (11)    112 (0)
   west of column C, mouth nets          167 (8)     158 (0)
   west of column D, mouth nets          186 (16)    176 (9)
   east of column D, mouth nets          85 (5)      112 (0)
   scan links between two channels       35          1
   scan links, channel to band or strip  22          8
   ====================================  ==========  ==========

The figures in brackets are the nets that start in another channel. The east
channel now carries the nets of column D's capture registers up to the band
itself. The one remaining link between channels joins the loops of two
neighbouring channels at their mouths, over the top of column B.

.. figure:: congestion_g3.png

   Figure 3. Placement density and global-route overflow, run G3.

.. figure:: placement_p16.png

   Figure 4. Placement P16 by unit: standard cells coloured by the unit
   that holds them, SRAMs in dark blue (``make placement-image``).

.. include:: placement_p16_legend.rst

The global route after the clock tree, with the flow's own layer settings
and repair, was not run; it belongs to closure, like the setup slack after
global route.
