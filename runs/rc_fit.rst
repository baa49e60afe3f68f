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
