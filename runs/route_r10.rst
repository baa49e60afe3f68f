.. ============================================================================
.. route_r10.rst  Run R10, repeat of the sign-off with the stand-alone SDCs
.. ============================================================================

Run R10
=======

Run R10 is ``make signoff RUN=R10 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 0bb093e at 8 threads. Its flow is that of R9 (commit
a240e0a); the later commits changed records, documents, the landing checks
and the SDC step of ``scripts/views.sh``, which now writes each mode's
constraints with ``write_sdc`` so that they stand alone (cpmd Hand-off
Views, Constraints). The run took 2 h 57 min, beside run X3 (6 threads)
for its first 70 minutes and beside run R11 (8 threads) from its 72nd.

Every database equals R9's: ``5_2_drt.odb`` has the hash ``3624dc14fc98``
and ``6_final.odb`` ``ef42b23ef482``, the same as R9's, and the ECO report
differs from R9's in its run time alone (2,301 s against 3,143 s). The
verdict was::

   SIGNOFF PASS cpmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with R9's figures throughout: setup +0.001746 ns at ss, hold +0.148 ns at
ff, power 193.59 mW, clock means and spreads of ``scripts/measure.sh`` equal
to the last digit (``core_clk`` spread 0.695 ns at ss, ``axil_clk`` -0.190
ns). The views step passed, and the written SDCs timed as the originals over
58,038 summary lines in mode func and 58,016 in mode shift (as the step counts them). Utilization,
clocks, throughput, the margin table (no endpoint failing after
extraction), the scan shift of all 8 chains and the four-state run passed.
``runs/signoff_r10_excerpts.txt`` holds the lines of the run.

R10 shows that the flow repeats exactly at 8 threads from a clean checkout,
and it delivers R9's database with the stand-alone SDCs. Its record of
``runs/signoff.csv`` equals R9's and was not committed apart.
