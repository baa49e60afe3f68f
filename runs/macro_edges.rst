.. ============================================================================
.. macro_edges.rst  Router markers at the SRAM side pin edges
.. ============================================================================

Run E2: SRAM side pin edges
===========================

1. Cause
--------

Turned by 90 degrees, each SRAM presents its signal pins as horizontal met4
stubs, 0.38 um wide and 1.06 um deep, on its west and east edges. The router
reaches a stub by a via3 from met3, and it puts that via on a met4 track or
half track, which repeat every 0.46 um across the stub. The macro carries a
met3 obstruction ring 0.62 to 0.76 um inside each edge, and its met4
obstructions begin 0.62 um inside. The via therefore has a window of 0.10 to
0.13 um inside the edge. Deeper, its met3 pad comes within the 0.3 um
spacing of the ring (met3 spacing and shorts), and its met4 jog into the gap
between stubs comes within 0.4 um of the wide met4 obstruction. Nearer, the
cut leaves the stub, and the met4 jog that replaces it overlaps the stub too
little.

In the floorplan of runs R1 to R5 the macros were placed in x without regard
to the met4 tracks. The access column stood 0.34 um inside the busier east
edges and 0.80 um inside the busier west edges (0.34 for its half track),
which gives the steady 90 to 102 markers per macro of run R4 at every edge
with many routed pins.

2. Test case
------------

``scripts/macro_edge_case.tcl`` builds one turned SRAM in a small die, joins
every side pin to a buffer 10 to 60 um beyond the edge, and routes it with
10 detailed-route iterations. It has no power grid and no other nets. The
markers read as those of run R4 (met3 and met4 spacing and shorts), at 136
to 138 a macro against 90 to 102 in the block. Table 1 gives the counts,
with the depth of the via3 column inside each edge.

.. table:: Table 1. Markers at one macro, 10 iterations

   =========  ========  ======================  ======================  =======
   macro      turn      column depth W/E (um)   markers W/E             total
   =========  ========  ======================  ======================  =======
   2 KB       MYR90     0.36 / 0.34             42 / 94                 136
   2 KB       MYR90     0.13 / 0.11             0 / 10                  10
   1 KB       MYR90     0.64 / 0.34             44 / 94                 138
   1 KB       MYR90     0.41 / 0.11             40 / 1                  41
   1 KB       R270      0.11 / 0.41             0 / 40                  40
   =========  ========  ======================  ======================  =======

Depths of 0.04 and 0.07 um left markers at about every pin, and depths of
0.17 to 0.34 um left spacing markers and shorts. Within the window, 1 to 10
markers remained, from met4 jogs whose inner edge lies 0.26 um inside.

3. Fix
------

``flow/macros.tcl`` now moves each macro by up to 0.23 um in x so that the
column lies 0.11 um inside the edge with more routed pins. The two depths of
a macro add up to its width modulo 0.46 um: 0.24 um on the 2 KB macro, so
both of its edges are in the window, and 0.06 um on the 1 KB macro, whose
other edge lands at 0.41 um. On the block every macro moves by -0.23 um.
The edges left outside the window are the east edges of ``u_mf_ram0`` and
``u_mf_ram1`` (33 routed pins each) and one routed pin on the west edge of
each BM RAM, and the floorplan warns of them (FLW-0934).

4. Not done
-----------

- The figures are of the test case only. The block with the fix is routed
  in run R6.
- No shift or track pattern was found for both edges of the 1 KB macro.
- The test case was checked by the router's own rule check only.

Run E3: router access at the side pin edges
===========================================

1. Cause
--------

The stubs lie on met4, the top routing layer, so the router gives their
access points no via of their own. It leaves each access point on met4 and
places the via3 at the first grid point on its way, and it does not charge
the via at the access point for the shapes near it. Two habits follow from
that.

- On an edge in the window, the router often steps along the access column
  by one met3 pitch (0.68 um) before its via3, to reach the met3 track of a
  neighbouring row. That wire ends 0.04 um into the rows of the macro's met4
  obstruction beside the stub, 0.36 um from it. Where the obstruction piece
  joins the wide inner obstruction over 3 um or more, 0.4 um applies and a
  met4 spacing marker remains. This is the source of the 1 to 19 markers at
  each busier edge, in the test case and in run R6 alike: every one of them
  in R6 spans 0.26 to 0.62 um inside the edge and 0.04 um in y. How often
  the router makes the step depends on where the logic lies, which is why
  the block shows more than the test case.
- On the far edge of a 1 KB macro, every access point lies 0.41, 0.53 or
  0.87 um inside the edge. The router takes the via3 at the access point,
  and its met3 pad comes within 0.02 um of the met3 ring, or it steps along
  the column into the met4 obstruction (spacing 0.06 um, and shorts).

The router's own obstructions are seen by the detailed router but not by
pin access, and the detailed router weighs them only against its other
costs. A partial overlap does not stop it, but a wire whose centre line
lies inside an obstruction is avoided.

2. Test case
------------

``scripts/macro_edge_case.tcl`` now sources ``flow/pin_edges.tcl`` before
routing unless ``EDGE_GUARD`` is 0. The positions are those of the block:
the 1 KB macro in R270 as ``u_mf_ram0`` (x 79.93, columns 0.11 west and
0.41 east), in MYR90 as the BM RAMs (x 79.63, 0.41 and 0.11), and the 2 KB
macro in MYR90 as ``u_alpha_ram`` (x 79.91, 0.13 and 0.11). Every run has
10 iterations. Table 2 gives the markers of each setting.

.. table:: Table 2. Markers at one macro, by setting, 10 iterations

   ==========  ======  ================================================  ===========
   macro       turn    setting                                           markers W/E
   ==========  ======  ================================================  ===========
   1 KB        R270    none                                              0 / 40
   1 KB        R270    met4 obstruction 0.20 to 0.62 um, 0.60 um gap     53 / 72
   1 KB        R270    met4 obstruction 0.20 to 0.62 um, 0.30 um gap     85 / 56
   1 KB        R270    met4 obstruction 0 to 0.62 um, 0.30 um gap        0 / 56
   1 KB        R270    as above, met3 obstruction 0 to 0.62 um on E      0 / 107
   1 KB        R270    met4 obstruction, met4 track 0.11 um inside E     0 / 0
   1 KB        MYR90   met4 obstruction, met4 track 0.11 um inside W     0 / 0
   2 KB        MYR90   none                                              0 / 10
   2 KB        MYR90   met4 obstruction                                  0 / 0
   2 KB        R270    met4 obstruction                                  0 / 0
   ==========  ======  ================================================  ===========

The gap is the distance kept free of the obstruction beside each stub. With
the obstruction starting 0.20 um inside, the steps along the 0.11 um column
overlap it by 0.06 um only, and the router shorts into it. From the edge
itself, it keeps every wire on the stub rows, and the busier edges are
clean. The met3 obstruction did not move the vias on the far edge, and
each of them became a short. The added track gives every stub on that edge
an on-track access point 0.11 um inside, as on the busier edges. The 1 KB
MYR90 case without the fix was not rerun; run E2 gives 40 / 1 for it.

3. Fix
------

``flow/pin_edges.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``
in ``flow/config_route.mk``) and changes nothing before that stage. On each
side pin edge of each turned macro it places met4 obstructions from the edge
to 0.62 um inside, broken over each stub and 0.30 um beyond its sides. On an
edge whose via3 column lies outside 0.10 to 0.13 um, it adds one met4 track
line 0.11 um inside the edge (``FLW-0936``). The line runs the whole height
of the die. On the block these are the east edges of ``u_mf_ram0`` and
``u_mf_ram1`` (one line at x 706.86) and the west edges of the BM RAMs
(lines at 789.98, 1272.98 and 1783.58), and 797 obstructions are placed.
The obstructions leave the first met4 track outside each edge too close to
be used beside them. The final report removes all router obstructions, as
in the stock flow, and neither the obstructions nor the track lines reach
the GDS.

4. Block
--------

The detailed route of the block was run again from the global route of run
R6 (``5_1_grt.odb`` of commit a8adefb, whose flow files match this one) with
the fix in place, 10 iterations on 3 threads. Table 3 gives the markers of
the router's report at each pin edge against run R6.

.. table:: Table 3. Router markers by pin edge, run R6 and run E3

   =============  ======  ==============  ==============
   macro          size    R6 W / E        E3 W / E
   =============  ======  ==============  ==============
   u_mf_ram0      1 KB    3 / 38          0 / 0
   u_mf_ram1      1 KB    6 / 42          0 / 0
   u_bm_ram0      1 KB    2 / 7           0 / 0
   u_bm_ram1      1 KB    3 / 12          0 / 0
   u_bm_ram2      1 KB    2 / 8           0 / 0
   u_bm_ram3      1 KB    3 / 10          1 / 0
   u_bm_ram4      1 KB    2 / 8           0 / 0
   u_alpha_ram    2 KB    15 / 7          0 / 0
   total                  168             1
   =============  ======  ==============  ==============

The met4 spacing count of the router's log shows the change from the first
iteration on (494 in R6, 20 in E3), and the run ended at 1 marker against
168. The one left is a met3 spacing marker at ``clk1`` of ``u_bm_ram3``, the
only routed pin on that edge::

   violation type: Metal Spacing
     srcs: inst:u_bm_ram3/u_macro net:u_bm_ram3/clksram_net27344
     bbox = (1273.0500, 544.1900) - (1273.4900, 544.4900) on Layer met3

The total wire length is 3,544,317 um (3,544,530 um in R6), and 581,601
vias (581,499). The antenna check after routing found 191 nets against 155
in R6.

5. Not done
-----------

- The block run stops after detailed routing. Fill, the final report and
  sign-off were not run on it, and its DRC and LVS are unchecked.
- The marker at ``u_bm_ram3`` was not traced to its shapes.
- The 36 more antenna nets were not looked into. The repair after detailed
  routing stays off (run R5).
- The added track lines run the whole height of the die, also through the
  logic above and below the columns. Their effect there was not measured.
- ``flow/pin_edges.tcl`` is not among the route stage inputs of the
  ``Makefile`` hash, so a change to it alone does not rerun the stage.
- The test case was checked by the router's own rule check only.

Run E4: SRAM clock pins on the clock tree's rule
================================================

1. Cause
--------

The detailed routes of runs R8 to R11 left three met3 spacing markers in
the router's report, at ``clk0`` of ``u_bm_ram1`` and ``u_mf_ram1`` and at
``clk1`` of ``u_bm_ram2``, and the ECO stage counts them again after each of
its incremental routes (18 in R11). The detailed route of R11 reported them as
follows, and its ECO report repeats the same three lines six times::

   violation type: Metal Spacing
     srcs: inst:u_bm_ram1/u_macro net:u_bm_ram1/clksram_net27619
     bbox = (1186.7500, 965.1100) - (1187.1100, 965.4100) on Layer met3
   violation type: Metal Spacing
     srcs: inst:u_bm_ram2/u_macro net:u_bm_ram2/clksram_net27629
     bbox = (1273.0500, 40.3100) - (1273.4900, 40.6100) on Layer met3
   violation type: Metal Spacing
     srcs: inst:u_mf_ram1/u_macro net:u_mf_ram1/clksram_net27651
     bbox = (309.7300, 965.1100) - (310.0900, 965.4100) on Layer met3

Each of these pins is a met4 stub on a side edge, and the router reaches it
by a via3 inside the edge, 0.11 um deep at ``u_bm_ram1`` and ``u_mf_ram1``
and 0.03 um at ``u_bm_ram2``, with a met3 wire leaving outward. The end of
that wire lies 0.26 um (0.18 um) inside the edge, and the macro's met3 ring
begins 0.62 um inside, which leaves a gap of 0.36 um (0.44 um). Each marker
box is exactly this gap. The gap is above the 0.30 um met3 spacing of the
technology LEF, but below the 0.60 um that the clock tree's rule
``CTS_NDR_3`` asks on met3 (0.30 um wide, twice the spacing).

Four of the 16 SRAM clock buffer paths are tapped at ``clknet_0_ram_clk``,
the root net of the ram_clk tree, which carries ``CTS_NDR_3``. Every net of
these four paths carries the rule as well, and no net of the other 12 does,
so ``insert_buffer`` gives each new net the rule of the net it splits. The
pin nets of the four paths are those of the three markers and ``clk0`` of
``u_alpha_ram``. The 2 KB macro's ``clk0`` is a met3 stub on its top edge,
which the router reaches on met3 with a tapered wire and no via, so it
leaves no marker. The other 12 pin nets have no rule and are reached in the
same way as the three, without a marker.

The markers belong to the router alone. The sign-off routing check holds
the technology LEF's rules and the drc deck the kit's, and both ask 0.30 um
on met3, so neither finds them.

2. Test case
------------

``scripts/macro_clock_case.tcl`` places one SRAM (the kit layer's run-time
LEF) and the clock buffer of one of its clock pins at their coordinates in
R11, in a die that starts at the origin as the block does, so that tracks,
sites and rows lie as in the block. Every other side pin is joined to a
buffer 10 to 60 um beyond its edge, as in run E2. The clock net gets a rule
with the values of ``CTS_NDR_3`` unless ``CLOCK_NDR`` is 0, and
``flow/pin_edges.tcl`` is sourced before routing. The global route has the
flow's layers and adjustments, and the detailed route has 10 iterations at
2 threads. The cases are listed in Table 4.

.. table:: Table 4. Clock pin cases, as placed in R11

   ===========  ======  ======  ====================  =====  ===========  ===================
   case         macro   turn    macro at (um)         pin    buffer       buffer at (um)
   ===========  ======  ======  ====================  =====  ===========  ===================
   u_bm_ram1    1 KB    MYR90   789.87, 514.91        clk0   clkbuf_16    1190.48, 965.60 MX
   u_bm_ram2    1 KB    MYR90   1272.87, 11.03        clk1   clkbuf_2     1264.08, 40.80 MX
   u_mf_ram1    1 KB    R270    309.47, 514.91        clk0   clkbuf_2     300.38, 965.60 MX
   u_alpha_ram  2 KB    MYR90   1764.43, 511.51       clk0   clkbuf_2     2139.46, 1204.96 MX
   ===========  ======  ======  ====================  =====  ===========  ===================

The block's database marks the SRAM clock pins CLOCK from synthesis on,
while a master read from the LEF alone marks them SIGNAL, as in the test
case of run E3. ``flow/pin_edges.tcl`` breaks its obstructions only around
SIGNAL stubs, so in the block the strip runs across both clock stubs. The
test case marks them CLOCK as well, and places 99 obstructions at a 1 KB
macro and 104 at the 2 KB macro, which add up to the 797 of R11's log.

With the flow of commit bc18383 and the rule on the clock net, the three
1 KB cases each end with one marker, with the rule, layer and box of R11 to
the last digit. Without the rule they end clean, and so does the 2 KB case
either way. Without the obstructions of ``flow/pin_edges.tcl`` the three
rule cases end with 52, 42 and 42 markers (94 of them on met4), as in run
E3 at the other side pins, and the clock net then takes a met4 jog that
shorts into or comes too near the macro's met4 obstruction instead. The
obstructions, the buffer's position and the pin's track are therefore not
the cause.

3. Fix
------

``flow/pin_edges.tcl`` now takes the rule off every net at a pin of a turned
macro before detailed routing, and names each such net in ``FLW-0937``. The
net is a few um long, from the buffer beside the pin, so the rule gains
nothing there, and the other nets of each buffer path keep it. In the block
these are the three nets of the markers and the ``clk0`` net of
``u_alpha_ram``. The ECO stage reads the router's database, in which the
rule is already off, and keeps it off.

Table 5 gives the router's markers at the end of each case with the flow of
commit bc18383 and with the fix. Wire length (1,397, 1,363, 1,422 and
1,333 um) and via count (432, 432, 432 and 431) are the same in every
column. The fix with the rule gives the routes of the case without the rule,
apart from two side pin nets of ``u_bm_ram1`` whose via3 sits 0.23 um
farther out, and the obstructions are unchanged.

.. table:: Table 5. Router markers of the clock pin cases, 10 iterations

   ===========  =====  ===================  ===================  =============
   case         pin    bc18383, with rule   fix, with rule       without rule
   ===========  =====  ===================  ===================  =============
   u_bm_ram1    clk0   1                    0                    0
   u_bm_ram2    clk1   1                    0                    0
   u_mf_ram1    clk0   1                    0                    0
   u_alpha_ram  clk0   0                    0                    0
   ===========  =====  ===================  ===================  =============

The log of the fixed ``u_bm_ram1`` case reads::

   [INFO FLW-0937] Net clock_net at u_macro/clk0 routed without its rule CTS_NDR_3.
   [INFO FLW-0936] Macro u_macro: via3 column 0.41 um inside the west edge, met4 track added at x 789.980 um.
   [INFO FLW-0935] 99 met4 obstructions at the SRAM side pin edges.

4. Block
--------

The fix was checked on R11's database after the ECO stage (``5_2_route.odb``)
by an incremental route at 2 threads, as the ECO stage routes: the new part
of ``flow/pin_edges.tcl`` alone was sourced after ``global_route
-start_incremental``, the wires of the four nets it named were destroyed, and
``global_route -end_incremental`` and ``detailed_route`` with 10 iterations
followed. The obstructions and track lines were those already in the
database. The same route with nothing changed was run for comparison. Table 6
gives both.

.. table:: Table 6. Incremental route of R11's database after the ECO stage

   ===================================  ===============  ===============
   figure                               unchanged        fix
   ===================================  ===============  ===============
   nets rerouted                        0                4
   violations, first iteration          171              149
   router markers at the end            3                0
   wire length (um)                     3,499,306        3,499,297
   vias                                 589,168          589,166
   ===================================  ===============  ===============

The three markers of the unchanged route have the boxes of R11. The route
with the fix ended with an empty report, and its log names the four nets::

   [INFO FLW-0937] Net u_alpha_ram/clksram_net27606 at u_alpha_ram/u_macro/clk0 routed without its rule CTS_NDR_3.
   [INFO FLW-0937] Net u_bm_ram1/clksram_net27619 at u_bm_ram1/u_macro/clk0 routed without its rule CTS_NDR_3.
   [INFO FLW-0937] Net u_bm_ram2/clksram_net27629 at u_bm_ram2/u_macro/clk1 routed without its rule CTS_NDR_3.
   [INFO FLW-0937] Net u_mf_ram1/clksram_net27651 at u_mf_ram1/u_macro/clk0 routed without its rule CTS_NDR_3.

5. Commands
-----------

The cases run from a checkout after ``make kit``. The flow of commit bc18383
is given to the script as a file of its own::

   git show bc18383:flow/pin_edges.tcl > build/pin_edges_bc18383.tcl
   for case in u_bm_ram1 u_bm_ram2 u_mf_ram1 u_alpha_ram; do
     CLOCK_CASE=$case CLOCK_TAG=${case}_before CLOCK_EDGES=build/pin_edges_bc18383.tcl \
       openroad -exit -no_init -threads 2 scripts/macro_clock_case.tcl
     CLOCK_CASE=$case CLOCK_TAG=${case}_after \
       openroad -exit -no_init -threads 2 scripts/macro_clock_case.tcl
     CLOCK_CASE=$case CLOCK_TAG=${case}_plain CLOCK_NDR=0 \
       openroad -exit -no_init -threads 2 scripts/macro_clock_case.tcl
   done
   grep -c "violation type" build/clock_case/*/drc.rpt

``CLOCK_GUARD=0`` leaves out ``flow/pin_edges.tcl``. Each case takes about
10 s.

6. Not done
-----------

- The flow was not run from the detailed route on with the fix, so fill, the
  final report, GDS and sign-off are unchecked, and so are timing and
  extraction of the four nets on the default rule.
- The block check was an incremental route of four nets, not the stage's
  full detailed route, and ran its own short script rather than the flow.
- In the block, the obstructions of ``flow/pin_edges.tcl`` run across the
  clock stubs (section 2), unlike in the test case of run E3. This was left
  as it is, and its effect was not measured.
- The clock tree procedures still give the root net's rule to every buffer
  path tapped there. Changing that would change the clock tree stage and all
  that follows it.
- The RC fit of ``scripts/rc_sta.tcl`` counts a clock net with a rule apart
  from the others, and the four nets now count as plain clock nets.
- The marker left in run E3, at ``clk1`` of ``u_bm_ram3``, spans the same
  gap as the one at ``u_bm_ram2`` (1273.05 to 1273.49 um in x) and is likely
  of the same kind. R6's database was not checked.
- The test case has no power grid, and it was checked by the router's own
  rule check only.
