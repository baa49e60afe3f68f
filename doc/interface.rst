.. ============================================================================
.. interface.rst
.. Ports, registers and stream behaviour of the detector
.. ============================================================================

==================
cpmd Interface
==================

.. sectnum::
   :depth: 2

Overview
========

cpmd receives one symbol of two complex samples per beat on an AXI4-Stream
sink, and returns the two LLRs of each symbol, packed two symbols to a beat,
on an AXI4-Stream source. Both streams run on ``core_clk``. An AXI4-Lite
slave on ``axil_clk`` holds the settings and the status. The arithmetic
from sample to LLR is defined bit for bit by the reference model
(``model/cpmd_model.py``), and the structure behind the ports by the cpmd
Specification.

Ports
=====

The block has the ports listed in Table 1.

.. table:: Table 1. Ports

   ===================  =====  =====  =========  ==================================================
   Port                 Dir    Width  Clock      Description
   ===================  =====  =====  =========  ==================================================
   core_clk             in     1      none       datapath clock, 80 MHz
   axil_clk             in     1      none       register clock, 40 MHz, divided from core_clk
   core_rst_n           in     1      async      core reset, active low, asynchronous at the pin
   axil_rst_n           in     1      async      register reset, active low, asynchronous at the pin
   s_axis_tvalid        in     1      core_clk   sample beat valid
   s_axis_tready        out    1      core_clk   sample beat ready, registered
   s_axis_tlast         in     1      core_clk   last symbol of a burst
   s_axis_tdata         in     32     core_clk   samples of one symbol
   m_axis_tvalid        out    1      core_clk   LLR beat valid, registered
   m_axis_tready        in     1      core_clk   LLR beat ready
   m_axis_tlast         out    1      core_clk   beat holding the last symbol of a burst
   m_axis_tdata         out    32     core_clk   LLRs of two symbols, registered
   s_axil_awvalid       in     1      axil_clk   write address valid
   s_axil_awready       out    1      axil_clk   write address ready
   s_axil_awaddr        in     8      axil_clk   write byte address
   s_axil_wvalid        in     1      axil_clk   write data valid
   s_axil_wready        out    1      axil_clk   write data ready
   s_axil_wdata         in     32     axil_clk   write data
   s_axil_wstrb         in     4      axil_clk   write byte strobes
   s_axil_bvalid        out    1      axil_clk   write response valid
   s_axil_bready        in     1      axil_clk   write response ready
   s_axil_bresp         out    2      axil_clk   write response
   s_axil_arvalid       in     1      axil_clk   read address valid
   s_axil_arready       out    1      axil_clk   read address ready
   s_axil_araddr        in     8      axil_clk   read byte address
   s_axil_rvalid        out    1      axil_clk   read data valid
   s_axil_rready        in     1      axil_clk   read data ready
   s_axil_rdata         out    32     axil_clk   read data
   s_axil_rresp         out    2      axil_clk   read response
   scan_en              in     1      static     scan shift enable, 0 in mode func
   test_mode            in     1      static     test mode, 0 in mode func
   scan_in              in     8      shift      scan chain inputs, timed in mode shift
   scan_out             out    8      shift      scan chain outputs, timed in mode shift
   ===================  =====  =====  =========  ==================================================

Ports marked static hold their level for the whole of a mode. The streams
carry no TKEEP, TSTRB, TID, TDEST or TUSER, and the AXI4-Lite port has no
AWPROT or ARPROT. ``scan_out`` is driven low until scan
insertion. In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 25 MHz.

Port timing
===========

Table 2 gives the part of the clock period that each interface spends
outside the block. The delays are counted from the mean clock arrival at the
port registers. Each input is driven by a sky130_fd_sc_hd__buf_2 and each
output drives 10 fF.

.. table:: Table 2. Port budgets in mode func

   ================  =========  ===========  ============  ============  =====================
   Interface         Clock      Input delay  Output delay  Minimum       Left inside, setup
   ================  =========  ===========  ============  ============  =====================
   sample stream     core_clk   4.5 ns       4.5 ns        0 ns          7.625 ns
   LLR stream        core_clk   5.0 ns       5.0 ns        0 ns          7.125 ns
   AXI4-Lite         axil_clk   13.5 ns      13.5 ns       0 ns          11.125 ns
   ================  =========  ===========  ============  ============  =====================

The time left inside is the period less the budget and the setup
uncertainty of 0.375 ns. The minimum delay of 0 ns is the hold budget.

The clocks must reach the block's ``core_clk`` and ``axil_clk`` pins within
0.25 ns of each other, and the rising edges of ``axil_clk`` must fall on every
other rising edge of ``core_clk``. Both resets may change at any time.

Sample stream
=============

One beat carries one symbol, two complex samples taken at 1/4 and 3/4 of the
symbol interval, with the interval starting where the symbol's frequency
pulse starts. The signal must be carrier-centred. Its carrier phase is free
and need not be known. Table 3 gives the beat format.

.. table:: Table 3. Sample beat

   =======  ======  =========================================
   Bits     Field   Format
   =======  ======  =========================================
   [7:0]    I0      first sample, in phase, 8-bit signed
   [15:8]   Q0      first sample, quadrature, 8-bit signed
   [23:16]  I1      second sample, in phase, 8-bit signed
   [31:24]  Q1      second sample, quadrature, 8-bit signed
   =======  ======  =========================================

A burst is the sequence of beats up to and including the beat with
``s_axis_tlast`` set, and it holds one symbol or more. The first
beat after a core reset, or after a beat with ``s_axis_tlast``, starts a
new burst. The indices of a burst alternate from the index of its first
symbol, which CTRL sets (section 7).

The input holds two beats ahead of the symbol in process, and
``s_axis_tready`` is low while both places are taken. The scaler output
saturates at 31, which an input envelope of about 125 reaches at
GAIN = 0x40. The envelope *A* at the input should keep
*A* · GAIN · 127 / 32,768 below 31.

LLR stream
==========

Each beat carries the LLRs of two consecutive symbols of one burst, in
symbol order, as shown in Table 4. The LLRs are 8-bit signed in the range
-127 to 127, and a positive value means that the bit is 1. The bits of a
symbol are Gray coded, with b1 at 1 for levels +1 and +3 and b0 at 1 for
levels -1 and +1.

.. table:: Table 4. LLR beat

   =======  ====================================
   Bits     Field
   =======  ====================================
   [7:0]    LLR of b1, symbol 2n of the burst
   [15:8]   LLR of b0, symbol 2n
   [23:16]  LLR of b1, symbol 2n + 1
   [31:24]  LLR of b0, symbol 2n + 1
   =======  ====================================

A burst of *N* symbols gives ceil(*N*/2) beats, and ``m_axis_tlast`` is set
on the last of them. When *N* is odd, bits [31:16] of the last beat are 0.
Bursts leave in the order in which they entered. Outside a core reset,
``m_axis_tvalid`` stays high until the beat is accepted, and
``m_axis_tdata`` and ``m_axis_tlast`` do not change meanwhile.

The LLRs of a burst's last symbol are near zero, because most of its 3RC
pulse falls after the burst. The first symbols of a burst are weaker than
the rest, because the reference starts from zero.

Throughput and latency
======================

The block takes one symbol every 16 cycles of ``core_clk``, which is
5 Msym/s or 10 Mb/s at 80 MHz. The rate holds across burst boundaries. The
first beat of the next burst may follow the beat with ``s_axis_tlast``
directly, and no slot is lost. The LLR stream needs one beat per 32 cycles
on average, but the beats of a window leave in a group of up to 8 once the
window is complete. When a full window is followed by a 1-symbol window,
the full window's beats must leave its reorder bank within one symbol
period. ``m_axis_tready`` keeps up when it is high in at least one of any
two consecutive cycles. A sink that meets only the average rate can hold up
the sample stream.

The LLR beat of a symbol is valid at most 1,072 cycles (67.0 symbol periods)
after the edge that accepts its sample beat, as derived in the Latency
section of the cpmd Specification. This holds while the sample stream keeps
pace inside a burst and ``m_axis_tready`` keeps up. After the last burst, the
block completes the pending LLRs on its own. Inside a burst a symbol slot
starts only with a new symbol, so a gap in the sample stream inside a burst
delays the LLRs of that burst by the length of the gap.

When ``m_axis_tready`` is held low, the block stalls at the first slot in
which a window's output must begin in a reorder bank whose last beat has
not yet been loaded into the ``m_axis`` output register. ``s_axis_tready``
then falls once the input's two places are taken. No symbol or LLR is lost,
and both streams resume when ``m_axis_tready`` rises.

Registers
=========

The registers are 32 bits wide at the addresses of Table 5. Address bits
[1:0] are ignored, so a byte address selects the register that holds it,
and the addresses from 0x20 to 0xFF are unmapped. Bits outside the listed
fields read as 0 and ignore writes.

.. table:: Table 5. Register map

   =======  =========  ======  ============  ==========================================================
   Address  Name       Access  Reset         Fields
   =======  =========  ======  ============  ==========================================================
   0x00     ID         RO      0x43504D44    [31:0] "CPMD" in ASCII, C in [31:24]
   0x04     CAPS       RO      0x00001008    [3:0] LANES = 8, [12:8] symbol cycles = 16
   0x08     CTRL       RW      0x00000000    [0] H_FIRST, [1] H_CONT
   0x0C     GAIN       RW      0x00000040    [7:0] GAIN, unsigned, 0x40 is unity
   0x10     LLR_SHIFT  RW      0x00000003    [2:0] right shift of the metric difference
   0x14     STATUS     RO      0x00000000    [0] BUSY
   0x18     SYMBOLS    RO      0x00000000    [31:0] symbols taken into a slot since the core reset, wraps
   0x1C     BURSTS     RO      0x00000000    [31:0] beats with m_axis_tlast sent since the core reset,
                                             wraps
   =======  =========  ======  ============  ==========================================================

The fields act as follows:

* H_FIRST sets the index of a burst's first symbol, 0 for *h* = 4/16 and 1
  for 5/16.
* H_CONT, when 1, makes the first symbol of a burst take the index opposite
  to that of the previous burst's last symbol, so that the alternation
  continues across ``s_axis_tlast``. The first burst after a core reset
  always uses H_FIRST.
* GAIN scales the samples after the tilt rotation. Each component becomes
  floor((*p* · GAIN + 2\ :sup:`14`) / 2\ :sup:`15`), saturated to -31 to
  31, where *p* is the sample times a rotation of amplitude 127.
* LLR_SHIFT sets the LLR to the difference of the two max-log metrics,
  shifted right arithmetically by LLR_SHIFT and saturated to -127 to 127.
* BUSY is 1 from the acceptance of a sample beat until the LLR beat that
  holds its LLRs has been accepted, that is while a beat waits in the input,
  a symbol is in a slot, a reorder bank holds LLRs or a beat waits in the
  ``m_axis`` output register.

GAIN, LLR_SHIFT, H_FIRST and H_CONT are loaded into the core at the edge at
which the first symbol of a burst enters its slot, and they hold for the
whole burst. That edge comes after the acceptance of the burst's first beat
and before that of its third.

SYMBOLS, BURSTS and BUSY are read directly from the core. A read returns
them as they stand after the ``core_clk`` edge before the edge that accepts
its address. SYMBOLS counts a symbol from the edge at which it enters its
slot, so it can trail the beats accepted at ``s_axis`` by the two beats that
the input holds. BURSTS counts a beat from the ``core_clk`` edge after the
one that accepts it.

AXI4-Lite behaviour
===================

The slave accepts one write and one read at a time. The write address and
the write data may arrive in either order, and each is held until the other
has arrived. The register takes the new value at the edge that accepts the
later of the two, and ``s_axil_bvalid`` rises in the next cycle. A new write
address or data beat is not accepted until the response has been accepted.
A read returns the register's value before the edge that accepts its
address, and a new read address is not accepted until the read data have
been accepted.

Byte strobes apply to the RW registers, and a byte whose strobe is 0 keeps
its value. The responses are listed in Table 6.

.. table:: Table 6. Responses

   ============================  =================================  ============
   Access                        Effect                             Response
   ============================  =================================  ============
   read of a listed register     register value                     OKAY (00)
   write of an RW register       bytes with a strobe are written    OKAY (00)
   write of an RO register       ignored                            OKAY (00)
   read of an unmapped address   data 0                             SLVERR (10)
   write of an unmapped address  ignored                            SLVERR (10)
   ============================  =================================  ============

Resets
======

Both resets are asynchronous at the pins and are synchronized in their own
domains. The synchronized reset reaches the logic two or three clock edges
after the pin falls and is released two or three edges after the pin rises,
depending on the phase of the pin's edge. Each reset must be held low for at
least 4 cycles of its own clock, which is 50 ns for ``core_rst_n`` and
100 ns for ``axil_rst_n``. Table 7 gives the behaviour at the ports.

.. table:: Table 7. Reset behaviour

   ==================  =========================================  ==========================================
   Ports               Core reset                                 AXI4-Lite reset
   ==================  =========================================  ==========================================
   sample stream       s_axis_tready low, beats in the input      not affected
                       dropped
   LLR stream          m_axis_tvalid low, unsent LLRs dropped     not affected
   AXI4-Lite           not affected, the transaction completes    awready, wready, arready, bvalid and
                                                                  rvalid low, the transaction is aborted
   registers           RW registers kept, SYMBOLS, BURSTS and     RW registers to their reset values
                       BUSY cleared
   burst in progress   dropped, the next beat starts a new burst  keeps the settings that it loaded
   ==================  =========================================  ==========================================

After a core reset the next beat starts a burst, even when the source goes
on with the burst that the reset cut. The first burst uses H_FIRST and the
values in the register file. A transfer that a port accepted in the cycles
between the fall of the pin and the synchronized reset is lost with the
reset. Both resets together act as both columns of Table 7.

``axil_rst_n`` is the ARESETn of the AXI4-Lite port, and the master must be
reset with it, because a transaction aborted by the reset gets no response.

Concurrent requests
===================

Table 8 gives the outcome wherever two requests meet on one address or
resource. Where the order is free, both outcomes are allowed. A write is
completed at the edge that accepts the later of its address and data.

.. table:: Table 8. Concurrent requests

   ==================================================  ================================================================
   Case                                                Outcome
   ==================================================  ================================================================
   write and read of one register, the read address    the read returns the old value, and a read accepted one cycle
   accepted at the edge that completes the write       later returns the new value
   write completed before the first beat of a burst    in effect for that burst
   is presented
   write completed from the presentation of a burst's  in effect for that burst or for the next one, order free
   first beat until before the edge that accepts its
   third beat
   write completed at or after the edge that accepts   in effect from the next burst
   the burst's third beat
   AXI4-Lite reset while the first beat of a burst     the burst uses the old values or the reset values, order free
   waits
   AXI4-Lite reset during a burst                      the burst completes with the settings that it loaded
   core reset during an AXI4-Lite transaction          the transaction completes, and the counters restart from 0
   read of SYMBOLS or BURSTS while the count changes   the value given in section 7, all 32 bits from one
                                                       ``core_clk`` cycle
   RAM ports shared by the units                       fixed schedule, nothing visible at the ports and no stall
   first beat of a burst in the slot after the         accepted without a lost slot, and windows and metrics start
   previous burst's last beat                          afresh
   burst end meeting LLR back-pressure                 the LLR stream stalls, then the sample stream, and nothing is
                                                       lost or reordered
   access in the first cycle after a reset ends        waits with its valid held until the port leaves reset, then
                                                       completes normally
   ==================================================  ================================================================
