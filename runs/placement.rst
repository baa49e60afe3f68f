.. ============================================================================
.. placement.rst  Placement runs and the RTL fixes they called for
.. ============================================================================

Placement
=========

1. Setting
----------

Each run took the full design at LANES = 8 through synthesis, the designed
floorplan, timing-driven global placement, resizing and detailed placement,
with 4 threads. Timing is setup at ss_100C_1v60 in mode ``func`` at 12.5 ns,
ideal clocks, wires estimated from placement, 0.375 ns uncertainty, 5% derates
and 10% on the typical-only SRAM views.

2. Runs
-------

The table lists the runs in order.

.. table:: Table 1. Placement runs (detailed placement, reg to reg)

   ====  =======  =========================================  ========  ========  =======
   run   commit   RTL and synthesis                          WNS (ns)  TNS (ns)  cells
   ====  =======  =========================================  ========  ========  =======
   P1    5e181de  first RTL, stock ABC, kit adder map        -6.47     -1,128    42,590
   P2    903bc32  BMU retimed, stock ABC, kit adder map      -4.06     -979      n/a
   P3    903bc32  BMU retimed, stock ABC, no adder map       -0.86     -3.08     63,172
   P4    c537466  leave term registered, flow of CI           -0.30     -0.42     62,874
   ====  =======  =========================================  ========  ========  =======

P1. The worst path started at the slot counter, decoded the forward state,
selected the predecessors' rotated references through four levels of mux and
entered the 8 x 12 branch-metric multiplier in one cycle::

   0.81    0.81 ^ u_ctrl/c[0]$_SDFFE_PP0P_/Q (sky130_fd_sc_hd__dfxtp_1)
   1.23    4.97 v u_bmu/_20535_/X (sky130_fd_sc_hd__mux4_2)
   1.26    8.12 v u_bmu/_24884_/SUM (sky130_fd_sc_hd__fa_1)
   ...
  -6.47   slack (VIOLATED)   u_bmu/product_q1[0][18]

Of 647 endpoints under the margin, 200 were in the matched-filter lanes, 75 in
the scaler and the rest in the BMU. The fixes, all in cpmd_bmu and all kept
bit-exact by the testbench: the state index is decoded a cycle early into a
register, each branch-metric and reference product is formed in two halves of
the 12-bit operand and summed in the next stage, and the cosine and sine
tables are looked up a stage before their multiplies (the loop bound leaves
the phase read four cycles of slack).

P2. The stage-0 path improved, but the worst paths were now ripple chains of
the kit's full adders, which the stock adder map puts into every sum::

   0.84    8.82 v u_bmu/_26342_/COUT (sky130_fd_sc_hd__fa_2)
   0.84    9.66 v u_bmu/_26341_/COUT (sky130_fd_sc_hd__fa_2)
   ... eight more ...
  -4.06   slack (VIOLATED)   u_bmu/leave_qs9[13]

P3. Without the adder map, ABC builds the adders from gates, and the matched
filter and scaler, which failed in P1 and P2, met timing. The cost is 40%
more cells for 10% more area (616,912 um2 against 559,226 at synthesis). The
remaining misses were the leave-term products, fed by the RAM word select,
and the stage-0 reference multiply behind a parity select that fans out to
every predecessor mux::

   1.06    1.06 ^ u_ctrl/f_ring[0]$_SDFFE_PP0P_/Q (sky130_fd_sc_hd__sdfxtp_4)
   0.56    3.07 ^ u_bmu/_21654_/X (sky130_fd_sc_hd__mux4_2)
   0.72    9.21 v u_bmu/_21942_/X (sky130_fd_sc_hd__maj3_2)

The leave term has slack in the survivor loop (it is needed five cycles after
the rotated reference), so commit 3bfbd55 registers the RAM word before its
products, which moves the base write from stage 10 to stage 11.

P4 is the flow that CI runs, with 8 threads: synthesis 57,957 cells, outline
2269.64 x 1621.12 um (1.4:1) from 46.0% of the open area, scan on all 11,005
flops in 8 chains of 1,375 or 1,376 with one lockup latch, global placement in
812 s. After detailed placement the worst setup slack is -0.30 ns and the TNS
-0.42 ns, inside the bound of -0.63 ns (5% of the period), and all 46 floorplan
checks pass. At global placement, before resizing, the worst slack was
-1.845 ns.

3. Not checked
--------------

These runs had no clock tree and no global route, so the margins, congestion
and hold are judged in later runs.

4. Release 1.1
--------------

Release 1.1 maps sums to the kit's full and half adders (runs/synthesis.rst,
section Release 1.1). Each run below went through the release 1.0 flow to
detailed placement at 8 threads unless the table says otherwise, with the
outline derived from its own netlist. From P12 on, the flow also inserts the
spare cells (runs/spares.rst). Failing endpoints are counted and sorted by
scripts/path_causes.tcl on the placed database.

.. table:: Table 2. Placement runs of release 1.1 (detailed placement, reg to reg)

   ====  ============  ==================================================  ========  ========  =======  =======
   run   commit        RTL and synthesis                                   WNS (ns)  TNS (ns)  failing  cells
   ====  ============  ==================================================  ========  ========  =======  =======
   P5    bc18383 (v)   frozen RTL, adder map (baseline)                    -3.33     -801      712      50,052
   P6    1795905 (v)   BMU without the pre-mapping ABC pass                -1.52     -122      186      49,651
   P7    8dab7f7       also control and scaler; branch select copies       -1.01     -26.7     60       49,949
   P8    8dab7f7 (v)   as P7, scaler with the pass, 4 threads              -1.11     -69.7     137      49,658
   P9    8dab7f7 (v)   copies declared in their generate blocks, 6 thr.    -0.96     -29.7     70       49,922
   P10   aedf91e       arrays packed, forward BM staging packed            -0.91     -34.1     71       49,061
   P11   aedf91e (v)   state copies decoded from a constant table          -1.30     -22.1     59       49,018
   P12   e6ae234 (v)   alpha read a stage ahead; spare cells               -1.09     -18.5     52       50,296
   P13   e6ae234       BMU holds its own copies (8), arrays 2-D packed     -0.69     -8.14     30       50,796
   P14   e6ae234 (v)   BMU copies by half word, Kogge-Stone ACS sums       -0.73     -7.46     26       50,956
   P15   16b61f5       stage-0 products with z in Booth digits (freeze)    0.00      0.00      0        51,463
   P16   4dd7f66       freeze; channel scan loops, cells off columns       0.00      0.00      0        51,463
   ====  ============  ==================================================  ========  ========  =======  =======

Commits marked (v) ran with a variant of the named commit: P5, P6 and P8
change only the synthesis settings, P9, P11 and P12 carry the RTL change of
their row before it was committed, and P14 carries the forward unit's adders
and the BMU's copies that were committed with P15. The cells column counts standard cells
after global placement, without taps and fill. P16 changes only the
placement flow (runs/first_grt.rst, section 4).

P5. The worst paths start at u_ctrl/f_ring[0], which synthesis merges with
f_par, and reach the BMU's 96 predecessor muxes through 1.9 to 2.3 ns of
buffers before the stage-0 product, whose last adder is a ripple of up to
nine full-adder carries. The cause of the ripples is the pre-mapping ABC
pass (runs/synthesis.rst, Table 5).

P6 to P9. With the BMU, control and scaler mapped without that pass, the
BMU's misses are its stage-0 products behind the predecessor selects, and
the forward unit's are its ACS sums behind the alpha mux. Copies of f_par
and f_first for each predecessor branch (P7) did not reach the netlist in
the BMU and forward unit: synthesis took them into the read ports of the
memories that it inferred for rot_ref_i/q and alpha and merged the
registers that memory mapping made. Packed arrays keep them (P10).

P11 and P12. The state copies were still merged, through the ROM that
synthesis makes of the forward_state case function, so the decoders read a
constant table. The forward unit's sums then failed by 1.20 ns, a 16-bit
sum mapped as up to eight full-adder carries after the 8:1 alpha mux. The
alpha mux moved into stage 1 (P12), which passed the forward unit but left
the BMU at -1.0 ns, with its copies in the control strip.

P13 to P15. The BMU loads its own copies beside its muxes. In P13 the
forward unit's sum, now fed by two registers, still missed by 0.64 ns as a
ripple of eight carries (9.2 ns), and the BMU's stage-0 selects by 0.59 ns.
P14 writes the four ACS sums as Kogge-Stone adders with a kept prefix level
and splits the BMU's copies by half word, which passes the forward unit but
leaves the BMU at -0.65 ns in the stage-0 products themselves (5.7 ns of
adder cells after the 1.7 ns mux). P15 takes z, which arrives early, in
radix-4 Booth digits, so that the late reference passes one select before
an adder tree of four rows, and clears a first slot's products through z.
P15 has no failing endpoint after detailed placement, at the cost of 1,250
cells and 3,000 um2 at synthesis (runs/synthesis.rst, section 4)::

   report_wns
   wns max 0.00
   report_tns
   tns max 0.00

The same database passes the floorplan check (51 checks, the spare checks
included), the scan shift simulation (8 chains of 1,404 to 1,405 flops,
11,239 scan flops) and the early sign-off (placement, constrained,
exceptions and sdc).
