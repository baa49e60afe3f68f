.. ============================================================================
.. rc_fit.rst  Layer RC fit against extraction, first pass
.. ============================================================================

Layer RC fit
============

1. Method
---------

Every parasitics estimate of the flow, from placement to global route,
takes its wire and via values from the kit layer's ``rc.tcl``. Today that
file holds the platform's values (``platforms/sky130hd/setRC.tcl``). The
fit replaces them with per-layer and per-cut values that bring the
global-route estimate of this block onto its extraction at the max RC
corner, where the flow times setup.

``scripts/rc_fit.sh`` runs the fit and the correlation in one pass, with two
threads. Its steps are listed below.

1. The routed database is extracted with OpenRCX at the slow and typical
   corners, with the PDK's calibre rules and cut resistances, in the same
   session script as the hand-off views. A folder of existing SPEFs can be
   given instead.
2. The routed database is timed at ss_100C_1v60 with the slow SPEF and the
   functional SDC, read with the clock tree built.
3. The global-route database is estimated (``estimate_parasitics
   -global_routing``) once for each routing layer, with that layer at
   1 fF/um, its upper cut at 1 ohm and every other value at zero. Because
   the estimator is linear in these values, the SPEF that it writes gives
   each net's length on that layer and its count of that cut, as the
   estimator itself sees them. These figures must reproduce the estimate
   with the platform values to 0.2%, or the fit stops.
4. ``scripts/rc_fit.py fit`` fits the capacitance per um of each layer to
   the extracted net capacitance, coupling included, and the resistance per
   um of each layer and the resistance of each cut to the sum of the
   extracted resistors of the net. Nets shorter than 20 um of routed length
   are left out, since pin access dominates them. The fit weights each net
   by its relative error, limits outliers with Huber weights, and keeps
   every value at or above zero. A layer or cut that carries less than 0.2%
   of the routing keeps the platform value. The capacitance fit is also made
   on every second net and judged on the others, to show that it holds on
   nets that it has not seen.
5. The global-route database is estimated and timed again with the fitted
   values.
6. ``scripts/rc_fit.py correlate`` compares both estimates with extraction
   and ends with ``rc_fit: PASS`` or ``rc_fit: FAIL`` and the cause.

The correlation uses the targets of Table 1. A net counts by its length in
the routed database, and endpoints are matched by pin name, because routing
adds diodes and buffers that the global-route database does not have.

.. table:: Table 1. Correlation targets

   ==================  ==========================================================  ==============
   figure              population                                                  target
   ==================  ==========================================================  ==============
   wire capacitance    nets over 100 um, slow corner                               90% within 8%
   setup slack         200 worst extracted endpoints, ss_100C_1v60, mode ``func``  all within 250 ps
   ==================  ==========================================================  ==============

The script fails on a missing tool, database or report, on any line of a
SPEF, length table or timing report that it cannot read, on a routed net
over 100 um that the extraction lacks, on more than 1% of such nets absent
from the global route, and on any of the 200 endpoints without a
global-route slack.

2. Platform values
------------------

Table 2 gives the cut resistances of the platform against the PDK's typical
values (``res_typical__cap_typical.spice``), which the extraction uses at
every corner. The platform's via3 and via4 values are about a ninth and a
sixty-fifth of the PDK's.

.. table:: Table 2. Cut resistance, ohm

   =====  ========  ======
   cut    platform  PDK
   =====  ========  ======
   mcon   9.249     9.3
   via    4.5       4.5
   via2   3.369     3.41
   via3   0.377     3.41
   via4   0.0058    0.38
   =====  ========  ======

3. Run R1
---------

The fit used run R1 (commit 95fe278): the global route
``build/flow/results/sky130hd/cpmd/base/5_1_grt.odb`` and its detailed
route of 12 iterations, which left 1,054 router violations at the SRAM pin
rows (First route, section 3). Extraction took 24 s a corner. The command
was::

   scripts/rc_fit.sh -n R1 -r build/flow/results/sky130hd/cpmd/base/5_2_route.odb -o build/rc

Table 3 gives the fitted values at the max RC corner beside the platform's.

.. table:: Table 3. Fit of run R1

   =====  ==========  ========  ======  ===========  =========
   layer  global um   C stock   C fit   R stock      R fit
   =====  ==========  ========  ======  ===========  =========
   met1   1,256,237   0.1724    0.1276  0.8929       1.5458
   met2   1,064,308   0.1362    0.1424  0.8929       1.5390
   met3   874,540     0.2150    0.2221  0.1567       0.2503
   met4   380,467     0.1481    0.2064  0.1567       0.2434
   mcon   275,405     n/a       n/a     9.2491       4.6412
   via2   40,916      n/a       n/a     3.3688       1.8249
   via3   11,882      n/a       n/a     0.3766       3.4544
   =====  ==========  ========  ======  ===========  =========

C is in fF/um, R in ohm/um and ohm per cut. li1, met5, via and via4 carry
too little of the routing and keep the platform values. The global route
puts 1.54 times the detailed route's length on met1, so the fitted met1
capacitance per um stands below the extracted one (0.187 fF/um).

Table 4 gives the correlation.

.. table:: Table 4. Correlation with extraction, run R1

   ===========================================  ========  ========  ========
   figure                                       target    stock     fit
   ===========================================  ========  ========  ========
   nets over 100 um, wire C within 8%, slow     90%       38.5%     44.5%
   same, typical                                90%       42.7%     56.1%
   total C within 8%, typical                   n/a       60.9%     75.2%
   200 worst endpoints within 250 ps            200       163       191
   largest slack difference (ns)                0.25      0.588     0.496
   mean slack difference (ns)                   n/a       0.123     0.063
   WNS at global route (ns)                     n/a       -0.238    -0.163
   WNS after extraction (ns)                    n/a       -0.195    -0.195
   ===========================================  ========  ========  ========

Both targets are missed, with the stock values and with the fit::

   rc_fit: FAIL, fit: 44.5% of nets within 8% at slow, 90% needed; 9 of the 200 worst endpoints differ by more than 250 ps

The largest slack differences are at the data pins of ``u_bm_ram4`` and
``u_bm_ram2`` (up to 0.50 ns), where the nets reach the pin rows that the
detailed route of R1 left with violations. Per-net capacitance spreads
widely on both sides (5 to 95% of the ratio over 0.37 wide), which one value
a layer cannot remove, since the global route's layer lengths differ from
the detailed route's net by net. The fit was therefore not written to
``kit/rc_fit.tcl``, and the kit keeps the platform values.

4. Checks of the tooling
------------------------

The tooling was run on the R1 global route against a stand-in for
extraction. The stand-in is the global-route estimate with a known set of
values, near the PDK's (met1 to met4 at 0.20, 0.18, 0.23 and 0.17 fF/um,
and the PDK's cut resistances of Table 2). The fit must return exactly
those values, and it did, to the four digits of the file. With them, 100%
of the nets over 100 um are within 8%, and none of the 200 endpoints
differs in slack.
The layer geometry reproduced the estimate with the platform values to
5e-6. Each run of the estimate took about 35 s, and the fit and the
correlation about 10 s each.

The same run shows how strongly the slack depends on these values. The
known set, with 7 to 32% more capacitance per layer than the platform's and
via3 at 3.41 ohm, moves the global-route worst slack from -0.238 ns to
-0.754 ns and the TNS from -0.93 ns to -45.9 ns.

Table 5 lists the bad inputs that the checks were seen to fail on.

.. table:: Table 5. Bad inputs

   ======================================================  ==============================================================
   bad input                                               result
   ======================================================  ==============================================================
   slow SPEF without the 26,791 nets of ``u_bmu``          FAIL, 2429 routed nets over 100 um are missing, exit 1
   platform values judged against the known set            FAIL, 4.0% of nets within 8%, 200 of 200 endpoints over 250 ps
   endpoint report with one line changed                   FAIL, unparsed endpoint, with its line number, exit 1
   global-route database given as the routed one           FAIL, the database has no detailed routing, exit 1
   routed database missing                                 FAIL, missing or empty file, exit 1
   ======================================================  ==============================================================

5. Not checked
--------------

The following stay open after the fits of runs R1 and R6:

- Only the max RC corner is fitted. The fast corner's hold estimate uses the
  same values, so it sees more capacitance and resistance than min RC
  extraction.
- The clock nets are fitted together with the signal nets, although 44 of
  the 1,144 clock nets of R1 carry the clock tree's non-default rule, which
  the estimator does not model. The correlation reports the clock nets in a
  column of their own.
- The total capacitance at the typical corner uses the slow corner's pin
  capacitance.
- The resistance fit uses each net's sum of resistors, which is not the
  resistance that any one sink sees.
- The placement estimate (``set_wire_rc -signal``) takes the length-weighted
  mean of the fitted layers. It is not correlated, and placement's Steiner
  lengths are shorter than global-route lengths, so the placement margin
  must be checked again once the fit is in the kit.
- A routed database with open DRC violations carries shorts and detours
  that the extraction includes.

6. Run R6 and adoption
----------------------

The fit was made again on run R6 (commit a8adefb), whose detailed route left
152 router markers against R1's 1,054. The reference is the slow-corner
SPEF that sign-off extracted from R6's final database, given to the script
with ``-p``. The command was::

   scripts/rc_fit.sh -n R6 -g R6/5_1_grt.odb -r R6/6_final.odb -p R6/signoff/cpmd/parasitics -o build/rc_r6

It took 3 min 30 s. Its output ``rc_fit.tcl`` was copied unchanged to
``kit/rc_fit.tcl``, from which ``kit/make_kit.tcl`` generates the kit's
``rc.tcl``, so every run from commit 4265ff0 on estimates with these values.
Table 6 gives them.

.. table:: Table 6. Fit of run R6

   =====  ==========  ========  ======  ======  ========  ======
   layer  global um   C stock   C fit   C drt   R stock   R fit
   =====  ==========  ========  ======  ======  ========  ======
   met1   1,287,610   0.1724    0.1303  0.1880  0.8929    1.5822
   met2   1,112,978   0.1362    0.1429  0.1754  0.8929    1.5399
   met3   858,387     0.2150    0.2217  0.2337  0.1567    0.2469
   met4   397,628     0.1481    0.2058  0.2057  0.1567    0.2523
   mcon   275,330     n/a       n/a     n/a     9.2491    4.5654
   via2   40,556      n/a       n/a     n/a     3.3688    1.8503
   via3   12,579      n/a       n/a     n/a     0.3766    2.5083
   =====  ==========  ========  ======  ======  ========  ======

Units are those of Table 3. C drt is the capacitance fitted on the detailed
route's own lengths. li1, met5, via and via4 keep the platform values.

Table 7 gives the correlation of R6. The fitted values bring the slack of
the worst endpoints close to extraction (mean bias -0.06 ns against
-0.20 ns with the platform values), but the capacitance target is still
missed, so ``rc_fit.sh`` ends with::

   rc_fit: FAIL, fit: 45.3% of nets within 8% at slow, 90% needed; 1 of the 200 worst endpoints differ by more than 250 ps

.. table:: Table 7. Correlation with extraction, run R6

   ===========================================  ========  ========  ========
   figure                                       target    stock     fit
   ===========================================  ========  ========  ========
   nets over 100 um, wire C within 8%, slow     90%       38.7%     45.3%
   same, typical                                90%       43.4%     54.5%
   total C within 8%, slow                      n/a       58.5%     65.3%
   200 worst endpoints within 250 ps            200       110       199
   largest slack difference (ns)                0.25      0.521     0.254
   mean slack difference, bias (ns)             n/a       -0.204    -0.060
   WNS at global route (ns)                     n/a       -0.053    0.120
   WNS after extraction (ns)                    n/a       0.137     0.137
   ===========================================  ========  ========  ========

The worst endpoints by difference are the ``u_ctrl/slot_gain`` registers,
whose global-route slack is 0.25 ns lower than extracted. The capacitance
spread per net (5 to 95% of the ratio over 0.37 wide) remains the cause of
the missed capacitance target, as in R1. The targets themselves are open.

7. Run R8: where the estimate parts from extraction
---------------------------------------------------

Run R8 (commit abc848a) was estimated with the R6 values of Table 6, which
are called the current values below. As in section 6, paths under ``R8/``
name the run's results folder and its sign-off SPEFs. The correlation of
the current values and a fresh fit on R8 were made with::

   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -o build/rc_r8
   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -c kit/rc_fit.tcl -o build/rc_r8_kit

The fresh fit reaches 42.3% of nets within 8% and 189 of the 200
endpoints, against 44.6% and 187 with the current values, so a refit alone
changes nothing. Every figure of sections 7.1 and 7.2 comes from
``scripts/rc_where.py``, which sets the estimator's own lengths by layer
(the tagged estimates of step 3 in section 1) beside the wires of the
routed DEF, the guides and the slow-corner SPEF::

   scripts/rc_where.py --def R8/6_final.def --guide R8/route.guide \
     --spef R8/signoff/cpmd/parasitics/ss_100C_1v60.spef \
     --features build/rc_r8/features --extracted build/rc_r8/extracted \
     --estimate stock=build/rc_r8/stock --estimate current=build/rc_r8_kit/checked \
     --nets-out build/rc_r8/where_nets.txt

The DEF reader reproduces the routed lengths of ``report_wire_length`` to
1.1%. The population is the 8,272 nets over 100 um of routed length, and
``where_nets.txt`` holds one line per net.

7.1 Length and layer
~~~~~~~~~~~~~~~~~~~~

Table 8 compares the estimator's length by layer with the detailed route.

.. table:: Table 8. Wire length by layer, run R8, nets over 100 um

   =====  ===========  =========  =====  ======  =======  ======
   layer  estimate um  routed um  ratio  net 5%  net 50%  net 95%
   =====  ===========  =========  =====  ======  =======  ======
   met1   794,272      556,653    1.427  0.993   1.580    6.390
   met2   830,033      872,933    0.951  0.634   0.949    1.271
   met3   737,109      718,520    1.026  0.750   1.015    1.935
   met4   352,592      336,709    1.047  0.890   1.022    1.688
   all    2,714,006    2,484,814  1.092  0.999   1.088    1.395
   =====  ===========  =========  =====  ======  =======  ======

The surplus on met1 is not routing. For every cell pin the estimator adds a
wire from the pin to the centre of its gcell (6.9 um) on the layer above
the pin, which is met1 for the li1 pins of the cells. Measured from the pin
access points of the DEF, these wires total 283,182 um, more than the whole
surplus of the estimate over the routed length (229,192 um). The detailed
route itself spends little on pin access, since its met1 stubs of up to
1.5 um at the pins are under 5% of a net's length. Table 9 gives the
distributions.

.. table:: Table 9. Pin wires, pin access and coupling, run R8, nets over 100 um

   ===============================================  =====  =====  =====
   figure                                           5%     50%    95%
   ===============================================  =====  =====  =====
   estimator pin wire per cell pin, um              2.33   3.47   4.57
   pin wire share of the estimated length           0.010  0.104  0.344
   estimated length less pin wires, over routed     0.831  0.973  1.081
   met1 pin-access stubs, share of routed length    0.000  0.009  0.049
   coupling share of extracted C                    0.291  0.448  0.633
   extracted C per routed um, fF/um                 0.163  0.197  0.231
   track use of other routed nets along the net     0.180  0.331  0.459
   track use of other nets' guides along the net    0.272  0.604  0.831
   ===============================================  =====  =====  =====

Track use is the routed length of the other nets in each 6.9 um bin of the
net's layer, over the bin's track length, weighted by the net's length in
the bin. Extracted capacitance per um follows it (correlation +0.61). The
guides' use, which is known at global route, follows it less closely
(+0.44 with capacitance per um, +0.54 with the routed track use).

7.2 Which factor
~~~~~~~~~~~~~~~~

The logarithm of estimate over extraction splits exactly into three terms:
the estimated over routed length, the mean capacitance per um of the
estimated layers over that of the routed layers, and the extraction over a
layer fit on the routed lengths (met1 to met4 at 0.1946, 0.1708, 0.2322 and
0.2051 fF/um). Table 10 gives each term's share of the variance, as its
covariance with the total over the total's variance, so the shares add to
100%.

.. table:: Table 10. Share of the variance of log(estimate/extraction), run R8

   =================================================  =======  =======
   term                                               stock    current
   =================================================  =======  =======
   standard deviation of the total                    0.144    0.123
   length, estimated over routed                      59.3%    34.5%
   of it, estimated length less pin wires             3.4%     29.4%
   of it, pin wires                                   55.9%    5.1%
   layer mix, C per um of estimated over routed       15.5%    28.8%
   extraction over the routed-layer fit               25.1%    36.7%
   =================================================  =======  =======

With the platform values the pin wires explain most of the spread. The
current values absorb them on average, which is why their met1 value
(0.1303 fF/um) lies far below the routed one, and the spread then comes in
nearly equal parts from the layer assignment, which differs net by net
(Table 8), from the routed length, and from the scatter of the extraction
per um. That last term is the largest, and it bounds every model built on
lengths alone. Table 11 shows the bound with models fitted on the even nets
and judged on the odd ones.

.. table:: Table 11. Models of extracted wire C, run R8, odd nets over 100 um

   ==========================================  =========  ======  ======  ======
   model                                       within 8%  5%      50%     95%
   ==========================================  =========  ======  ======  ======
   estimated layers                            53.9%      0.835   0.984   1.213
   estimated layers, pin term                  59.0%      0.858   0.985   1.211
   estimated layers by guide use               60.9%      0.827   0.988   1.193
   estimated layers by guide use, pin term     68.0%      0.870   0.989   1.178
   routed layers                               77.3%      0.907   0.991   1.160
   routed layers by guide use                  87.4%      0.915   0.997   1.091
   routed layers by routed track use           88.7%      0.934   0.995   1.112
   ==========================================  =========  ======  ======  ======

Even the routed lengths, taken layer by layer, put only 77% of the nets
within 8%, and a density term is needed to come near 90%. The estimated
layers get 54% when fitted on the nets that are judged, and 68% with a pin
term and the guides' use. The 90% target is therefore out of reach of any
per-layer value set, whatever the fit.

Table 12 gives the same ratio by net class with the current values. The
median lies between 0.92 and 0.95 in every signal class, so classes by
length or pin count explain little of the spread. The clock nets, whose
estimated length is 1.26 times the routed one, lie near 1.0.

.. table:: Table 12. Estimate over extraction by net class, run R8, current values

   ====================  =====  =========  =====  =====  =====  ============
   class                 nets   within 8%  5%     50%    95%    length ratio
   ====================  =====  =========  =====  =====  =====  ============
   signal, 100-200 um    3,009  42.4%      0.762  0.931  1.139  1.121
   signal, 200-500 um    3,477  45.3%      0.772  0.926  1.116  1.077
   signal, 500-1000 um   842    42.4%      0.722  0.923  1.140  1.019
   signal, over 1000 um  192    41.1%      0.776  0.947  1.191  1.015
   signal, 2 pins        1,662  42.2%      0.729  0.930  1.146  1.019
   signal, 3-5 pins      1,684  46.9%      0.757  0.932  1.112  1.042
   signal, over 5 pins   4,174  43.0%      0.776  0.925  1.128  1.151
   clock                 752    53.5%      0.859  1.012  1.225  1.260
   ====================  =====  =========  =====  =====  =====  ============

The length ratio is the median of estimated over routed length.

Short nets carry the rest of the story. Table 13 gives the ratio for every
net by routed length. The 42,062 nets under 20 um, whose capacitance is
mostly pin wire, are estimated at 1.53 times their extracted total with the
current values, while the nets over 100 um are at 0.94. Six nets in ten
are that short, and the slack of the worst endpoints is pessimistic (bias
-0.080 ns) although the long nets are underestimated. The slack therefore
follows the short nets, and a value set that raises the long nets moves it
away from extraction.

.. table:: Table 13. Estimate over extraction by routed length, run R8, current values

   =============  ======  =========  =====  =====  =====  =========
   routed length  nets    within 8%  5%     50%    95%    sum ratio
   =============  ======  =========  =====  =====  =====  =========
   under 20 um    42,062  9.5%       0.779  1.556  5.253  1.533
   20-50 um       13,199  31.7%      0.744  1.012  1.433  1.018
   50-100 um      4,026   39.9%      0.743  0.948  1.218  0.962
   over 100 um    8,273   44.6%      0.766  0.934  1.148  0.938
   =============  ======  =========  =====  =====  =====  =========

7.3 Attempts
~~~~~~~~~~~~

Three changes were judged on the same R8 databases. None of them is in the
kit.

1. Layer values fitted on the nets over 100 um, the population of the
   capacitance target, instead of those over 20 um (``rc_fit.sh -l 100``).
   This is the only one of the three that ``set_layer_rc`` can carry.
2. A correction net by net on top of the current values, for nets of over
   100 um of estimated length: a value per layer, a second value per layer
   scaled by the guides' use along the net, and a value per pin, fitted on
   the nets over 100 um (``rc_fit.sh -m pins_density``).
3. The same correction with one set of layer values for each class of
   estimated length, 100-200, 200-500 and over 500 um
   (``rc_fit.sh -m length_class``).

Attempts 2 and 3 are written by ``scripts/rc_net_model.py`` as a scaled copy
of the estimate's SPEF, which a timing session reads on the global-route
database. The estimator's SPEF lists no capacitance on pin nodes, although
its net totals count it (58.7 pF over the block), and a timer that reads it
back sees less load than the estimator gave. The script therefore writes
that share back, spread evenly over the net's pins. The read-back with no
correction (``-m none``) reproduces the estimate's slack exactly, which
checks this path. The commands were::

   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -l 100 -o build/rc_r8_long
   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -c kit/rc_fit.tcl -m none -o build/rc_r8_none
   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -c kit/rc_fit.tcl -m pins_density -o build/rc_r8_pins_density
   scripts/rc_fit.sh -n R8 -g R8/5_1_grt.odb -r R8/6_final.odb -p R8/signoff/cpmd/parasitics -c kit/rc_fit.tcl -m length_class -o build/rc_r8_length_class

Each took 3 to 4 min with two threads. Table 14 gives the two figures of
Table 1 for each value set.

.. table:: Table 14. Attempts, run R8 (commit abc848a)

   ==================================  =========  ===========  =========  ========
   values                              nets 8%    within 250   max (ns)   bias (ns)
   ==================================  =========  ===========  =========  ========
   target                              90%        200          0.25       n/a
   stock                               38.8%      80           0.737      -0.267
   current (R6 fit, kit)               44.6%      187          0.492      -0.080
   R8 refit, method of section 1       42.3%      189          0.529      -0.060
   current, read back from SPEF        44.6%      187          0.492      -0.080
   1. layer fit on nets over 100 um    53.8%      121          0.526      -0.212
   2. pins and guide use, net by net   69.4%      182          0.369      -0.125
   3. layer values by length class     54.9%      183          0.375      -0.123
   ==================================  =========  ===========  =========  ========

Nets 8% is the share of nets over 100 um within 8% at the slow corner, and
within 250 counts the 200 worst extracted endpoints whose global-route
slack is within 250 ps. Every run ends in ``rc_fit: FAIL``, for instance::

   rc_fit: FAIL, pins_density: 69.4% of nets within 8% at slow, 90% needed; 18 of the 200 worst endpoints differ by more than 250 ps

Attempt 1 raises the capacitance figure by 9 points but loses 66
endpoints, because the higher met1 value (0.1418 against 0.1303 fF/um)
also lands on the short nets that the current values already overestimate.
Attempt 2 gives the largest gain (69.0% on the half of the nets left out of
its fit), which matches Table 11. Its correction raises the long nets by a
median 6%, so its slack bias grows from -0.080 to -0.125 ns and 5 more
endpoints miss, since the pessimism of the slack comes from the short nets
of Table 13. Attempt 3 gains only as much as attempt 1, as Table 12
foretold. The largest slack differences of attempts 2 and 3 are the
``u_bmu`` registers (``leave_ic10[15]``, ``term_qc3[1][14]``), about
0.35 ns pessimistic.

7.4 Not checked
~~~~~~~~~~~~~~~

- Only the slow corner was fitted. Attempts 2 and 3 move the typical-corner
  figure the other way (44.4% and 46.1% against 52.6%).
- The pin wires were measured from the DEF's li1-to-met1 vias, which stand
  for the pin positions that the global router uses. Macro pins are not
  counted.
- The guides' use is taken from ``route.guide``, which the stage writes
  with ``5_1_grt.odb``. The 118 nets without a guide take the median use.
- The corrections of attempts 2 and 3 are fitted on the run that they are
  judged on, apart from the held-out check of attempt 2. They were not
  tried on another run.
- No new global route was made, so a change of layer adjustment or layer
  assignment was not tried.
