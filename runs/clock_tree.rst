.. ============================================================================
.. clock_tree.rst  Clock structure of the block, run C2
.. ============================================================================

Clock tree
==========

1. Run
------

Run C2 (commit 95fe278) built the clock trees of the placement of run P4
with the block's clock-tree hooks (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``, procedures in ``flow/clock_tree.tcl``). The stock tree
builder still builds each tree, and the hooks add the structure around it:

1. The 16 SRAM clock pins are taken off ``ram_clk`` before the tree is built
   and hung on the nearest leaf of the ``ram_clk`` register tree afterwards.
2. A clkbuf_16 is placed beside each clock pin on the west edge.
3. Each sink group (the ungated ``core_clk`` registers, the six gated clocks
   and ``axil_clk``) is brought to the latest ``core_clk`` group's mean
   insertion delay at ss_100C_1v60 by a chain of clkbuf_2 at the group's
   root, legalized and measured again in each of four rounds.
4. The functional SDC is read again with the tree marked built, and timing
   is repaired with the clock-tree setup margin of 0.3 ns and the hold
   margin of 0.15 ns.

2. Cause of the C1 figures
--------------------------

Run C1 had put ``core_clk`` at 6.3 ns of insertion and ``axil_clk`` at
1.27 ns. Of the 6.3 ns, 1.87 ns was the port itself: the buf_2 outside
driver of the SDC charged the 1.1 mm wire from the west pin to the root
buffer of the macro tree, and the root buffer took another 1.0 ns on that
slow edge. The paths between the two clocks then carried 5 ns of skew, which
is what the 2,284 hold buffers of C1 repaired. The clock pin buffer alone
brought the ``core_clk`` groups to 4.1 to 4.3 ns.

3. Result
---------

Table 1 gives the groups at ss_100C_1v60 with placement parasitics after the
hooks, before repair.

.. table:: Table 1. Insertion delay by sink group, run C2

   ==================  =====  ===========  =========  ========  ========
   group               sinks  before (ns)  mean (ns)  min (ns)  max (ns)
   ==================  =====  ===========  =========  ========  ========
   core_clk, ungated   1,594  4.240        4.242      4.135     4.431
   front_clk           943    4.284        4.283      4.109     4.403
   bmu_clk             3,637  4.330        4.330      3.901     4.478
   fwd_clk             1,918  4.131        4.334      3.960     4.448
   train_clk           876    4.294        4.292      4.159     4.339
   out_clk             1,711  4.245        4.243      4.142     4.377
   ram_clk with SRAMs  272    4.212        4.418      4.305     4.555
   axil_clk            71     1.166        4.295      4.279     4.301
   ==================  =====  ===========  =========  ========  ========

The chains hold 19 clkbuf_2 in all, 17 of them on ``axil_clk``. A
clkbuf_2 step is 0.17 to 0.21 ns once legalized, which sets the residue
between group means (0.18 ns at most). The spread inside a group is the tree
builder's and is largest on ``bmu_clk`` (0.58 ns over 3,637 sinks).

Table 2 compares the runs.

.. table:: Table 2. Clock tree runs

   =================================  ========  ========
   figure                             C1        C2
   =================================  ========  ========
   core_clk mean insertion (ns)       6.3       4.3
   axil_clk mean insertion (ns)       1.27      4.30
   setup WNS after repair (ns)        -1.45     +0.094
   setup TNS after repair (ns)        -3.16     0.00
   hold WNS after repair (ns)         +0.14     +0.15
   hold buffers                       2,284     769
   endpoints under the 0.3 ns margin  n/a       1
   =================================  ========  ========

The only endpoint under the margin is ``u_bmu/ref_q6[11]`` (+0.094 ns), a
reference register of the BMU whose path from the forward decisions crosses
two mux4 levels.

4. Open
-------

Three SRAM clock pins (``clk0`` of ``u_alpha_ram``, ``u_mf_ram0`` and
``u_mf_ram1``) hang on leaves 520 to 550 um away, since no ``ram_clk``
register sits on their side of the macro. Their slew was not measured in
this run. The clock gates' own clock pins arrive 1.8 to 2.6 ns before the
registers, which is the margin that the enable paths from ``u_ctrl`` give up.
Nothing here was checked at the fast corner.
