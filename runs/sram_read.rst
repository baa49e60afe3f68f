.. ============================================================================
.. sram_read.rst  SRAM read paths with the read arcs at 3 ns
.. ============================================================================

SRAM read estimate
==================

1. Run
------

The kit's SRAM Liberty is typical only and gives 0.34 to 0.53 ns from the
clock to ``dout``, while its simulation model reads 3 ns after the falling
edge. The kit layer therefore writes a second Liberty copy of each macro with
every clock-to-``dout`` arc set to 3.0 ns, and ``make sram-estimate`` times the
placed block at ss_100C_1v60 with those copies, the functional SDC, its 5%
derates and the 10% derate on the typical-only views (so the read counts
3.3 ns). Clocks are ideal and wires are estimated from placement.

The run below was on the placement of run P3 (commit 903bc32).

::

   Startpoint: u_bm_ram0/u_macro (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_bm_ram0/p0_rdata[13]$_DFF_P_
   6.250    6.250   clock core_clk (fall edge)
   3.300    9.550 v u_bm_ram0/u_macro/dout0[13] (sky130_sram_1kbyte_1rw1r_32x256_8)
   0.000    9.550 v u_bm_ram0/p0_rdata[13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
   SRAM read worst slack 2.124 ns

2. Result
---------

Every read path meets the half-cycle budget with 2.12 ns to spare, which is
the 2.4 ns of the plan less the 10% derate on the read. The capture
registers stand beside the macro pins, so the ``dout`` wire adds nothing
measurable at placement.

3. Not checked
--------------

The clock tree is not built, so the skew between the macro clock pin and the
capture register, which this margin must also cover, is not in the figure.
The slack rests on an arc of 3 ns taken from the model, not on a
characterization, and is an estimate.

4. Sign-off check
-----------------

Since commit 0208f0b, ``make signoff`` also runs ``make sram-read``
(scripts/sram_read_check.tcl) on the database and the ss_100C_1v60
parasitics of the sign-off run, with propagated clocks, the standard cells
at ss and the 3 ns read views under the SDC's 10% derate. It times every
SRAM output that reaches a register, fails on a negative slack, on a read
pin without a timed path or on a read arc under 3 ns, and lists the outputs
that the wrappers leave unread (256, each driving only the pin buffer of
the layout). Table 1 gives its runs.

.. table:: Table 1. Runs of the read-path check

   ==========================================  =============  ==============  ======================
   database and parasitics                      read views     worst slack     result
   ==========================================  =============  ==============  ======================
   R13 clock tree, placement estimates          3 ns           +1.404 ns       pass, 256 read pins
   R13 clock tree, placement estimates          4.8 ns         -0.576 ns       fail, 256 failing
   R13 first sign-off, before the setup stage   3 ns           +1.970 ns       pass, 256 read pins
   R13 sign-off of the final block              3 ns           +1.967 ns       pass, 256 read pins
   ==========================================  =============  ==============  ======================

The second row is the check seen to fail, with copies of the read views
whose arcs were raised to 4.8 ns. On the routed block each read pin drives
a buf_4 beside the pin and the buffer drives the capture register, 0.21 ns
from the macro pin to the D pin. The slack still rests on an arc of 3 ns
taken from the model, not on a characterization, and the macro's setup and
clock arcs stay those of the typical view.

