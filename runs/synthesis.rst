.. ============================================================================
.. synthesis.rst  First synthesis of the full design
.. ============================================================================

First synthesis
===============

The full design was synthesized at LANES = 8 with the flow's Yosys and ABC on
the ss_100C_1v60 Liberty, from the RTL of commit 5e181de. Four mapping
settings were tried, because the sky130 notes warn that mapping options alone
move the count by half.

.. table:: Cells and area at LANES = 8 for each mapping setting

   =======================================  =======  ===========  =======  ==============
   setting                                  cells    w/o buffers  flops    cell area um2
   =======================================  =======  ===========  =======  ==============
   stock ABC script                         42,590   40,141       10,827   559,226
   stock ABC script, no adder map           59,662   55,515       10,858   616,912
   ABC_AREA = 1, stock adder map            52,830   50,235       10,827   563,119
   ABC_AREA = 1, SYNTH_ARGS -noabc, no map  90,539   87,554       10,863   652,498
   =======================================  =======  ===========  =======  ==============

LANES = 6 and LANES = 7 were not synthesized. Seven lanes complete only three
correlations a cycle, which needs 22 cycles a symbol against the 19 that the
requirements allow, and six lanes would need a 22-cycle slot and a forward
unit three branches wide, which the plan does not have. LANES therefore stays
at 8, the planned value.

The flow uses the stock ABC script without the kit's adder map, because the
adder map's ripple chains missed placement timing by 4 ns (placement record,
runs P2 and P3). At that setting the RTL of commit 3bfbd55 synthesizes to
57,957 cells and 613,229 um2, 52% above the planned 38,000 cells. The
count at the stock setting with the adder map is 42,590 cells, 12% above it.
The plan's Table 1 leaves out the tilt rotation in the scaler and undercounts
the per-state registers: the design holds 10,827 flip-flops, of which 2,304
are the survivor registers of the BMU, 1,280 the two-symbol BM stage, and
1,536 the beta copies and hold banks of the backward units. Nothing was added
or removed to move the count.

.. table:: Cells by unit, stock ABC script (input, register file and LLR output are merged into the top)

   =====================================  ========  ========  ==============
   unit                                   cells     flops     plan, Table 1
   =====================================  ========  ========  ==============
   reference and BM (cpmd_bmu)            15,774    3,362     13,500
   forward (cpmd_fwd)                     5,752     1,918     3,000
   matched filter (bank and 8 lanes)      6,326     624       11,500
   output (cpmd_bwd_out)                  4,127     1,711     2,300
   scaler (cpmd_scaler)                   3,875     319       1,300
   control (cpmd_ctrl)                    2,634     925       1,500
   training (cpmd_bwd_train)              1,898     876       1,500
   input, registers, LLR out, wrappers    2,212     1,092     4,400
   total                                  42,590    10,827    39,000
   =====================================  ========  ========  ==============

The wrapper row counts 70 cells for each of the eight macro wrappers less the
macros themselves, so the total is of standard cells alone.

Release 1.1: the kit's adder map
================================

1. Baseline
-----------

Release 1.1 recovers standard-cell area by mapping sums to the kit's full
and half adders (fa and ha cells). Its baseline, run S3, is the frozen RTL
of release 1.0 (commit 3bfbd55, unchanged on bc18383) synthesized at the
flow's settings with the platform's adder map as the only change. Run P5
placed it with the release 1.0 flow at 8 threads.

.. table:: Table 3. Synthesis by unit: baseline S3, freeze S10 and release 1.0 (fa and ha are the kit's adder cells of S3)

   =====================================  ========  =========  ========  =========  =========  ===========
   unit                                   S3 cells  S3 um2     fa, ha    S10 cells  S10 um2    1.0 cells
   =====================================  ========  =========  ========  =========  =========  ===========
   reference and BM (cpmd_bmu)            15,914    215,952    3,769     16,748     223,826    24,436
   forward (cpmd_fwd)                     5,990     87,772     230       6,017      86,297     5,516
   output (cpmd_bwd_out)                  4,112     68,514     359       4,115      68,801     4,338
   control (cpmd_ctrl)                    4,259     35,156     104       4,325      35,326     4,282
   scaler (cpmd_scaler)                   3,954     35,166     715       4,379      37,930     6,140
   training (cpmd_bwd_train)              1,898     33,064     138       1,891      33,059     2,103
   matched filter (bank and 8 lanes)      6,325     57,130     1,253     6,366      57,257     9,267
   input, registers, LLR out, wrappers    2,213     36,726     5         2,213      36,743     1,875
   total                                  44,665    569,480    6,573     46,054     579,239    57,957
   =====================================  ========  =========  ========  =========  =========  ===========

S3 meets the cell and area targets, but P5 misses detailed-placement timing
by 3.33 ns (TNS -801 ns), against the bound of -0.625 ns.
scripts/path_causes.tcl sorts the failing endpoints of the placed database
by unit and by the cell class that takes most of each path's delay.

.. table:: Table 4. Failing endpoints of P5 after detailed placement

   ===========  ===========  ==========  ==========
   unit         cause        endpoints   worst (ns)
   ===========  ===========  ==========  ==========
   u_bmu        multiplier   520         -3.27
   u_bmu        ripple       100         -1.09
   u_scaler     multiplier   58          -0.97
   u_scaler     ripple       12          -0.60
   u_fwd        ripple       10          -0.78
   u_ctrl       ripple       5           -0.74
   u_mf_bank    multiplier   5           -0.10
   u_bwd_out    ripple       2           -0.19
   ===========  ===========  ==========  ==========

The worst paths run from u_ctrl/f_ring[0], the forward parity that synthesis
merges with the ring's low bit, through 1.9 to 2.3 ns of buffers to the
BMU's predecessor muxes, then through the stage-0 product, whose last adder
is a chain of up to nine full-adder carries::

   u_ctrl/f_ring[0]$_SDFFE_PP0P_/Q -> u_bmu/upper_q1[2][12]$_DFF_P_/D
   adder 10.15  mux 1.31  buffer 1.90  logic 0.49  wire 0.12   slack -3.27

The next groups are the BMU's rotated-reference and base-term sums (ripple
chains of 8 to 9 carries), the scaler's second product stage and the
forward unit's ACS adders.

2. Cause of the ripple chains
-----------------------------

Single operators synthesized in the flow's sequence on the ss Liberty show
that the chains come from Yosys's own ABC pass at the end of its fine stage.
That pass restructures each adder, and the full-adder extraction that
follows finds carry chains in the result. The operators were timed with
OpenSTA between registers, without wires.

.. table:: Table 5. Register-to-register delay of single operators at ss

   ==========================  ================  ===========  ===============
   operator                    pre-mapping ABC   extraction   delay (ns)
   ==========================  ================  ===========  ===============
   21-bit sum                  yes               yes          9.08
   21-bit sum                  yes               no           4.54
   21-bit sum                  no                yes          3.82
   8 x 6 signed product        yes               yes          13.76
   8 x 6 signed product        no                yes          8.18
   21-bit prefix adder, kept   yes               yes          3.89
   ==========================  ================  ===========  ===============

The last row is a Kogge-Stone adder written out with every second prefix
level on a kept net, which the ABC pass cannot restructure. It is 30% larger
than the plain sum, so it was not used.

3. Release 1.1 runs
-------------------

Skipping the pre-mapping pass for the whole design (run S4) removed the
failing paths at synthesis but cost 3,300 cells, most of them in the
control-heavy output and forward units, where the pass pays off. The flow
therefore skips it only in named units (flow/synth.tcl,
CPMD_SYNTH_DIRECT_MODULES). The RTL changes are in runs/placement.rst.

.. table:: Table 6. Synthesis runs of release 1.1

   ====  ============  ================================================  =======  =========
   run   commit        change                                            cells    area um2
   ====  ============  ================================================  =======  =========
   S3    bc18383 (v)   adder map (baseline)                              44,665   569,480
   S4    bc18383 (v)   adder map, no pre-mapping ABC anywhere            47,947   597,173
   S5    1795905 (v)   no pre-mapping ABC in the BMU                     44,391   574,535
   S6    8dab7f7       also control and scaler; branch select copies     45,064   577,697
   S7    aedf91e       copies kept as registers, arrays packed           43,963   572,313
   S8    e6ae234       alpha read a stage ahead, BMU's own copies        44,729   575,484
   S9    e6ae234 (v)   forward sums as Kogge-Stone adders, 16 copies     44,801   576,174
   S10   16b61f5       stage-0 products with z in Booth digits           46,054   579,239
   S11   ffb0df9       BUSY covers input and output register             46,134   579,097
   ====  ============  ================================================  =======  =========

Commits marked (v) ran with a variant of the named commit: S3 to S5 change
only the synthesis settings, and S9 carries the forward unit's adders and
the BMU's copies of its row before they were committed with S10. In S5 and S6 the scaler's second stage still failed
placement by 1.0 to 1.1 ns while it was mapped with the pass (run P8), and
control's own sum improved with the pass skipped while its area fell by 350
um2, so both joined the list. Synthesis of units whose RTL did not change
moved by up to 2,500 um2 between these runs (the forward unit between S8
and a run of its RTL with only the BMU changed), so differences under that
are not attributed to a change.

4. Targets
----------

S10 is the netlist of the RTL freeze. It misses both targets of the plan,
46,054 cells against at most 46,000 and 579,239 um2 against at most
575,000, while S7 met both and S8 met the cell target. Each netlist that
met them missed the placed-timing bound (runs/placement.rst, Table 2), and
the three changes that brought placement within it each added area: the
forward unit's ACS sums as prefix adders with a kept level (about 3,000
um2, because the pre-mapping pass can no longer share their logic), the
BMU's select copies (about 500 um2) and the Booth-coded stage-0 products
(about 3,000 um2 and 1,250 cells). Mapping the forward unit without the
pre-mapping pass would have cost 13,800 um2 (97,057 um2 for the unit). The
misses are listed in signoff/pending as area_targets.

S11 synthesizes the RTL of commit ffb0df9, which adds the output register
and the input buffer to STATUS.BUSY (an OR of two more flags) and
changes assertions only, to 46,134 cells and 579,097 um2. The netlist moved
by more than that change, as between S8 and S10, and still misses both
targets. The netlist of commit 2ec4849, whose RTL differs only in comments,
is identical byte for byte.
