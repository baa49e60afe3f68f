.. ============================================================================
.. integration.rst
.. Placing the detector in a chip as a hard macro
.. ============================================================================

=======================
cpmd Integration Notes
=======================

.. sectnum::
   :depth: 2

Overview
========

cpmd is placed in the chip as one flat hard macro on sky130hd, with its eight
SRAM macros inside. The die is 2,254.46 x 1,610.24 um, and the core of
2,234.22 x 1,588.48 um is inset 10.12 um from the east and west edges and
10.88 um from the north and south edges. The block has 190 signal pins on
the north and west edges and its supply pins on met5 at the east and west
edges. Its views are described in the cpmd Hand-off Views.

The figures are those of run R14, the hand-off layout of release 1.1
(commit b1623e8, ``runs/route_r14.rst``), unless a figure names another
source. Sign-off figures come from the run's
``build/signoff/cpmd/report.json``.

Clocks
======

The block has the two clocks of Table 1. ``axil_clk`` is divided from
``core_clk`` outside the block, and its rising edges must fall on every
other rising edge of ``core_clk`` with aligned waveforms. The clocks are
timed together, with no clock groups and no false paths between them
(cpmd Specification, section 7.1).

.. table:: Table 1. Clocks

   ==========  ==================  ==================  ======================================
   Clock       Mode func           Mode shift          Domain
   ==========  ==================  ==================  ======================================
   core_clk    12.5 ns (80 MHz)    40 ns (25 MHz)      datapath, control, SRAMs
   axil_clk    25 ns (40 MHz)      40 ns (25 MHz)      AXI4-Lite slave and register file
   ==========  ==================  ==================  ======================================

The top level must deliver ``core_clk`` and ``axil_clk`` to the block's
pins within 0.25 ns of each other, in either direction. The block's sign-off
assumes this limit, because ``constraints/cpmd_func.sdc`` adds it to the
uncertainty of every path between the two clocks (0.625 ns for setup and
0.30 ns for hold, against 0.375 ns and 0.05 ns within a clock). A larger
difference at the pins is not covered.

Inside the block the ``axil_clk`` tree is balanced to the mean ``core_clk``
insertion delay, so the top delivers both clocks with aligned edges. Table 2
gives the mean clock arrival at the registers and macro clock pins, from the
``clock_arrival_*`` figures of report.json in mode func (mode shift agrees
to within 1 fs). The port-register skew is the widest difference between a
port register's clock and that mean, from the ``port_skew`` items of the
sign-off ``clocks`` check.

.. table:: Table 2. Clock arrival by corner, run R14 sign-off

   ==============  ===============  ===============  ===============  ==================
   Corner          core_clk mean    axil_clk mean    axil minus core  core_clk port
                   (ns)             (ns)             (ns)             register skew (ns)
   ==============  ===============  ===============  ===============  ==================
   ss_100C_1v60    4.628            4.536            -0.092           0.387
   tt_025C_1v80    2.583            2.467            -0.116           0.203
   ff_n40C_1v95    1.713            1.636            -0.077           0.123
   ==============  ===============  ===============  ===============  ==================

``scripts/measure.sh`` reports the same means with the SDC's 5% late derate,
1.05 times the figures of Table 2 (4.859 ns for ``core_clk`` at ss). On
R14's sign-off parasitics it puts the ``core_clk`` sinks within 0.778 ns of
each other at ss, 0.425 ns at tt and 0.263 ns at ff
(``build/measure/clocks_*_func.tsv``). The port budgets of the cpmd
Interface (section 3) count from the mean arrival,
so a top path into or out of the block sees that mean as the block's clock
latency. The timing models carry the minimum and maximum clock tree paths
(cpmd Hand-off Views, section 4).

Resets
======

Both resets are active low and asynchronous at the pins, and each passes
through a two-flop synchronizer in its own domain. Either may change at
any time. Table 3 gives the minimum assertion lengths of the cpmd
Specification (section 7.3) and the cpmd Interface (section 9).

.. table:: Table 3. Resets

   ============  ==========  ==============================  ======================================
   Port          Domain      Minimum low time                Released to the logic
   ============  ==========  ==============================  ======================================
   core_rst_n    core_clk    4 cycles of core_clk, 50 ns     2 or 3 core_clk edges after the rise
   axil_rst_n    axil_clk    4 cycles of axil_clk, 100 ns    2 or 3 axil_clk edges after the rise
   ============  ==========  ==============================  ======================================

The lengths are stated for the functional clocks, and no length is stated
for mode shift. Each reset pin feeds only the first stage of its
synchronizer, which the SDC holds within 2.5 ns of the pin. The timing
models give each reset pin a setup arc to that stage and no hold arc, and
leave the 2.5 ns bound out (cpmd Hand-off Views, section 4).

Pin Map
=======

Signal pins lie on the north and west edges, in the groups of Table 4, in
the order of ``flow/pins.tcl``. Each stream runs valid, ready, last, then
data LSB first, from west to east, and the west edge runs from north to
south. North pins are 0.28 x 1.0 um and west pins 1.0 x 0.3 um, each at the
die edge and centred on a routing track. Section 11 gives every pin.

.. table:: Table 4. Pin groups

   ======  =====  ==============================  =====  =========  ========================
   Edge    Layer  Group                           Pins   Pitch      Extent
   ======  =====  ==============================  =====  =========  ========================
   north   met2   s_axis (sample stream)          35     3.68 um    x = 20.01 to 145.13 um
   north   met2   m_axis (LLR stream)             35     3.68 um    x = 2,109.33 to 2,234.45 um
   west    met3   s_axil, clocks, resets, scan    120    4.08 um    y = 1,590.18 to 1,104.66 um
   ======  =====  ==============================  =====  =========  ========================

Power
=====

The block's supply ports are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and
``vssd1`` pins and the standard cells' ``VPWR``, ``VPB``, ``VGND`` and
``VNB`` are joined to these two nets inside the block (``flow/pdn.tcl``), so
the top connects only ``VPWR`` and ``VGND``.

The grid has met1 rails, met4 straps and met5 straps. The met5 straps run
east and west across the core, 1.6 um wide at a pitch of 27.2 um for each
net, with each ``VGND`` strap 13.6 um above a ``VPWR`` strap. They reach the
east and west die edges, where ``flow/pdn_post.tcl`` places the supply pins
(Table 9), and the top joins them there with its own met5 grid.

Table 5 gives the power and static drop of the sign-off run. The drop is
computed with ideal supplies at the block's met5 pins, at tt_025C_1v80 and
1.80 V, against the limit of 3% per rail (54 mV) of
``signoff/cpmd.limits.toml``. The block's drop of 0.64% is about a fifth of
that limit. No chip-level drop budget is stated in the project's documents,
so the top must add the drop of its own grid up to the block's pins and
judge the sum against the chip's budget.

.. table:: Table 5. Power and drop, run R14 sign-off

   ===========================  ===================  ========================================
   Figure                       Value                Source in report.json
   ===========================  ===================  ========================================
   total power                  187.2 mW             power_mw, workload test, mode func, tt
   SRAM macros                  65.6 mW              macro_power_mw
   clock network                40.4 mW              clock_power_mw
   leakage                      0.085 mW             leakage_power_mw
   drop on VGND                 0.628%, 11.3 mV      check ir, drop/VGND
   drop on VPWR                 0.641%, 11.5 mV      check ir, drop/VPWR
   ===========================  ===================  ========================================

The SRAMs' power is what their Liberty states plus the 5 mW each of the
locked limits, and the activity comes from a simulation without cell delays,
so the report calls power and drop estimates. Dynamic drop is not measured.

Routing over the Block and Keep-outs
====================================

Signals inside the block are routed on met1 to met4 (``MIN_ROUTING_LAYER``
and ``MAX_ROUTING_LAYER`` of ``flow/config.mk``, and the top layer of
``signoff/cpmd.limits.toml``), clock nets on met3 and met4, and the grid
uses met4 and met5. The abstract therefore obstructs li1 and met1 to met4
over the outline and leaves met5 without an obstruction (cpmd Hand-off
Views, section 3). In R14's ``cpmd.lef`` the obstructions begin 5.11 um
above the south edge, and the abstract holds no shape below them.

Only met5 is left to the top. Its straps run east and west, with a free gap
of 12.0 um between core straps that falls to 1.8 um over the SRAM ends,
where the macro grid adds straps of its own (R14's ``cpmd.lef``). A top wire
can thus cross the block on met5 from west to east only, and no layer lets
it cross from north to south.

The halos and blockages of the block lie inside the die and ask nothing of
the top. They are the 10 um halo on the SRAM sides without pin rows
(``CPMD_HALO_UM`` of ``flow/config.mk``), the 2 um macro grid halo of
``flow/pdn.tcl`` and the soft channel blockages of ``flow/macros.tcl``. No keep-out around the
block's outline is required by any project document, and none was measured.

Scan
====

Every flop is on one of 8 scan chains, stitched by placement
(``flow/scan_stitch.tcl``). In mode shift ``scan_en`` and ``test_mode`` are
1 and both clocks run at 40 ns, and ``test_mode`` deselects every SRAM. In
mode func both are held at 0. Table 6 gives the chains of R14, as
``scripts/scan_shift.sh`` traced them from the final database
(``build/scan_shift/chains.json``).

.. table:: Table 6. Scan chains, run R14

   ==============  =========================  ===========  ======  =======  ==================
   Chains          Ports                      Flops each   Total   Lockups  Clocks
   ==============  =========================  ===========  ======  =======  ==================
   0               scan_in[0], scan_out[0]    1,404        1,404   0        core_clk
   1 to 6          scan_in[n], scan_out[n]    1,405        8,430   0        core_clk
   7               scan_in[7], scan_out[7]    1,405        1,405   1        core_clk, axil_clk
   ==============  =========================  ===========  ======  =======  ==================

The chains hold 11,239 flops, the 82 spare flops among them, and
a full load takes 1,405 shift cycles. Chain 7 passes from ``core_clk`` to
``axil_clk`` through one lockup latch (``sky130_fd_sc_hd__dlxtn_2``). R14's
shift simulation found no mismatch on any chain
(``build/scan_shift/shift.log``, 1,661 cycles). The scan ports have
16 ns of the 40 ns period outside the block in mode shift
(``constraints/cpmd_shift.sdc``) and 6.25 ns in mode func.

SRAM Model Limits
=================

The SRAM views of the kit limit what the block's timing can claim, as
Table 7 lists. The top sees these limits only through the block's timing
models, which hold no path inside the block.

.. table:: Table 7. SRAM model limits

   ==================================  ===============================================  ============================
   Limit                               Treatment in the block                           Source
   ==================================  ===============================================  ============================
   Liberty at tt_1p8V_25C only         read at every corner, cell delays derated 10%    constraints/cpmd_func.sdc
                                       (0.90 early, 1.10 late)
   0.04 ns max_transition on addr0,    removed in the flow's copy of the Liberty, so    kit/README.rst,
   addr1 and wmask0                    the SDC's 0.75 ns design limit binds the pins    signoff/cpmd.toml
   read access about 0.5 ns in         read paths timed with 3 ns read views on the     cpmd Specification,
   Liberty, 3 ns in the model          sign-off parasitics at ss by ``make signoff``,   section 6.5
                                       other slack through a macro is an estimate
   power from Liberty only             5 mW each in the drop analysis                   signoff/cpmd.limits.toml
   ==================================  ===============================================  ============================

SRAM timing at ss_100C_1v60 and ff_n40C_1v95 is therefore not measured, and
the block's slack at those corners rests on the derated typical view.

Views and Corners
=================

The GDS, abstract LEF, netlists, both mode SDCs and a Liberty model and SPEF
for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 are written by
``scripts/views.sh`` (``make views``). Their contents, corners and limits
are given in the cpmd Hand-off Views. R14's views come from the same
``6_final.odb`` as the pin map, whose SHA-256 ``cpmd.manifest`` records.

Open Items
==========

R14 passes the sign-off command with 28 checks passed and its release
bars with 29, and its figures are those of ``runs/signoff.csv``. Release
1.1 is not signed off, because three targets of the cpmd Specification
stay missed, each listed with its best figure and cause in
``signoff/pending`` and in the README's open items: the RC correlation
of the estimates before routing (``runs/rc_fit.rst``), the margin table
(``runs/margin_table.rst``) and the area targets at synthesis
(``runs/synthesis.rst``). None of them changes a figure of these notes.
Setup passes by 47 ps at ss_100C_1v60 in mode func, so the block leaves
little setup margin inside its own paths to the top, and the ``core_clk``
sinks spread over 0.778 ns at ss against the limit of 0.8 ns. A later run
can move the clock arrivals of Table 2, so the top must take its clock
figures from the views of the run that it integrates.

Pin Map Tables
==============

Table 8 lists every signal pin of R14 and Table 9 the supply pins. Both are
generated by ``scripts/pin_table.tcl`` from R14's ``6_final.odb`` (SHA-256
7dd3caa3...) with this command:

.. code-block:: sh

   PIN_DB=build/flow/results/sky130hd/cpmd/base/6_final.odb \
   PIN_TABLE=pin_table.rst PIN_TABLE_NUMBER=8 \
   openroad -no_init -exit scripts/pin_table.tcl

The position is the centre of the pin shape, and the index counts along the
edge in the order of section 4. Each met5 strap end carries two overlapping
pin shapes in the database, 1.6 um and 2.0 um deep.

.. table:: Table 8. Signal pins

   =====  ==================  ======  =====  =====  =====  =========  =========  ==============
   Order  Port                Dir     Edge   Index  Layer     x (um)     y (um)  Size (um)
   =====  ==================  ======  =====  =====  =====  =========  =========  ==============
       1  s_axis_tvalid       input   north      1  met2      20.010   1609.740  0.280 x 1.000
       2  s_axis_tready       output  north      2  met2      23.690   1609.740  0.280 x 1.000
       3  s_axis_tlast        input   north      3  met2      27.370   1609.740  0.280 x 1.000
       4  s_axis_tdata[0]     input   north      4  met2      31.050   1609.740  0.280 x 1.000
       5  s_axis_tdata[1]     input   north      5  met2      34.730   1609.740  0.280 x 1.000
       6  s_axis_tdata[2]     input   north      6  met2      38.410   1609.740  0.280 x 1.000
       7  s_axis_tdata[3]     input   north      7  met2      42.090   1609.740  0.280 x 1.000
       8  s_axis_tdata[4]     input   north      8  met2      45.770   1609.740  0.280 x 1.000
       9  s_axis_tdata[5]     input   north      9  met2      49.450   1609.740  0.280 x 1.000
      10  s_axis_tdata[6]     input   north     10  met2      53.130   1609.740  0.280 x 1.000
      11  s_axis_tdata[7]     input   north     11  met2      56.810   1609.740  0.280 x 1.000
      12  s_axis_tdata[8]     input   north     12  met2      60.490   1609.740  0.280 x 1.000
      13  s_axis_tdata[9]     input   north     13  met2      64.170   1609.740  0.280 x 1.000
      14  s_axis_tdata[10]    input   north     14  met2      67.850   1609.740  0.280 x 1.000
      15  s_axis_tdata[11]    input   north     15  met2      71.530   1609.740  0.280 x 1.000
      16  s_axis_tdata[12]    input   north     16  met2      75.210   1609.740  0.280 x 1.000
      17  s_axis_tdata[13]    input   north     17  met2      78.890   1609.740  0.280 x 1.000
      18  s_axis_tdata[14]    input   north     18  met2      82.570   1609.740  0.280 x 1.000
      19  s_axis_tdata[15]    input   north     19  met2      86.250   1609.740  0.280 x 1.000
      20  s_axis_tdata[16]    input   north     20  met2      89.930   1609.740  0.280 x 1.000
      21  s_axis_tdata[17]    input   north     21  met2      93.610   1609.740  0.280 x 1.000
      22  s_axis_tdata[18]    input   north     22  met2      97.290   1609.740  0.280 x 1.000
      23  s_axis_tdata[19]    input   north     23  met2     100.970   1609.740  0.280 x 1.000
      24  s_axis_tdata[20]    input   north     24  met2     104.650   1609.740  0.280 x 1.000
      25  s_axis_tdata[21]    input   north     25  met2     108.330   1609.740  0.280 x 1.000
      26  s_axis_tdata[22]    input   north     26  met2     112.010   1609.740  0.280 x 1.000
      27  s_axis_tdata[23]    input   north     27  met2     115.690   1609.740  0.280 x 1.000
      28  s_axis_tdata[24]    input   north     28  met2     119.370   1609.740  0.280 x 1.000
      29  s_axis_tdata[25]    input   north     29  met2     123.050   1609.740  0.280 x 1.000
      30  s_axis_tdata[26]    input   north     30  met2     126.730   1609.740  0.280 x 1.000
      31  s_axis_tdata[27]    input   north     31  met2     130.410   1609.740  0.280 x 1.000
      32  s_axis_tdata[28]    input   north     32  met2     134.090   1609.740  0.280 x 1.000
      33  s_axis_tdata[29]    input   north     33  met2     137.770   1609.740  0.280 x 1.000
      34  s_axis_tdata[30]    input   north     34  met2     141.450   1609.740  0.280 x 1.000
      35  s_axis_tdata[31]    input   north     35  met2     145.130   1609.740  0.280 x 1.000
      36  m_axis_tvalid       output  north     36  met2    2109.330   1609.740  0.280 x 1.000
      37  m_axis_tready       input   north     37  met2    2113.010   1609.740  0.280 x 1.000
      38  m_axis_tlast        output  north     38  met2    2116.690   1609.740  0.280 x 1.000
      39  m_axis_tdata[0]     output  north     39  met2    2120.370   1609.740  0.280 x 1.000
      40  m_axis_tdata[1]     output  north     40  met2    2124.050   1609.740  0.280 x 1.000
      41  m_axis_tdata[2]     output  north     41  met2    2127.730   1609.740  0.280 x 1.000
      42  m_axis_tdata[3]     output  north     42  met2    2131.410   1609.740  0.280 x 1.000
      43  m_axis_tdata[4]     output  north     43  met2    2135.090   1609.740  0.280 x 1.000
      44  m_axis_tdata[5]     output  north     44  met2    2138.770   1609.740  0.280 x 1.000
      45  m_axis_tdata[6]     output  north     45  met2    2142.450   1609.740  0.280 x 1.000
      46  m_axis_tdata[7]     output  north     46  met2    2146.130   1609.740  0.280 x 1.000
      47  m_axis_tdata[8]     output  north     47  met2    2149.810   1609.740  0.280 x 1.000
      48  m_axis_tdata[9]     output  north     48  met2    2153.490   1609.740  0.280 x 1.000
      49  m_axis_tdata[10]    output  north     49  met2    2157.170   1609.740  0.280 x 1.000
      50  m_axis_tdata[11]    output  north     50  met2    2160.850   1609.740  0.280 x 1.000
      51  m_axis_tdata[12]    output  north     51  met2    2164.530   1609.740  0.280 x 1.000
      52  m_axis_tdata[13]    output  north     52  met2    2168.210   1609.740  0.280 x 1.000
      53  m_axis_tdata[14]    output  north     53  met2    2171.890   1609.740  0.280 x 1.000
      54  m_axis_tdata[15]    output  north     54  met2    2175.570   1609.740  0.280 x 1.000
      55  m_axis_tdata[16]    output  north     55  met2    2179.250   1609.740  0.280 x 1.000
      56  m_axis_tdata[17]    output  north     56  met2    2182.930   1609.740  0.280 x 1.000
      57  m_axis_tdata[18]    output  north     57  met2    2186.610   1609.740  0.280 x 1.000
      58  m_axis_tdata[19]    output  north     58  met2    2190.290   1609.740  0.280 x 1.000
      59  m_axis_tdata[20]    output  north     59  met2    2193.970   1609.740  0.280 x 1.000
      60  m_axis_tdata[21]    output  north     60  met2    2197.650   1609.740  0.280 x 1.000
      61  m_axis_tdata[22]    output  north     61  met2    2201.330   1609.740  0.280 x 1.000
      62  m_axis_tdata[23]    output  north     62  met2    2205.010   1609.740  0.280 x 1.000
      63  m_axis_tdata[24]    output  north     63  met2    2208.690   1609.740  0.280 x 1.000
      64  m_axis_tdata[25]    output  north     64  met2    2212.370   1609.740  0.280 x 1.000
      65  m_axis_tdata[26]    output  north     65  met2    2216.050   1609.740  0.280 x 1.000
      66  m_axis_tdata[27]    output  north     66  met2    2219.730   1609.740  0.280 x 1.000
      67  m_axis_tdata[28]    output  north     67  met2    2223.410   1609.740  0.280 x 1.000
      68  m_axis_tdata[29]    output  north     68  met2    2227.090   1609.740  0.280 x 1.000
      69  m_axis_tdata[30]    output  north     69  met2    2230.770   1609.740  0.280 x 1.000
      70  m_axis_tdata[31]    output  north     70  met2    2234.450   1609.740  0.280 x 1.000
      71  s_axil_awvalid      input   west       1  met3       0.500   1590.180  1.000 x 0.300
      72  s_axil_awready      output  west       2  met3       0.500   1586.100  1.000 x 0.300
      73  s_axil_awaddr[0]    input   west       3  met3       0.500   1582.020  1.000 x 0.300
      74  s_axil_awaddr[1]    input   west       4  met3       0.500   1577.940  1.000 x 0.300
      75  s_axil_awaddr[2]    input   west       5  met3       0.500   1573.860  1.000 x 0.300
      76  s_axil_awaddr[3]    input   west       6  met3       0.500   1569.780  1.000 x 0.300
      77  s_axil_awaddr[4]    input   west       7  met3       0.500   1565.700  1.000 x 0.300
      78  s_axil_awaddr[5]    input   west       8  met3       0.500   1561.620  1.000 x 0.300
      79  s_axil_awaddr[6]    input   west       9  met3       0.500   1557.540  1.000 x 0.300
      80  s_axil_awaddr[7]    input   west      10  met3       0.500   1553.460  1.000 x 0.300
      81  s_axil_wvalid       input   west      11  met3       0.500   1549.380  1.000 x 0.300
      82  s_axil_wready       output  west      12  met3       0.500   1545.300  1.000 x 0.300
      83  s_axil_wdata[0]     input   west      13  met3       0.500   1541.220  1.000 x 0.300
      84  s_axil_wdata[1]     input   west      14  met3       0.500   1537.140  1.000 x 0.300
      85  s_axil_wdata[2]     input   west      15  met3       0.500   1533.060  1.000 x 0.300
      86  s_axil_wdata[3]     input   west      16  met3       0.500   1528.980  1.000 x 0.300
      87  s_axil_wdata[4]     input   west      17  met3       0.500   1524.900  1.000 x 0.300
      88  s_axil_wdata[5]     input   west      18  met3       0.500   1520.820  1.000 x 0.300
      89  s_axil_wdata[6]     input   west      19  met3       0.500   1516.740  1.000 x 0.300
      90  s_axil_wdata[7]     input   west      20  met3       0.500   1512.660  1.000 x 0.300
      91  s_axil_wdata[8]     input   west      21  met3       0.500   1508.580  1.000 x 0.300
      92  s_axil_wdata[9]     input   west      22  met3       0.500   1504.500  1.000 x 0.300
      93  s_axil_wdata[10]    input   west      23  met3       0.500   1500.420  1.000 x 0.300
      94  s_axil_wdata[11]    input   west      24  met3       0.500   1496.340  1.000 x 0.300
      95  s_axil_wdata[12]    input   west      25  met3       0.500   1492.260  1.000 x 0.300
      96  s_axil_wdata[13]    input   west      26  met3       0.500   1488.180  1.000 x 0.300
      97  s_axil_wdata[14]    input   west      27  met3       0.500   1484.100  1.000 x 0.300
      98  s_axil_wdata[15]    input   west      28  met3       0.500   1480.020  1.000 x 0.300
      99  s_axil_wdata[16]    input   west      29  met3       0.500   1475.940  1.000 x 0.300
     100  s_axil_wdata[17]    input   west      30  met3       0.500   1471.860  1.000 x 0.300
     101  s_axil_wdata[18]    input   west      31  met3       0.500   1467.780  1.000 x 0.300
     102  s_axil_wdata[19]    input   west      32  met3       0.500   1463.700  1.000 x 0.300
     103  s_axil_wdata[20]    input   west      33  met3       0.500   1459.620  1.000 x 0.300
     104  s_axil_wdata[21]    input   west      34  met3       0.500   1455.540  1.000 x 0.300
     105  s_axil_wdata[22]    input   west      35  met3       0.500   1451.460  1.000 x 0.300
     106  s_axil_wdata[23]    input   west      36  met3       0.500   1447.380  1.000 x 0.300
     107  s_axil_wdata[24]    input   west      37  met3       0.500   1443.300  1.000 x 0.300
     108  s_axil_wdata[25]    input   west      38  met3       0.500   1439.220  1.000 x 0.300
     109  s_axil_wdata[26]    input   west      39  met3       0.500   1435.140  1.000 x 0.300
     110  s_axil_wdata[27]    input   west      40  met3       0.500   1431.060  1.000 x 0.300
     111  s_axil_wdata[28]    input   west      41  met3       0.500   1426.980  1.000 x 0.300
     112  s_axil_wdata[29]    input   west      42  met3       0.500   1422.900  1.000 x 0.300
     113  s_axil_wdata[30]    input   west      43  met3       0.500   1418.820  1.000 x 0.300
     114  s_axil_wdata[31]    input   west      44  met3       0.500   1414.740  1.000 x 0.300
     115  s_axil_wstrb[0]     input   west      45  met3       0.500   1410.660  1.000 x 0.300
     116  s_axil_wstrb[1]     input   west      46  met3       0.500   1406.580  1.000 x 0.300
     117  s_axil_wstrb[2]     input   west      47  met3       0.500   1402.500  1.000 x 0.300
     118  s_axil_wstrb[3]     input   west      48  met3       0.500   1398.420  1.000 x 0.300
     119  s_axil_bvalid       output  west      49  met3       0.500   1394.340  1.000 x 0.300
     120  s_axil_bready       input   west      50  met3       0.500   1390.260  1.000 x 0.300
     121  s_axil_bresp[0]     output  west      51  met3       0.500   1386.180  1.000 x 0.300
     122  s_axil_bresp[1]     output  west      52  met3       0.500   1382.100  1.000 x 0.300
     123  s_axil_arvalid      input   west      53  met3       0.500   1378.020  1.000 x 0.300
     124  s_axil_arready      output  west      54  met3       0.500   1373.940  1.000 x 0.300
     125  s_axil_araddr[0]    input   west      55  met3       0.500   1369.860  1.000 x 0.300
     126  s_axil_araddr[1]    input   west      56  met3       0.500   1365.780  1.000 x 0.300
     127  s_axil_araddr[2]    input   west      57  met3       0.500   1361.700  1.000 x 0.300
     128  s_axil_araddr[3]    input   west      58  met3       0.500   1357.620  1.000 x 0.300
     129  s_axil_araddr[4]    input   west      59  met3       0.500   1353.540  1.000 x 0.300
     130  s_axil_araddr[5]    input   west      60  met3       0.500   1349.460  1.000 x 0.300
     131  s_axil_araddr[6]    input   west      61  met3       0.500   1345.380  1.000 x 0.300
     132  s_axil_araddr[7]    input   west      62  met3       0.500   1341.300  1.000 x 0.300
     133  s_axil_rvalid       output  west      63  met3       0.500   1337.220  1.000 x 0.300
     134  s_axil_rready       input   west      64  met3       0.500   1333.140  1.000 x 0.300
     135  s_axil_rdata[0]     output  west      65  met3       0.500   1329.060  1.000 x 0.300
     136  s_axil_rdata[1]     output  west      66  met3       0.500   1324.980  1.000 x 0.300
     137  s_axil_rdata[2]     output  west      67  met3       0.500   1320.900  1.000 x 0.300
     138  s_axil_rdata[3]     output  west      68  met3       0.500   1316.820  1.000 x 0.300
     139  s_axil_rdata[4]     output  west      69  met3       0.500   1312.740  1.000 x 0.300
     140  s_axil_rdata[5]     output  west      70  met3       0.500   1308.660  1.000 x 0.300
     141  s_axil_rdata[6]     output  west      71  met3       0.500   1304.580  1.000 x 0.300
     142  s_axil_rdata[7]     output  west      72  met3       0.500   1300.500  1.000 x 0.300
     143  s_axil_rdata[8]     output  west      73  met3       0.500   1296.420  1.000 x 0.300
     144  s_axil_rdata[9]     output  west      74  met3       0.500   1292.340  1.000 x 0.300
     145  s_axil_rdata[10]    output  west      75  met3       0.500   1288.260  1.000 x 0.300
     146  s_axil_rdata[11]    output  west      76  met3       0.500   1284.180  1.000 x 0.300
     147  s_axil_rdata[12]    output  west      77  met3       0.500   1280.100  1.000 x 0.300
     148  s_axil_rdata[13]    output  west      78  met3       0.500   1276.020  1.000 x 0.300
     149  s_axil_rdata[14]    output  west      79  met3       0.500   1271.940  1.000 x 0.300
     150  s_axil_rdata[15]    output  west      80  met3       0.500   1267.860  1.000 x 0.300
     151  s_axil_rdata[16]    output  west      81  met3       0.500   1263.780  1.000 x 0.300
     152  s_axil_rdata[17]    output  west      82  met3       0.500   1259.700  1.000 x 0.300
     153  s_axil_rdata[18]    output  west      83  met3       0.500   1255.620  1.000 x 0.300
     154  s_axil_rdata[19]    output  west      84  met3       0.500   1251.540  1.000 x 0.300
     155  s_axil_rdata[20]    output  west      85  met3       0.500   1247.460  1.000 x 0.300
     156  s_axil_rdata[21]    output  west      86  met3       0.500   1243.380  1.000 x 0.300
     157  s_axil_rdata[22]    output  west      87  met3       0.500   1239.300  1.000 x 0.300
     158  s_axil_rdata[23]    output  west      88  met3       0.500   1235.220  1.000 x 0.300
     159  s_axil_rdata[24]    output  west      89  met3       0.500   1231.140  1.000 x 0.300
     160  s_axil_rdata[25]    output  west      90  met3       0.500   1227.060  1.000 x 0.300
     161  s_axil_rdata[26]    output  west      91  met3       0.500   1222.980  1.000 x 0.300
     162  s_axil_rdata[27]    output  west      92  met3       0.500   1218.900  1.000 x 0.300
     163  s_axil_rdata[28]    output  west      93  met3       0.500   1214.820  1.000 x 0.300
     164  s_axil_rdata[29]    output  west      94  met3       0.500   1210.740  1.000 x 0.300
     165  s_axil_rdata[30]    output  west      95  met3       0.500   1206.660  1.000 x 0.300
     166  s_axil_rdata[31]    output  west      96  met3       0.500   1202.580  1.000 x 0.300
     167  s_axil_rresp[0]     output  west      97  met3       0.500   1198.500  1.000 x 0.300
     168  s_axil_rresp[1]     output  west      98  met3       0.500   1194.420  1.000 x 0.300
     169  core_clk            input   west      99  met3       0.500   1190.340  1.000 x 0.300
     170  core_rst_n          input   west     100  met3       0.500   1186.260  1.000 x 0.300
     171  axil_clk            input   west     101  met3       0.500   1182.180  1.000 x 0.300
     172  axil_rst_n          input   west     102  met3       0.500   1178.100  1.000 x 0.300
     173  scan_en             input   west     103  met3       0.500   1174.020  1.000 x 0.300
     174  test_mode           input   west     104  met3       0.500   1169.940  1.000 x 0.300
     175  scan_in[0]          input   west     105  met3       0.500   1165.860  1.000 x 0.300
     176  scan_in[1]          input   west     106  met3       0.500   1161.780  1.000 x 0.300
     177  scan_in[2]          input   west     107  met3       0.500   1157.700  1.000 x 0.300
     178  scan_in[3]          input   west     108  met3       0.500   1153.620  1.000 x 0.300
     179  scan_in[4]          input   west     109  met3       0.500   1149.540  1.000 x 0.300
     180  scan_in[5]          input   west     110  met3       0.500   1145.460  1.000 x 0.300
     181  scan_in[6]          input   west     111  met3       0.500   1141.380  1.000 x 0.300
     182  scan_in[7]          input   west     112  met3       0.500   1137.300  1.000 x 0.300
     183  scan_out[0]         output  west     113  met3       0.500   1133.220  1.000 x 0.300
     184  scan_out[1]         output  west     114  met3       0.500   1129.140  1.000 x 0.300
     185  scan_out[2]         output  west     115  met3       0.500   1125.060  1.000 x 0.300
     186  scan_out[3]         output  west     116  met3       0.500   1120.980  1.000 x 0.300
     187  scan_out[4]         output  west     117  met3       0.500   1116.900  1.000 x 0.300
     188  scan_out[5]         output  west     118  met3       0.500   1112.820  1.000 x 0.300
     189  scan_out[6]         output  west     119  met3       0.500   1108.740  1.000 x 0.300
     190  scan_out[7]         output  west     120  met3       0.500   1104.660  1.000 x 0.300
   =====  ==================  ======  =====  =====  =====  =========  =========  ==============

.. table:: Table 9. Supply pins

   =====  =====  =====  ======  ====  ==========  ============  ==========  ============  ============
   Net    Edge   Layer  Straps  Pins  Width (um)  Depth (um)    Pitch (um)  First y (um)   Last y (um)
   =====  =====  =====  ======  ====  ==========  ============  ==========  ============  ============
   VPWR   west   met5       58   116  1.600       1.600, 2.000  27.200            24.480      1574.880
   VPWR   east   met5       58   116  1.600       1.600, 2.000  27.200            24.480      1574.880
   VGND   west   met5       58   116  1.600       1.600, 2.000  27.200            38.080      1588.480
   VGND   east   met5       58   116  1.600       1.600, 2.000  27.200            38.080      1588.480
   =====  =====  =====  ======  ====  ==========  ============  ==========  ============  ============
