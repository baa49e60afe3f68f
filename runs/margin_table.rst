.. ============================================================================
.. margin_table.rst  Stage margin lists against failures after extraction
.. ============================================================================

Margin table
============

1. Method
---------

Placement, clock tree and global route each write the setup endpoints under
their margin, in OpenSTA's end format and grouped by path group. For one run,
``scripts/margin_table.py`` reads the three lists and times the routed
database with the extracted parasitics of ss_100C_1v60 in every mode of the
sign-off configuration. The run passes when every endpoint that fails setup
after extraction is on the list of every earlier stage. Table 1 gives the
inputs.

.. table:: Table 1. Inputs of the margin table

   ============  ====================  =========  ==============================
   stage         list                  margin     database
   ============  ====================  =========  ==============================
   placement     3_3_place_margin.rpt  0.6 ns     3_3_place_gp.odb
   clock tree    4_1_cts_margin.rpt    0.8 ns     4_1_cts.odb
   global route  5_1_grt_margin.rpt    0.1 ns     5_1_grt.odb
   extraction    n/a                   0          6_final.odb, else 5_route.odb,
                                                  else 5_2_route.odb
   ============  ====================  =========  ==============================

The margins are read from the flow configuration (``CPMD_PLACE_SETUP_MARGIN``,
``CPMD_CTS_SETUP_MARGIN`` and ``CPMD_GRT_SETUP_MARGIN``; the clock-tree
margin was 0.3 ns in run R1 and is 0.8 ns from run R8), and every listed slack must
lie under its stage's margin. The slow-corner SPEF is taken from sign-off
where it was extracted from the same database, and is otherwise extracted by
``scripts/views.sh`` with the same rules. The functional and shift SDCs are
read after the SPEF with the tree marked built, so that the port budgets
count from the mean clock arrival of the extracted tree.

A list is read line by line, and a line that does not fit the end format
fails the run, as does a report cut off inside a group, a row whose slack is
not its required less its actual time, a verdict that disagrees with the
sign of the slack, or a group out of slack order. The failures after
extraction must match the timer's own count of violating endpoints. The
lists and databases must be dated in the order of the flow, so that lists of
different runs are not mixed.

Endpoints are matched by their full pin name (``u_bmu/ref_q6[11]$_DFF_P_/D``,
``s_axil_rdata[21]``, ``u_mf_ram1/u_macro/addr0[3]``). Resizing and
buffering keep the names of registers, ports and macro pins. An endpoint that
fails after extraction and is missing from a list is looked up in that
stage's database. It is reported as absent where it did not exist yet, and
it counts against the verdict in either case, because a list cannot show
the slack of an endpoint that the stage did not have.

The script exits with 1 on FAIL and on any input that it cannot read or
run.

2. Run R1
---------

Run R1 (commit 95fe278) holds the placement list of run P4, and its own
clock-tree and global-route lists. Table 2 gives the lists.

.. table:: Table 2. Stage lists of run R1

   ============  =========  ========  ==============  =============================================
   stage         margin     listed    worst (ns)      worst endpoint
   ============  =========  ========  ==============  =============================================
   placement     0.6 ns     151       -1.84           ``u_regs.s_axil_rdata[21]$_SDFFCE_PN0P_/SCD``
   clock tree    0.3 ns     1         +0.09           ``u_bmu/ref_q6[11]$_DFF_P_/D``
   global route  0.1 ns     46        -0.24           ``u_bmu/lower_i1[3][12]$_DFF_P_/D``
   ============  =========  ========  ==============  =============================================

The run has no routed database, so nothing was extracted and the run has no
verdict. Detailed routing stopped in iteration 11 at 1,056 violations, and a
second route of five iterations was stopped while it routed again after its
antenna repair. The
script reports this as a failure::

   margin table: FAIL, no routed database in build/flow/results/sky130hd/cpmd/base (6_final.odb, 5_route.odb, 5_2_route.odb)

The lists can already be compared with each other. Table 3 follows the nine
endpoints that fail at global route back to the earlier lists. A slack given
as "above" was not on that list.

.. table:: Table 3. Endpoints failing at global route in run R1

   ====================================  ===============  ===============  =================
   endpoint                              placement (ns)   clock tree (ns)  global route (ns)
   ====================================  ===============  ===============  =================
   ``u_bmu/lower_i1[3][12]$_DFF_P_/D``   0.55             above 0.3        -0.24
   ``u_bmu/lower_i1[3][11]$_DFF_P_/D``   0.58             above 0.3        -0.20
   ``u_bmu/ref_q6[11]$_DFF_P_/D``        -0.29            0.09             -0.17
   ``u_bmu/lower_q1[0][12]$_DFF_P_/D``   0.41             above 0.3        -0.10
   ``u_bmu/ref_q6[9]$_DFF_P_/D``         above 0.6        above 0.3        -0.06
   ``u_bmu/ref_i6[11]$_DFF_P_/D``        0.32             above 0.3        -0.06
   ``u_bmu/ref_q6[10]$_DFF_P_/D``        0.36             above 0.3        -0.05
   ``u_bmu/metric2[1][8]$_DFF_P_/D``     -1.64            above 0.3        -0.02
   ``u_bmu/upper_i1[3][10]$_DFF_P_/D``   above 0.6        above 0.3        -0.02
   ====================================  ===============  ===============  =================

Eight of the nine were not on the clock-tree list and two were not on the
placement list. Any of them that still fails after extraction makes R1 fail
the margin table. The cause and the margin that the data call for are given
in Setup margins by stage, section 3.

3. Run R1 after extraction
--------------------------

The detailed route of R1 ran 12 iterations and left 1,054 router
violations at the SRAM pin rows (First route, section 3). The routed
database ``6_final.odb`` was extracted at ss_100C_1v60 by ``scripts/views.sh``
and timed in both modes::

   scripts/margin_table.py --run R1 --commit 95fe278 -o build/margin/R1 --rst
   modes            func 7 failing, worst -0.195 ns; shift 0 failing, worst 1.448 ns

Table 4 compares the stage lists with the failures, and Table 5 gives each
failing endpoint's slack at every stage.

.. table:: Table 4. Stage lists against the failures after extraction, run R1

   ============  ===========  ======  =======  ============  ==========
   stage         margin (ns)  listed  failing  listed there  not listed
   ============  ===========  ======  =======  ============  ==========
   placement     0.60         151     7        4             3
   clock tree    0.30         1       7        1             6
   global route  0.10         46      7        5             2
   ============  ===========  ======  =======  ============  ==========

.. table:: Table 5. Failing endpoints and their slack at each stage, run R1

   ===================================  ==============  =====  ==============  ===============  =================
   endpoint                             extracted (ns)  modes  placement (ns)  clock tree (ns)  global route (ns)
   ===================================  ==============  =====  ==============  ===============  =================
   ``u_bmu/ref_q6[11]$_DFF_P_/D``       -0.195          func   -0.29           0.09             -0.17
   ``u_bmu/lower_i1[3][12]$_DFF_P_/D``  -0.162          func   0.55            above 0.30       -0.24
   ``u_bmu/lower_i1[3][11]$_DFF_P_/D``  -0.115          func   0.58            above 0.30       -0.20
   ``u_bm_ram4/u_macro/din0[5]``        -0.045          func   above 0.60      above 0.30       above 0.10
   ``u_bmu/ref_q6[10]$_DFF_P_/D``       -0.038          func   0.36            above 0.30       -0.05
   ``u_bmu/ref_q6[9]$_DFF_P_/D``        -0.038          func   above 0.60      above 0.30       -0.06
   ``u_bm_ram4/u_macro/din0[8]``        -0.002          func   above 0.60      above 0.30       above 0.10
   ===================================  ==============  =====  ==============  ===============  =================

The run fails the table::

   margin table: FAIL, run R1: 3 not on the placement list (...); 6 not on the clock tree list (...); 2 not on the global route list (...)

Five of the seven failures are BMU registers that lost 0.3 to 0.8 ns from
the clock tree to the global route. The other two are data pins of
``u_bm_ram4``, which were above every margin and fail only after detailed
routing, where the nets reach the pin rows that the route left with
violations. A clock-tree margin of 0.8 ns, or an estimate that correlates
with extraction (RC fit, run R1), is needed before the table can pass. The
run with the macros on the met3 tracks (R3) stopped at global route and has
no routed database.

4. Run R5 after extraction
--------------------------

Run R5 (commit e5e8e30) carried the margins of Table 1 with the clock-tree
margin at 0.8 ns. Its build was kept, and the table was made for this
record from its lists, its ``6_final.odb`` and the slow-corner SPEF of its
sign-off run, with the script of commit e219a12::

   scripts/margin_table.py -w R5/build/flow --spef R5/build/signoff/cpmd/parasitics/ss_100C_1v60.spef \
     --run R5 --commit e5e8e30 --rst
   modes            func 21 failing, worst -0.374 ns; shift 0 failing, worst 1.782 ns

Table 5c compares the lists with the failures and Table 5d gives each
failing endpoint's slack at every stage.

.. table:: Table 5c. Stage lists against the failures after extraction, run R5

   ============  ===========  ======  =======  ============  ==========
   stage         margin (ns)  listed  failing  listed there  not listed
   ============  ===========  ======  =======  ============  ==========
   placement     0.60         197     21       1             20
   clock tree    0.80         24      21       1             20
   global route  0.10         0       21       0             21
   ============  ===========  ======  =======  ============  ==========

.. table:: Table 5d. Failing endpoints and their slack at each stage, run R5

   ====================================  ==============  =====  ==============  ===============  =================
   endpoint                              extracted (ns)  modes  placement (ns)  clock tree (ns)  global route (ns)
   ====================================  ==============  =====  ==============  ===============  =================
   ``u_bmu/metric2[2][7]$_SDFF_PN1_/D``  -0.374          func   above 0.60      above 0.80       above 0.10
   ``u_bm_ram2/u_macro/din0[26]``        -0.233          func   above 0.60      above 0.80       above 0.10
   ``u_bm_ram4/u_macro/din0[4]``         -0.212          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[22]$_DFFE_PP_/D``      -0.099          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[13]$_DFFE_PP_/D``      -0.091          func   above 0.60      above 0.80       above 0.10
   ``u_bmu/ref_q6[10]$_DFF_P_/D``        -0.058          func   0.01            0.34             above 0.10
   ``u_input.head[29]$_DFFE_PP_/D``      -0.049          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[24]$_DFFE_PP_/D``      -0.046          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[28]$_DFFE_PP_/D``      -0.043          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[31]$_DFFE_PP_/D``      -0.036          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[15]$_DFFE_PP_/D``      -0.035          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[32]$_DFFE_PP_/D``      -0.031          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[30]$_DFFE_PP_/D``      -0.023          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[25]$_DFFE_PP_/D``      -0.021          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[16]$_DFFE_PP_/D``      -0.015          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[27]$_DFFE_PP_/D``      -0.014          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[21]$_DFFE_PP_/D``      -0.014          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[20]$_DFFE_PP_/D``      -0.014          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[18]$_DFFE_PP_/D``      -0.009          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[26]$_DFFE_PP_/D``      -0.008          func   above 0.60      above 0.80       above 0.10
   ``u_input.head[19]$_DFFE_PP_/D``      -0.005          func   above 0.60      above 0.80       above 0.10
   ====================================  ==============  =====  ==============  ===============  =================

The run fails the table::

   margin table: FAIL, run R5: 20 not on the placement list (...); 20 not on the clock tree list (...); 21 not on the global route list (...)

Twenty of the 21 failures were above every margin before routing. R5's
detailed route left 778 markers at the SRAM pin rows, and its global route
had been run again in full after the antenna repair stopped (route_r5.rst,
section 2), so the failures came from the routing and not from paths that
the estimates could see. The 17 ``u_input.head`` endpoints and the BMU
``metric2`` register were not traced further. Only ``u_bmu/ref_q6[10]`` was
under the placement and clock-tree margins, and it was above the global
route's.

5. Run R6 after extraction
--------------------------

Run R6 (commit a8adefb) carried the clock-tree margin of 0.8 ns. The
routed database was timed with the slow-corner SPEF of its sign-off run::

   scripts/margin_table.py -w build/flow --spef build/signoff/cpmd/parasitics/ss_100C_1v60.spef \
     --run R6 --commit a8adefb --rst
   modes            func 0 failing, worst 0.137 ns; shift 0 failing, worst 1.766 ns

No endpoint fails after extraction, so the table passes with nothing to
compare. Table 5a gives the list lengths.

.. table:: Table 5a. Stage lists of run R6

   ============  ===========  ======  =======
   stage         margin (ns)  listed  failing
   ============  ===========  ======  =======
   placement     0.60         106     0
   clock tree    0.80         55      0
   global route  0.10         10      0
   ============  ===========  ======  =======

The first attempt stopped on the global-route list, which holds
``u_bmu/upper_q1[3][13]`` at ``0.00 (VIOLATED)``, a miss of less than half
a unit printed as zero. The script now reads such a line as -0.005 ns.

6. Run R8 after extraction
--------------------------

Run R8 (commit abc848a) carries the same margins. Its lists were compared
with the routed database timed on the slow-corner SPEF of its sign-off run.
The table is now rebuilt by ``make signoff`` after every sign-off run
(``make margin-table``, written to ``build/margin/table.rst``)::

   scripts/margin_table.py -w build/flow --spef build/signoff/cpmd/parasitics/ss_100C_1v60.spef \
     --run R8 --commit abc848a --rst
   modes            func 0 failing, worst 0.093 ns; shift 0 failing, worst 1.708 ns
   margin table: PASS, run R8: each of the 0 endpoints failing after extraction was on every stage list

No endpoint fails after extraction. Table 5b gives the list lengths. Run
R9 (commit a240e0a), whose stages up to the detailed route equal R8's, has
the same lists, and its table, made by ``make signoff``, passed with no
endpoint failing after extraction (func worst +0.002 ns, shift +1.709 ns).

.. table:: Table 5b. Stage lists of run R8

   ============  ===========  ======  =======
   stage         margin (ns)  listed  failing
   ============  ===========  ======  =======
   placement     0.60         96      0
   clock tree    0.80         11      0
   global route  0.10         1       0
   ============  ===========  ======  =======

7. Release run R11
------------------

Run R11, the release run of release 1.0 (commit e219a12), has R8's stage
lists, since its stages up to the detailed route equal R8's. Its table,
made by ``make signoff`` on the slow-corner SPEF of its sign-off, passed::

   margin table: run R11, commit e219a12, work build/flow
   modes            func 0 failing, worst 0.028 ns; shift 0 failing, worst 1.708 ns
   margin table: PASS, run R11: each of the 0 endpoints failing after extraction was on every stage list

In R11 no endpoint fails, and the stage lists hold 96, 11 and 1 endpoints
(Table 5b). The requirement reaches further, to every endpoint that failed
after extraction in any run. That holds for runs R6 and R8 to R11, where
nothing fails, and not for R1 (7 failures, section 3) and R5 (21 failures,
section 4), whose failures were above a stage margin before routing. Runs
R4 and X1 to X3 were not put through the table. The miss stays in
``signoff/pending`` under the key ``margin_table``.

7b. Run R13
-----------

Run R13 (release 1.1) was judged twice. Its first sign-off followed the ECO
stage, which had reached -0.388 ns at ss, and its table failed: 19
endpoints failed after extraction, of which 5, 18 and 16 were missing from
the placement, clock-tree and global-route lists. They were the sums of the
matched-filter lanes behind the slot counter and two SRAM data pins
(runs/route_r13.rst, section 3), which met every stage margin on the
estimates and lost the time in the ECO's rerouted buffers and in extraction.
After the setup stage that now follows the ECO, the sign-off of the final
block passed the table::

   margin table: PASS, run R13: each of the 0 endpoints failing after extraction was on every stage list

8. Checks of the script
-----------------------

The script was run on R1's lists with the global-route database standing in
for the routed one, and with a SPEF written from the global-route estimate.
That run shows the form of the table only, since the estimate read back from
a SPEF gives ``u_bmu/ref_q6[11]`` 0.15 ns more slack than the flow's own
estimate (-0.021 against -0.173 ns). Each session of the two
modes took 29 s, and both ran together on one thread each. Table 6 gives the
bad inputs, each of which made the script exit with 1.

.. table:: Table 6. Bad inputs

   ==============================================  ===============================================================
   input                                           result
   ==============================================  ===============================================================
   failing endpoint removed from placement list    FAIL, 1 not on the placement list (u_bmu/ref_q6[11]$_DFF_P_/D)
   global-route list cut in mid-line               FAIL, last line is not terminated, the report is cut off
   global-route list cut at a line end             FAIL, report ends inside group core_clk, it is cut off
   foreign line in the placement list              FAIL, 3_3_place_margin.rpt:6: unreadable endpoint line
   slack sign changed, verdict kept                FAIL, slack 0.24 is not required less actual
   verdict changed, slack kept                     FAIL, slack -0.24 marked MET
   clock-tree list missing                         FAIL, no report 4_1_cts_margin.rpt
   placement list newer than its database          FAIL, placement list is newer than placement database
   SPEF cut short                                  FAIL, openroad exited with 1: STA-1670
   openroad not on the path                        FAIL, openroad cannot run
   database without detailed routing               FAIL, spef slow: 5_1_grt.odb has no detailed routing
   no routed database                              FAIL, no routed database in build/flow/results/sky130hd/cpmd/base
   ==============================================  ===============================================================

9. Not checked
--------------

Runs R6 and R8 were timed on the SPEF of their sign-off runs. The script's
own extraction through ``scripts/views.sh``, used where no SPEF is given,
has not run to its end inside the script, and its run time is not known.
A report cut off exactly at the end of a group cannot be told from a
complete one.
