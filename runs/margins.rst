Setup margins by stage
======================

1. Use
------

Each stage before extraction carries a setup margin. At that stage every
endpoint whose slack is below the margin is listed, and an endpoint that fails
after extraction in any run must have been on the list of every earlier stage.
A margin that lets such an endpoint through is too small and is raised with a
new reason here.

The flow reads the placement margin as ``CPMD_PLACE_SETUP_MARGIN`` in
``flow/config.mk`` and writes the endpoints below it to
``reports/sky130hd/cpmd/base/3_3_place_margin.rpt`` after global placement.
Timing there is taken from the functional SDC with its 5% derates and 10% on
the SRAM views, at the clock period of 12.5 ns, so neither is part of the
margin.

2. Placement
------------

At global placement the clocks are ideal, wires are estimated from Steiner
trees with the layer RC of the kit, and cells are not yet legal. The margin
covers what changes from there to the extracted layout. Table 1 gives its
parts.

.. list-table:: Table 1. Setup margin at global placement
   :header-rows: 1

   * - Part
     - ns
     - Reason
   * - Clock tree skew
     - 0.30
     - The tree builder balances gated against free branches coarsely. On
       sky130hd, blocks of 17,000 cells showed 270 to 330 ps of skew, and
       every datapath unit of this block sits behind a clock gate.
   * - Routed wire against the estimate
     - 0.15
     - Nets through the macro channels take detours that a Steiner estimate
       does not see, and the longest paths cross the channels.
   * - Legalization and repair
     - 0.10
     - Detailed placement moves cells off their global positions, and
       repair buffers long and high-fanout nets after this stage.
   * - Hold repair
     - 0.05
     - Hold buffers on paths that also end at setup-critical endpoints.
   * - Total
     - 0.60
     -

3. Clock tree
-------------

After the tree the clocks are propagated, and wires are still estimated from
Steiner trees. The clock-tree hook repairs timing with the margin of 0.3 ns
(``CPMD_CTS_SETUP_MARGIN``) and then writes the endpoints still under it to
``4_1_cts_margin.rpt``. The margin is meant to cover the change from
placement-estimated to global-route parasitics. Table 2 gives that change in
runs G1 and R1.

.. table:: Table 2. Worst setup slack across the change to global-route parasitics

   ====  ==================================  ==========  ===================  ===========
   run   before global route                 WNS (ns)    global route (ns)    change (ns)
   ====  ==================================  ==========  ===================  ===========
   G1    detailed placement, ideal clocks    -0.30       -1.12                0.82
   R1    clock tree (run C2), propagated     +0.094      -0.834               0.93
   ====  ==================================  ==========  ===================  ===========

The global-route figures are taken before the repair of that stage. The two
runs compare the worst endpoint of each side, which is not the same
endpoint. On one endpoint the change is larger. ``u_bmu/metric2[3][7]``, the
worst endpoint at global route before repair in R1, had +0.353 ns after the
tree and -0.834 ns at global route, a change of 1.19 ns. G1 had no tree, so
the change comes from the wire estimate and not from the clock tree.

The repair at global route recovers most of the change. In R1 it brought the
worst slack from -0.834 ns to -0.064 ns by its own count. The estimate at the
end of the stage, after hold repair, legalization, incremental routing and
antenna repair, gives -0.238 ns. Timed again with the 4,581 antenna diodes
taken out, the same database gives -0.222 ns, so the diodes cost 0.016 ns
and the rest of the loss comes from the steps before them.

What the repair leaves is still larger than the margin. The repair after the
tree works until every endpoint that it can reach is above 0.3 ns, so the
list after the tree holds only the endpoints that it could not reach (one in
R1, with 30 more between 0.30 and 0.35 ns). Table 3 follows the endpoints
under the global-route margin back to the earlier lists.

.. table:: Table 3. Endpoints under the global-route margin in run R1

   ==========================================  =========  =================
   figure                                      failing    under 0.1 ns
   ==========================================  =========  =================
   endpoints at global route                   9          46
   on the clock-tree list (0.3 ns)             1          1
   on the placement list (0.6 ns)              7          23
   slack after the tree (ns)                   0.09-0.58  0.09-0.79
   loss from the tree to global route (ns)     0.27-0.65  0.23-0.72
   ==========================================  =========  =================

Slack after the tree is timed on the stored clock-tree database with
placement parasitics and the functional SDC, scan enable free, as the hook
times it. It agrees with the list written by the hook (+0.094 ns on
``u_bmu/ref_q6[11]``).

On these figures the margin of 0.3 ns is too small. For every endpoint that
failed at global route to be listed after the tree, the margin would have to
exceed 0.59 ns (``u_bmu/ref_q6[9]`` at +0.584 ns), and 0.80 ns to list all
46. A margin above the largest loss of any endpoint from the tree to the
extracted layout lists every later failure, whatever the repair after the
tree does, because an endpoint above it cannot reach zero. In R1 the loss to
global route alone, after its repair, reached 0.72 ns.

4. Global route
---------------

At global route the wires follow the router's guides, and the flow's repair
works to the margin of 0.1 ns (``CPMD_GRT_SETUP_MARGIN``, passed to the repair
as ``SETUP_SLACK_MARGIN``). The list is written in the global-route hook after
antenna repair, so it holds the endpoints under 0.1 ns on the database that
detailed routing starts from. The margin is meant to cover the difference
between the global-route estimate and extraction, and the detours that
detailed routing takes.

Neither part has been measured yet, because no run has reached a routed
database. The only figure so far is the wire length of run R1. The router
reported 4,715,204 um at global route and 3,457,623 um after five iterations
of detailed routing, with 1,140 violations left, so the routed wires are not
longer in total than the guides that the estimate is built on. That total
says nothing about single nets, and the estimate takes one capacitance per
unit length for each layer, whatever the neighbouring wires. The margin
table compares the list with the failures after extraction as soon as a
routed database exists.
