.. ============================================================================
.. README.rst  Run table of the block
.. ============================================================================

Runs
====

1. Run table
------------

Every run that decided something has a row here and a record of its own.
Slacks are setup at ss_100C_1v60 in mode ``func`` unless the row says
otherwise, with the SDC's 0.375 ns uncertainty and 5% derates, and 10% on the
typical-only SRAM views. Cells are standard cells without the macros.

.. table:: Table 1. Runs

   ====  =======  ==================  =========  ==========  ========  ==========  ======  ===========  =======  =========================
   run   commit   stage reached       WNS (ns)   TNS (ns)    hold      overflow    DRC     area (um2)   cells    record
   ====  =======  ==================  =========  ==========  ========  ==========  ======  ===========  =======  =========================
   S1    5e181de  synthesis           n/a        n/a         n/a       n/a         n/a     559,226      42,590   synthesis.rst
   P1    5e181de  detailed placement  -6.47      -1,128      n/a       n/a         n/a     n/a          n/a      placement.rst
   P2    903bc32  detailed placement  -4.06      -979        n/a       n/a         n/a     n/a          n/a      placement.rst
   P3    903bc32  detailed placement  -0.86      -3.08       n/a       n/a         n/a     n/a          63,172   placement.rst
   S2    3bfbd55  synthesis           n/a        n/a         n/a       n/a         n/a     613,229      57,957   synthesis.rst
   P4    c537466  detailed placement  -0.30      -0.42       n/a       n/a         n/a     764,750      62,874   placement.rst
   G1    c537466  first global route  -1.12      -57.94      n/a       0           n/a     764,750      62,874   first_grt.rst
   C1    c537466  clock tree          -1.84      n/a         -4.73     n/a         n/a     n/a          n/a      cts_first.rst
   C2    95fe278  clock tree, repair  +0.094     0.00        +0.15     n/a         n/a     n/a          n/a      clock_tree.rst
   R1    95fe278  global route        -0.238     -0.93       +0.14     0           n/a     n/a          n/a      route_first.rst
   R1    95fe278  detailed route      n/a        n/a         n/a       n/a         1,056   n/a          n/a      route_first.rst
   R1    aa7fa2f  GDS, full sign-off  -0.195     -0.59       +0.066    n/a         990     838,070      n/a      signoff_r1.rst
   R3    254d353  global route, stop  -0.089     -0.1        n/a       1 cell      n/a     n/a          n/a      route_r3.rst
   R4    f8b85bb  clock tree, repair  +0.21      n/a         +0.15     n/a         n/a     n/a          n/a      route_r4.rst
   R4    0f03ac3  global route        -0.118     n/a         +0.097    0           n/a     n/a          n/a      route_r4.rst
   R4    0f03ac3  detailed route      n/a        n/a         n/a       n/a         783     n/a          n/a      route_r4.rst
   R4    0f03ac3  GDS, flow report    -0.16      -0.16       -0.63     n/a         783     n/a          n/a      route_r4.rst
   R5    e5e8e30  global route        -0.43      -0.96       -0.63     0           n/a     n/a          n/a      route_r5.rst
   R5    e5e8e30  detailed route      n/a        n/a         n/a       n/a         778     n/a          n/a      route_r5.rst
   R5    e5e8e30  GDS, full sign-off  -0.374     -1.43       -0.791    n/a         635     839,151      71,043   route_r5.rst
   R6    a8adefb  clock tree, repair  +0.36      0.00        +0.15     n/a         n/a     n/a          n/a      route_r6.rst
   R6    a8adefb  global route        -0.03      -0.03       +0.15     0           n/a     n/a          n/a      route_r6.rst
   R6    a8adefb  detailed route      n/a        n/a         n/a       n/a         168     n/a          n/a      route_r6.rst
   R6    a8adefb  GDS, full sign-off  +0.137     0.00        +0.083    n/a         152     845,152      71,291   route_r6.rst
   R7    e062039  stops, four starts  n/a        n/a         n/a       16 cells    n/a     n/a          n/a      route_r8.rst
   R8    abc848a  clock tree, repair  +0.565     0.00        +0.15     n/a         n/a     n/a          n/a      route_r8.rst
   R8    abc848a  global route        +0.061     n/a         +0.15     0           n/a     n/a          n/a      route_r8.rst
   R8    abc848a  detailed route      +0.089     n/a         +0.037    n/a         3       n/a          n/a      route_r8.rst
   R8    abc848a  ECO                 +0.093     n/a         +0.146    n/a         9       n/a          n/a      eco.rst
   R8    abc848a  GDS, full sign-off  +0.093     0.00        +0.146    n/a         0       854,826      72,171   route_r8.rst
   R9    a240e0a  ECO                 +0.002     n/a         +0.148    n/a         15      n/a          n/a      route_r9.rst
   R9    a240e0a  GDS, full sign-off  +0.0017    0.00        +0.148    n/a         0       857,146      72,370   route_r9.rst
   R9    a240e0a  release bars        +0.0017    0.00        +0.148    n/a         0       857,146      72,370   route_r11.rst
   R10   0bb093e  GDS, full sign-off  +0.0017    0.00        +0.148    n/a         0       857,146      72,370   route_r10.rst
   R11   e219a12  ECO                 +0.028     n/a         +0.150    n/a         18      n/a          n/a      route_r11.rst
   R11   e219a12  GDS, full sign-off  +0.0276    0.00        +0.150    n/a         0       857,171      72,373   route_r11.rst
   R11   e219a12  release bars        +0.0276    0.00        +0.150    n/a         0       857,171      72,373   route_r11.rst
   E1    3bfbd55  SRAM read at 3 ns   2.12       n/a         n/a       n/a         n/a     n/a          n/a      sram_read.rst
   E2    a5933dd  one-macro route     n/a        n/a         n/a       n/a         136/10  n/a          n/a      macro_edges.rst
   E3    bd4c8ed  one-macro route     n/a        n/a         n/a       n/a         0       n/a          n/a      macro_edges.rst
   E3    bd4c8ed  R6 detailed route   n/a        n/a         n/a       n/a         1       n/a          n/a      macro_edges.rst
   E4    bc18383  one-macro route     n/a        n/a         n/a       n/a         3/0     n/a          n/a      macro_edges.rst
   E4    bc18383  R11 ECO, reroute    n/a        n/a         n/a       n/a         3/0     n/a          n/a      macro_edges.rst
   X1    8c6eb57  ECO on R6 route     +0.134     n/a         +0.129    n/a         206     n/a          n/a      eco.rst
   X2    a240e0a  ECO on R8 route     +0.002     n/a         +0.148    n/a         15      n/a          n/a      eco.rst
   X2    a240e0a  GDS, full sign-off  +0.002     0.00        +0.148    n/a         0       857,146      72,370   eco.rst
   X3    e219a12  ECO on R9 route     +0.028     n/a         +0.150    n/a         18      n/a          n/a      eco.rst
   X4    e219a12  ECO on R11 route    +0.028     n/a         +0.150    n/a         18      n/a          n/a      eco.rst
   SP4   bc18383  place, spares       -0.29      -33.5       n/a       n/a         n/a     n/a          n/a      spares.rst
   S3    bc18383  synthesis           n/a        n/a         n/a       n/a         n/a     569,480      44,665   synthesis.rst
   P5    bc18383  detailed placement  -3.33      -801        n/a       n/a         n/a     712,049      50,052   placement.rst
   S4    bc18383  synthesis           n/a        n/a         n/a       n/a         n/a     597,173      47,947   synthesis.rst
   S5    1795905  synthesis           n/a        n/a         n/a       n/a         n/a     574,535      44,391   synthesis.rst
   P6    1795905  detailed placement  -1.52      -122        n/a       n/a         n/a     712,980      49,651   placement.rst
   S6    8dab7f7  synthesis           n/a        n/a         n/a       n/a         n/a     577,697      45,064   synthesis.rst
   P7    8dab7f7  detailed placement  -1.01      -26.7       n/a       n/a         n/a     714,071      49,949   placement.rst
   P8    8dab7f7  detailed placement  -1.11      -69.7       n/a       n/a         n/a     711,221      49,658   placement.rst
   P9    8dab7f7  detailed placement  -0.96      -29.7       n/a       n/a         n/a     716,445      49,922   placement.rst
   S7    aedf91e  synthesis           n/a        n/a         n/a       n/a         n/a     572,313      43,963   synthesis.rst
   P10   aedf91e  detailed placement  -0.91      -34.1       n/a       n/a         n/a     709,243      49,061   placement.rst
   P11   aedf91e  detailed placement  -1.30      -22.1       n/a       n/a         n/a     709,509      49,018   placement.rst
   P12   e6ae234  detailed placement  -1.09      -18.5       n/a       n/a         n/a     n/a          50,296   placement.rst
   S8    e6ae234  synthesis           n/a        n/a         n/a       n/a         n/a     575,484      44,729   synthesis.rst
   P13   e6ae234  detailed placement  -0.69      -8.14       n/a       n/a         n/a     n/a          50,796   placement.rst
   S9    e6ae234  synthesis           n/a        n/a         n/a       n/a         n/a     576,174      44,801   synthesis.rst
   P14   e6ae234  detailed placement  -0.73      -7.46       n/a       n/a         n/a     n/a          50,956   placement.rst
   S10   16b61f5  synthesis           n/a        n/a         n/a       n/a         n/a     579,239      46,054   synthesis.rst
   P15   16b61f5  detailed placement  0.00       0.00        n/a       n/a         n/a     723,251      51,463   placement.rst
   G2    16b61f5  first global route  -0.67      -8.52       n/a       51 cells    n/a     723,251      51,463   first_grt.rst
   P16   4dd7f66  detailed placement  0.00       0.00        n/a       n/a         n/a     723,251      51,463   first_grt.rst
   G3    4dd7f66  first global route  -0.59      -11.72      n/a       0           n/a     723,251      51,463   first_grt.rst
   R12   4dd7f66  ECO stopped         +0.046     0.00        +0.15     0           0       n/a          n/a      route_r12.rst
   S11   ffb0df9  synthesis           n/a        n/a         n/a       n/a         n/a     579,097      46,134   synthesis.rst
   P17   ffb0df9  detailed placement  0.00       0.00        n/a       n/a         n/a     722,697      51,406   route_r13.rst
   R13   ffb0df9  ECO                 -0.388     -2.63       +0.150    0           0       n/a          n/a      route_r13.rst
   R13   56204af  sign-off            +0.047     0.00        +0.150    0           0       810,758      60,138   route_r13.rst
   R14   b1623e8  GDS, full sign-off  +0.047     0.00        +0.150    0           0       810,758      60,138   route_r14.rst
   R14   b1623e8  release bars        +0.047     0.00        +0.150    0           0       810,758      60,138   route_r14.rst
   ====  =======  ==================  =========  ==========  ========  ==========  ======  ===========  =======  =========================

Rows from X4 on belong to release 1.1. X4 is the ECO of the named commit with
the report-name fix, run on a copy of R11's routed database. SP4 is the
release 1.0 netlist placed with the spare cells. S3 to S10 and P5 to P15
are synthesis and placement runs of release 1.1, and some ran with a
variant of their commit (runs/synthesis.rst, Table 6, and
runs/placement.rst, Table 2). Their cells are standard cells after global
placement, their area the standard-cell area after global placement, and the
synthesis rows give the synthesized figures. G2 is the global route of P15's
placement alone, without a clock tree. P16 places P15's netlist with the
channel scan loops and the cells moved off the SRAM columns, and G3 routes
it in the same way as G2 (runs/first_grt.rst, section 4). R12 continues
P16's build through the clock tree, the global route (no overflow, its
slacks after repair in the row) and the detailed route (no violation), and
stops in the ECO stage with DRT-1231 at an SRAM pin (runs/route_r12.rst).
S11, P17 and R13 are the run of release 1.1 with the STATUS.BUSY change,
from synthesis to sign-off. Its first R13 row is the ECO stage on extracted
parasitics, the second the setup stage that follows it and the sign-off of
the final block, with the flow of the commit named there
(runs/route_r13.rst). R14 is ``make signoff`` from a clean clone of
b1623e8, the hand-off layout of release 1.1, followed by its release
bars; its
netlist, placement, clock tree and final block equal R13's byte for byte
(runs/route_r14.rst).

Runs P1 to P3 and E1 were made from variant configurations that override
only the synthesis settings of ``flow/config.mk``. The area of the placement
rows includes the scan flops and the repair buffers. E1 slack is of the SRAM
read paths alone. E2 is the test case of one 2 KB macro, with its DRC count
before and after the x rule. R7 stopped four times before detailed routing (route_r8.rst, Table 2); its
overflow is that of its one global route. The R8 rows of detailed route and
ECO give the ECO stage's own extraction at ss and ff before and after it.
E3 rows are the one-macro cases of both macro
types with the edge obstructions, and R6's global route routed again with
them. E4 rows are the three 1 KB clock pin cases together, and an
incremental route of R11's database after the ECO stage, before and after
the clock rule is taken off the SRAM pin nets. X1 is the ECO stage run on
a copy of R6's routed database, with its own extraction (hold at ff,
markers of the router's report). X2 is the
ECO of commit a240e0a run on a copy of R8's routed database, then taken to
GDS and a full sign-off, which passed every check but record. R9 is a clean
checkout of the same commit, whose databases up to the detailed route equal
R8's, and it was the first run to give SIGNOFF PASS. R10 is a clean checkout of
0bb093e, whose databases all equal R9's. X3 is the ECO of commit e219a12
(two rounds on extracted parasitics) on a copy of R9's routed database, at
6 threads; its router markers are the same three counted in each of six
incremental routes. The release-bar rows are ``signoff run --release`` on
the finished build of the run, in its own checkout (route_r11.rst,
section 3). The R5 rows after global route are of the
database reloaded afresh; its detailed route ran with the antenna repair
after it left out on the command line. The sign-off DRC column gives the
router markers that the routing check counts, and the cells of those rows are the placed cells.
