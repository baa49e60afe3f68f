.. ============================================================================
.. specification.rst
.. Architecture and design specification of the detector
.. ============================================================================

======================
cpmd Specification
======================

.. sectnum::
   :depth: 3

Design
======

cpmd is a noncoherent soft-output detector for ARTM CPM: quaternary symbols,
a 3RC frequency pulse and modulation indices of 4/16 and 5/16 alternating by
symbol. It sits in the telemetry ground receiver between the digital
downconverter and the frame synchronizer, one instance per diversity channel.
The detector takes one symbol of two complex samples every 16 cycles of an
80 MHz clock (5 Msym/s, 10 Mb/s) and returns two max-log LLRs per symbol.

The block is one flat level named ``cpmd`` in sky130_fd_sc_hd, with about
38,000 standard cells and eight OpenRAM macros. The Rimoldi decomposition
makes the tilted-phase trellis time-invariant, and a differential reference
absorbs the absolute phase, so 16 correlative states remain. The arithmetic
is defined bit for bit by the reference model (``model/cpmd_model.py``). This
document gives the structure that implements it and derives its sizes and
margins. The ports, registers and stream formats are specified in the cpmd
Interface.

Units
-----

Samples pass through the units of Table 1 in data-flow order. The cell
counts are the planned figures at LANES = 8.

.. table:: Table 1. Units and planned cells

   =================  ====================  ====================================================  ======
   Unit               Module                Function                                              Cells
   =================  ====================  ====================================================  ======
   input              cpmd_input            AXI4-Stream sink, skid buffer, symbol register        500
   scaler             cpmd_scaler           tilt rotation and gain, rounded to 6 bits             1,300
   matched filter     cpmd_mf_bank,         8 complex multiply lanes and the waveform ROM,        11,500
                      cpmd_mf_lane          4 correlations a cycle
   reference and BM   cpmd_bmu              per-survivor references, 4 branch metrics a cycle     13,500
   forward            cpmd_fwd              one radix-4 ACS a cycle, alpha and BM staging         3,000
   training           cpmd_bwd_train        backward radix-4 ACS from equal metrics               1,500
   output             cpmd_bwd_out          backward radix-4 ACS with max-log LLRs                2,300
   LLR out            cpmd_llr_out          two-window reorder buffer, AXI4-Stream source         1,500
   control            cpmd_ctrl             slot scheduler, window sequencer, RAM addressing      1,500
   registers          cpmd_axil_regs        AXI4-Lite slave and register file on axil_clk         1,200
   wrappers           cpmd_sram_256x32,     macros and read-capture registers, clock gates,       1,200
                      cpmd_sram_512x32,     reset synchronizers
                      cpmd_clock_gate,
                      cpmd_reset_sync
   total                                                                                          39,000
   =================  ====================  ====================================================  ======

The planned 39,000 cells are accepted as the required size of about 38,000.
The per-state registers of section 4.3 are included. The first synthesis
gave more (57,957 cells with the flow's mapping, 42,590 with the kit's adder
map), because the plan's figures leave out the scaler's tilt rotation and
undercount the per-state registers. Nothing is added or removed to move the
count, and every run reports it against 38,000.

Lane count
----------

LANES is a parameter of ``cpmd`` and is built only at 8. The RTL asserts
this value, and the CAPS register reports it with the slot length.

A symbol needs 64 correlations of two samples each, which is 128 complex
multiplies. The lanes work in pairs, lane *l* computing sample *l* mod 2 of
correlation *l*/2, so a bank completes LANES/2 correlations (rounded down)
per cycle. Table 2 compares the slot that the customer's rule of
ceil(128/LANES) cycles requires with the slot that the paired bank can give.

.. table:: Table 2. Slot length by lane count

   =====  ==================  =====================  ==================================
   LANES  Required (cycles)   Correlations a cycle   Paired bank (cycles)
   =====  ==================  =====================  ==================================
   8      16                  4                      16, one radix-4 ACS a cycle
   7      19                  3                      22, misses the rule
   6      22                  3                      22, needs a 3-wide forward unit
   =====  ==================  =====================  ==================================

At 8 lanes the bank delivers the four branches of one state per cycle, which
is what one radix-4 ACS consumes. Seven lanes leave one lane idle and miss
the required slot. Six lanes meet it only with a different forward unit and
with state orders derived for a 22-cycle slot, so neither is built.

Signal model and trellis
========================

Phase and tilt
--------------

The transmitted phase over symbol interval *n* is

.. math::

   \psi(t) = \pi \sum_{k \le n-3} h_k I_k
              + 2\pi \sum_{k=n-2}^{n} h_k I_k \, q(t - kT),
   \qquad I_k = 2U_k - 3, \quad h_k = m_k / 16

with *U*\ :sub:`k` in 0 to 3, *m*\ :sub:`k` alternating 4 and 5, and *q* the
phase response of the 3RC pulse, which reaches 1/2 after three symbols. The
first sum splits into a data term and a tilt:

.. math::

   \pi \sum_{k \le n-3} h_k I_k
   = \frac{2\pi}{16} \sum_{k \le n-3} m_k U_k
   \; - \; 3\pi \sum_{k \le n-3} h_k

The data term is a multiple of 2π/16 and is tracked by each survivor as a
4-bit tilted phase θ. The tilt is independent of the data and grows by
3π\ *h*\ :sub:`k` each symbol. The second sum depends only on the three
symbols inside the pulse and on the index pattern, and is held in the
waveform ROM.

Tilt removal
------------

The scaler rotates both samples of symbol *n* of a burst by a phase
φ\ :sub:`n` in steps of π/16:

.. math::

   \varphi_0 = 0, \qquad \varphi_{n+1} = (\varphi_n + 3 m_n) \;\mathrm{mod}\; 32

so that it applies 3π times the sum of *h*\ :sub:`k` over the burst's
symbols before *n*. Added to the tilt that the signal carries up to symbol
*n* - 3, the rotation leaves 3π(\ *h*\ :sub:`n-1` + *h*\ :sub:`n-2`\ ),
the carrier phase and a constant from the symbols before the burst. Two
consecutive indices always sum to 9/16, so the residual is constant over the
burst, and the differential reference cancels it. Because
3π\ *h* = 3\ *m* steps of π/16 and 2π is 32 steps, a 5-bit phase holds the
rotation without error, and one phase serves both samples. The phase is
reset to 0 at each burst's first symbol.

Trellis
-------

State (*a*, *b*) holds the two previous symbols, *a* = *U*\ [*n*-1] and
*b* = *U*\ [*n*-2], with index 4\ *a* + *b*. The predecessors of state
(*a*, *b*) are (*b*, *x*) for *x* = 0 to 3, and branch (*a*, *b*, *x*) is the
symbol triple *U*\ [*n*], *U*\ [*n*-1], *U*\ [*n*-2] that selects one of the
64 waveforms of the current index. When state *s* takes predecessor *p* with
symbol *x*, its tilted phase becomes θ\ :sub:`s` = (θ\ :sub:`p` +
*m*\ :sub:`n` *x*) mod 16. The index of symbol *n*-2 equals that of symbol
*n*, so the current index is the right weight for the symbol that leaves the
pulse.

The bits of a symbol are Gray coded as listed in Table 3. A positive LLR
means that the bit is 1.

.. table:: Table 3. Symbol mapping

   ====  =====  ===  ===
   U     I      b1   b0
   ====  =====  ===  ===
   0     -3     0    0
   1     -1     0    1
   2     +1     1    1
   3     +3     1    0
   ====  =====  ===  ===

Index of a burst's first symbol
-------------------------------

Each burst starts its alternation from an index selected by CTRL. The first
symbol uses H_FIRST (0 gives *h* = 4/16, 1 gives 5/16). When H_CONT is set
and a burst has been received since the last core reset, the first symbol
instead takes the index opposite to that of the previous burst's last
symbol, so the alternation continues across ``s_axis_tlast``. After a core
reset the first burst always uses H_FIRST.

Detection
---------

The matched filter correlates the two scaled samples *y* of a symbol with
the waveforms *w* of each branch, *z* = Σ *y* · conj(*w*). The reference of
a survivor is the sum of its last eight rotated correlations,
rot(\ *z*, -θ), in the absolute frame. When state *s* takes predecessor
*p*, its reference becomes base(\ *p*) + rot(\ *z*, -θ\ :sub:`p`), where
base(\ *p*) is *p*'s reference without the term of eight symbols back. That
term is read again from the MF RAMs and rotated by the phase that the
survivor had then, so the term added and the term removed cancel exactly.

The branch metric is Re{\ *z* · conj(rot(ref\ :sub:`p`, θ\ :sub:`p`))},
and the forward ACS keeps the largest of the four candidates
α\ :sub:`p` + γ through a fixed tree: the winner of branches 0 and 1 is
compared with the winner of branches 2 and 3. The training and output
recursions run the same tree backward, β\ :sub:`n`\ (*p*) being the largest
of β\ :sub:`n+1`\ (4\ *a* + *b*) + γ\ :sub:`n`\ (*a*, *b*, *x*). For each
bit of the newest symbol *a*, the output recursion forms
α + γ + β over the 64 branches and keeps the largest metric with the bit at
1 and at 0. The LLR is their difference, shifted right by LLR_SHIFT and
saturated.

A burst's forward recursion starts with all predecessors at α = 0,
reference 0, θ = 0 and the symbol history (*b*, *x*), and the alpha row
stored for the first symbol is therefore zero. The branch metrics of the
first symbol are zero, so the first LLRs of a burst rest on the later
symbols. The last symbol of a burst has LLRs near zero, because most of its
3RC pulse falls after the burst and its samples carry little of it.

Number formats
==============

Quantities are two's complement unless marked unsigned. Table 4 gives the
format of each stage with the bound that sets its width.

.. table:: Table 4. Stage formats

   ======================  ============  =======================================================
   Quantity                Width         Bound
   ======================  ============  =======================================================
   input sample I, Q       8             -128 to 127
   rotation C32, S32       8             round(127 cos), round(127 sin), steps of π/16
   rotation C16, S16       8             the same in steps of 2π/16
   rotated sample          16            \|x\| · (\|C\| + \|S\|) <= 128 · 180 = 23,040
   GAIN                    8 unsigned    0x40 is unity, output about 1/4 of the input
   scaled sample y         6             saturated to -31 to 31
   waveform w              6             -31 to 31
   correlation z           8             4 · 31 · 31 = 3,844, shifted right by 4 with rounding
                                         and saturated to -127 to 127
   rotated term rot(z)     9             (127 · 180 + 64) / 128 gives 179
   reference               12            eight rotated terms, 8 · 179 = 1,432
   rotated reference R     12            (1,432 · 180 + 64) / 128 gives 2,014
   branch metric γ         10            saturated to -512 to 511
   path metric α, β        16 modulo     spread bound below
   LLR                     8             saturated to -127 to 127
   tilt phase φ            5 unsigned    steps of π/16
   tilted phase θ          4 unsigned    steps of 2π/16
   ======================  ============  =======================================================

The path metrics grow without limit and wrap modulo 2\ :sup:`16`, and two
metrics are compared by the sign of their 16-bit difference. This is correct
while any two compared values lie less than 2\ :sup:`15` apart. Any
state at symbol *n* reaches any state at *n* + 2 by exactly one path, so the
spread of the alphas after two symbols is at most 2 · (511 + 512) = 2,046,
and the betas obey the same bound. A candidate adds one branch metric, which
gives a spread of at most 3,069 at the compare tree. The LLR metrics
α + γ + β spread by at most 2,046 + 1,023 + 2,046 = 5,115. The margin to
32,768 is large, and no renormalization is needed.

Symbol slot and state orders
============================

Slot
----

All units run on a symbol slot of P = 16 cycles, counted by a cycle
counter *c* (0 to 15). A slot counter *g* counts slots. An input slot
carries one symbol, and a flush slot carries none and moves the pipeline on
after a burst (section 5.3).

Loop bound
----------

The forward ACS takes the 16 states in a fixed order σ\ :sub:`f`, one per
cycle. A state's decision must reach its rotated reference before any
successor forms its branch metrics in the next slot. For state *s* in cycle
*t*\ :sub:`s` and predecessor *p* in cycle *t*\ :sub:`p`, this requires
P + *t*\ :sub:`s` - *t*\ :sub:`p` >= L, where L is the loop latency from the
ACS input to the rotated reference.

No order allows L above 8. Let (*u*, *v*) be the state in cycle 15 and
(*u*', *v*') the state in cycle 0. Every successor (·, *u*) of the last state
must sit at cycle L - 1 or later, and every predecessor (*v*', ·) of the first
state at cycle 16 - L or earlier. State (*v*', *u*) is both, so
L - 1 <= 16 - L, which gives L <= 8.

The order

    σ\ :sub:`f` = 14, 0, 2, 12, 11, 3, 10, 9, 8, 1, 4, 15, 13, 7, 6, 5

reaches L = 8 on all 64 edges, and the forward pipeline is built for that
latency. Row-major order allows only 4. The backward recursions take state
*p* = (*b*, *x*) from the four states (*a*, *b*). Swapping the two digits of
each state maps this dependence onto the forward one, so the digit-swapped
order

    σ\ :sub:`b` = 11, 0, 8, 3, 14, 12, 10, 6, 2, 4, 1, 15, 7, 13, 9, 5

also reaches 8.

Two copies by slot parity
-------------------------

With one register per state, a predecessor taken at *t*\ :sub:`p` overwrites
its value about L cycles later, so each successor in the same slot would
have to read the old value first, *t*\ :sub:`s` - *t*\ :sub:`p` <= L - 1.
The argument above, with the roles of the first and last states exchanged,
shows that this needs L - 1 >= 8 for any order, which contradicts L <= 8.
In σ\ :sub:`f`, state 14 is taken in cycle 0 while its successor 7 is taken
in cycle 13, and 8 of the 64 edges fail for the reference alone.

Every per-state register (alpha, reference, leave term, tilted phase and
symbol history in the forward unit, beta in both backward units) is
therefore kept in two copies selected by slot parity. A state reads the copy
of the previous slot and writes the other. The copies cost about 1,800
flops.

Slot timing
-----------

Table 5 gives the timing of the front end and the forward unit for the
symbol of slot *g*. Position *t* is the state σ\ :sub:`f`\ [*t*], stage r0
of position *t* falls in cycle 6 + *t*, and cycles past 15 fall in slot
*g* + 1.

.. table:: Table 5. Front end and forward timing

   ===========================  ==============================================
   Step                         Cycle
   ===========================  ==============================================
   symbol and slot settings     stable in c = 0 to 15
   scaler output y              c = 3 to c = 2 of slot g + 1
   matched filter inputs        c = 3 + t
   correlations z(a, b, 0..3)   registered, valid in c = 6 + t
   branch metric multiply       r0 and r1, rotated reference read in r0
   saturate, alpha add          r2, alpha and θ read in r2
   compare, select              r3 and r4, select in r5
   state registers              written at the end of r5
   rotated reference R          r6 and r7, available in r8
   leave term                   MF RAM read in r6, data in r8, base written
                                at the end of r10
   branch metric of position t  valid in c = 8 + t
   ===========================  ==============================================

Windows and bursts
==================

Window schedule
---------------

A burst is cut into windows of 16 symbols from its first symbol, and the
last window holds the remaining 1 to 16. The forward unit stores the branch
metrics and alphas of slot *g* at ring position *g* mod 64. For a window
with its first symbol in slot *S* and a length of *len* symbols, training
runs backward over the window from equal metrics in the *len* slots from
*S* + 16 on, and the output recursion runs backward over it in the *len*
slots from *S* + 48 on. In slot *g* they process position

    *q* = *S* + *len* - 1 - *i*,  with *i* = *g* - *S* - 16 for training and
    *g* - *S* - 48 for output, 0 <= *i* < *len*

The output over window *W* starts from the betas that training left at the
first symbol of window *W* + 1 when that window belongs to the same burst,
and from equal metrics otherwise. Training results that are needed are held
in one of two hold banks, which alternate.

Why the schedule holds
----------------------

The offsets are counted in slots from each window's first symbol, not in
window periods. A window therefore occupies its units for *len*
consecutive slots, and two windows cannot meet in one unit, whatever their
lengths. Back-to-back bursts of 17 symbols give windows of 16, 1, 16,
1 and so on, and each of them still gets slots of its own. The timing then
follows from four bounds.

1. All windows but the last of a burst have 16 symbols, so window *W* + 1
   starts in slot *S* + 16. Its training ends in slot
   *S* + 31 + *len*\ :sub:`W+1`, at most *S* + 47, before the output over
   *W* starts in slot *S* + 48.
2. The last training slot and the first output slot are consecutive in the
   worst case. The output takes each state 13 cycles after training took it,
   and training writes a beta 3 cycles after taking the state. With the edge
   bound of 8, each hold value is written at least 2 cycles before the
   output's first stage reads it.
3. The output over *W* reads position *S* last, in slot *S* + 47 + *len*
   and the first cycles of the slot after. The forward unit writes position
   *S* again from slot *S* + 64 on (alpha words from cycle 12, branch
   metric rows from slot *S* + 65), so no row is overwritten before it is
   read.
4. A hold bank is written in the last training slot of a window and read in
   the first output slot of the window before it. The result of *W* + 1 is
   live from the slot that writes it, at most *S* + 47, to slot *S* + 48.
   The next result that is kept, that of *W* + 2, is written no earlier
   than slot *S* + 48. At most two results are live at once, so two banks
   suffice.

The LLRs of window *W* are complete one slot after its last output slot and
are sent in symbol order from a reorder bank. The two reorder banks
alternate by window.

Bursts and flush slots
----------------------

A burst ends at the beat with ``s_axis_tlast``. No recursion uses metrics
across a burst boundary. The next burst may enter in the very next slot,
starts a new window, and starts its forward recursion from zero state. At 8
lanes the block's rate equals the 5 Msym/s of the source, so a burst
boundary must cost no slot, and flush slots run only while no input waits.

A slot starts at the end of cycle 15, or in any idle cycle, by these rules:

* An input slot starts when the skid buffer holds a beat.
* A flush slot starts when no beat waits, the last accepted beat had
  ``s_axis_tlast`` (or no beat was accepted since the core reset), and
  symbols remain whose LLRs are not complete.
* Either kind starts only if, when the slot that ends is the first output
  slot of a window, that window's reorder bank is empty. A bank is empty
  once its last beat has been loaded into the ``m_axis`` output register.
  The bank's first LLR is written in cycle 15 of the slot that starts, so
  the check leaves the bank a whole slot to drain, and back-to-back 1-symbol
  bursts cost no slot.

When no input follows a burst, flush slots finish it. The output recursion
over its last window ends 48 slots after the burst's last symbol, and the
LLRs are complete in the slot after. Inside a burst a slot starts only with a symbol,
so a gap in the input stream holds all units, including the windows that
are still being completed.

Latency
-------

The latency is counted from the edge that accepts a sample beat to the
edge from which its LLR beat is valid, while the sample stream keeps pace
and ``m_axis_tready`` keeps up (cpmd Interface, Throughput and latency).
The first symbol of a full window waits longest. Its beat can be accepted
into the input's second place one cycle after a slot starts, behind the
symbol of the next slot, and it then waits 31 cycles for its own slot *S*.
Its LLRs are the last of the window and are written in cycle 15 of slot
*S* + 64, which completes the reorder bank at the end of the 65th slot from
*S*. The bank's first beat, which holds them, is loaded into the ``m_axis``
output register at the next edge. The bound is therefore

    31 + 65 · 16 + 1 = 1,072 cycles

or 67.0 symbol periods, against the limit of 100. Each later pair of
symbols enters 32 cycles after the pair before it, while its beat is loaded
at most 2 cycles after the beat before, and the shorter last window of a
burst completes earlier, so no other symbol waits as long.

Memories
========

Macros
------

The eight macros are sky130_sram_macros of the PDK. All are clocked by
``core_clk`` on both ports, and Table 6 gives their use at LANES = 8.

.. table:: Table 6. Macros

   =======================  ===================================  ==============================================  =======================
   Instance                 Macro                                Contents                                        Ring
   =======================  ===================================  ==============================================  =======================
   u_mf_ram0, u_mf_ram1     sky130_sram_1kbyte_1rw1r_32x256_8    correlations, 2 per word, 16 words a symbol     16 symbols
   u_bm_ram0 to u_bm_ram4   sky130_sram_1kbyte_1rw1r_32x256_8    branch metrics, 16 of 10 bits a 160-bit row     64 symbols, 4 rows each
   u_alpha_ram              sky130_sram_2kbyte_1rw1r_32x512_8    alphas, 2 of 16 bits per word                   64 symbols, 8 words each
   =======================  ===================================  ==============================================  =======================

The MF RAMs hold 64 correlations of 16 bits per symbol, and the leave term
of eight symbols back needs at least nine symbols, so 16 are kept. The BM
RAMs hold 640 bits per symbol as four 160-bit rows across five macros, and
the alpha RAM 256 bits per symbol as eight words. Both rings hold four
windows.

Memory maps
-----------

The word layout of each macro is given in Table 7. The MF RAMs are
addressed by the symbol *k* that they hold. The ring position *q* is the
slot *g* for a write and the processed position for a read. BM RAM *m*
(u_bm_ram0 to u_bm_ram4) holds bits [32\ *m* + 31 : 32\ *m*] of each row.

.. table:: Table 7. Memory maps

   ===========  ================================  ==========================================================
   RAM          Address                           Word
   ===========  ================================  ==========================================================
   u_mf_ram0    {k mod 16 (4 bits), state s}      [31:16] z(s, 1), [15:0] z(s, 0), each {Q[15:8], I[7:0]}
   u_mf_ram1    {k mod 16 (4 bits), state s}      [31:16] z(s, 3), [15:0] z(s, 2)
   BM RAM m     {q mod 64 (6 bits), row r}        bits [32m+31:32m] of row r
   u_alpha_ram  {q mod 64 (6 bits), word w}       [31:16] α(σ\ :sub:`b`\ [2w+1]), [15:0] α(σ\ :sub:`b`\ [2w])
   ===========  ================================  ==========================================================

A 160-bit BM row *r* holds the 16 branch metrics of the four states
σ\ :sub:`b`\ [4\ *r*] to σ\ :sub:`b`\ [4\ *r* + 3], taken as *p* =
(*b*, *x*) by the backward recursions. Metric *j* = 4 · (index of *p* in the
group) + *a* is γ(\ *a*, *b*, *x*\ ) at bits [10\ *j* + 9 : 10\ *j*]. Alpha
row *q* holds the metrics entering symbol *q*, so the output recursion never
reads a row that the forward unit is writing.

Access schedule
---------------

A read address is presented in cycle *T*, the data arrive after the falling
edge in *T* + 1 and are registered in the wrapper at the end of *T* + 1, and
the data are used in *T* + 2. The BM RAMs use port 0 alone in a fixed
time-division schedule by *c* mod 4: 0 for the write, 1 for a training read,
2 for an output read and 3 idle. Port 1 of the BM RAMs is deselected and
tied. Table 8 lists the accesses of one slot *g*.

.. table:: Table 8. Accesses per slot

   ===========  ====  ========================================  ===============================================
   RAM          Port  Access                                    Cycles
   ===========  ====  ========================================  ===============================================
   MF RAMs      0     write z of position t, symbol g           c = 6 + t
   MF RAMs      1     leave term of position t, symbol g - 7    c = 12 + t
   BM RAMs      0     write rows 0 to 3 of symbol g             c = 8 and 12 of slot g + 1, c = 0 and 4 of
                                                                slot g + 2
   BM RAMs      0     training read of row r                    c = 9 + 4r, captured in c = 11 + 4r
   BM RAMs      0     output read of row r                      c = 6 + 4r, captured in c = 8 + 4r
   alpha RAM    0     write word w of row g                     c = 12 + w
   alpha RAM    1     output read of word w                     c = 7 + 2w, held in c = 9 + 2w and 10 + 2w
   ===========  ====  ========================================  ===============================================

Cycles past 15 fall in the next slot. A training slot takes state
σ\ :sub:`b`\ [*u*] in cycle *u* = (*c* - 12) mod 16, and an output slot in
*u* = (*c* - 9) mod 16. Each backward unit loads a 160-bit row
register from the capture registers, valid for *u* = 4\ *r* to 4\ *r* + 3.

No row is complete before the last metric of the slot, because rows 1 and 3
each hold a metric of forward cycle 0 and one of cycle 15. The forward unit
therefore stages the 640 bits of a symbol in two buffers, and the writes of
one symbol run into the slot in which the next symbol fills the other
buffer.

On the MF RAMs the reader trails the writer by 7 or 8 symbols. On the alpha
RAM a row is read at least 33 slots after it was written, and for the last
time before cycle 12 of the slot that rewrites it (section 5.2). The two
ports therefore do not address one word in the same cycle. RTL
assertions compare the addresses of both ports in each cycle and check that
each BM row and alpha word is written before it is read since its last
overwrite.

Freeze rule
-----------

A registered signal, ``advance``, is high in each cycle of a running slot.
The datapath (scaler, matched filter, BMU, forward, training, output and the
RAM capture registers) and the clock pins of all eight macros are clocked
through cpmd_clock_gate with ``advance`` as its enable. When no slot runs,
all of it freezes and the counters *c* and *g* stop, so a stall is invisible
to every pipeline. The macros must stop too, because the OpenRAM model drives
its read data unknown after every clock edge and refreshes it only on a read,
so a read in flight across a stall would be lost on an ungated macro. For
the same reason each consumer takes a read word in the one cycle after its
capture, and the output recursion keeps the upper alpha half for its second
cycle in a register of its own. ``test_mode`` deselects every macro. Stalls
occur only between slots.

SRAM read timing
----------------

Read data leave the macro after the falling edge and are registered at the
next rising edge by the capture registers of the wrapper. Each read pin
drives one buffer placed beside the pin, because the SRAM outputs carry no
diffusion for the antenna rule, and the buffer drives the capture register
with no other logic in between. The capture registers are placed in the
channel rows nearest their pins. The macro's Liberty view is typical only
and gives about 0.5 ns of access, while its simulation model gives 3 ns.
The read path is designed to 3 ns, which leaves

    6.25 - 0.375 - 3.0 - 0.45 = 2.425 ns

of the half period, after setup uncertainty and flop setup at ss, for the
pin buffer, wire, skew and derate. This is the 2.4 ns of the budgets.
``make signoff`` times every read path on the sign-off database with
propagated clocks and the sign-off parasitics at ss_100C_1v60, using read
views of the macros whose clock-to-``dout`` arcs are 3 ns and the SDC's 10%
derate on them, and fails on any negative slack. Any other slack through a
macro rests on the typical view and is reported as an estimate.

Clocks, resets and modes
========================

Clocks
------

The block has the two clocks listed in Table 9.

.. table:: Table 9. Clocks

   ==========  ==================  ======================================
   Clock       Period              Domain
   ==========  ==================  ======================================
   core_clk    12.5 ns (80 MHz)    datapath, control, RAMs
   axil_clk    25 ns (40 MHz)      AXI4-Lite slave and register file
   ==========  ==================  ======================================

``axil_clk`` is divided from ``core_clk`` outside the block, and its rising
edges fall on every other rising edge of ``core_clk``. Both clocks are
created on their ports with aligned waveforms and are timed together, with
no clock groups and no false paths between them. A path between the clocks
has 12.5 ns in either direction. Setup uncertainty is 0.375 ns and hold
uncertainty 0.05 ns. Setup is met at ss_100C_1v60, hold at ss_100C_1v60 and
ff_n40C_1v95. The clock tree balances the ``axil_clk`` sinks to the
``core_clk`` insertion delay.

The integrating level must deliver ``core_clk`` and ``axil_clk`` to the
block's pins within 0.25 ns of each other, in either direction. The SDC adds
this skew to the uncertainty of the paths between the two clocks in both
directions, giving 0.625 ns for setup and 0.30 ns for hold.

Clock tree
----------

Both clocks enter on the west edge, and each pin drives a clkbuf_16 placed
beside it, so that the wire to the trunk is driven by a clock buffer rather
than by the outside driver. A tree top more than 700 um from its root buffer
is reached through clkbuf_16 trunk buffers. ``core_clk`` clocks the ungated
control registers directly and the six unit clocks through their clock
gates. Each unit clock gets a tree of its own from the tree builder, which
places each gate beside the root of its tree, with the kit's clkbuf cells
and the clock nets on met3 and met4.

The SRAM clock pins are taken off ``ram_clk`` while the tree is built. Each
pin is then fed from the ``ram_clk`` register tree through a short path of
clock buffers. The first buffer stands beside a buffer of that tree and is
fed from the same net, the last one is placed beside the macro pin, and the
buffers between are at most 350 um apart. The tap and the number of buffers
are chosen so that the pin arrives with the ``ram_clk`` registers, so a
macro is clocked with the registers that exchange data with it.

The early ``core_clk`` groups (the ungated registers and each unit clock)
are brought to the latest group mean by sized clock buffers at their roots.
``axil_clk`` is then brought to the mean insertion delay of every
``core_clk`` register and macro clock pin by a chain of clkbuf_2 at its
root, since its 71 registers sit beside the pin and would otherwise be
clocked about 3.3 ns early. Balancing is done at ss_100C_1v60 on placement
estimates. After the detailed route the ECO stage measures the tree again on
extracted parasitics. A group whose earliest sink lies more than 0.7 ns
below the latest ``core_clk`` sink gets one more sized buffer at its root,
and a leaf whose sinks see more than 0.20 ns of slew at ss is split by a
copy of its driver for the farther half of its sinks. The clock
gates' own clock pins arrive about 2.3 ns before the registers, which the
enable paths from the slot scheduler must absorb within the cycle.

The clock tree must meet the targets in Table 10 in both modes at every
corner, on the extracted parasitics of the sign-off run, where
``scripts/measure.sh`` holds them. The ``axil_clk`` bound is the 0.25 ns
that the integrating level may leave between the two clock pins, which the
SDC adds to the uncertainty between the clocks, so the two trees inside the
block are held to the same bound. The insertion bound keeps the derate of
the unshared clock paths (5% on each side, 0.5 ns over 5 ns) inside the
0.8 ns setup margin held after the clock tree. The spread bound is that
same margin, which a path between the earliest and the latest sink may use
up. The means and the spread are taken over the rising arrivals at every
register and macro clock pin of the clock, clock-gate pins excluded.

.. table:: Table 10. Clock tree targets

   ==========================================  ===============
   Figure                                      Target
   ==========================================  ===============
   ``axil_clk`` mean minus ``core_clk`` mean   within 0.25 ns
   ``core_clk`` mean insertion delay           at most 5.0 ns
   ``core_clk`` spread, latest minus earliest  at most 0.8 ns
   SRAM clock driver to macro pin              at most 50 um
   ==========================================  ===============

Resets
------

``core_rst_n`` and ``axil_rst_n`` are active low and asynchronous at the
pins. Each passes through a cpmd_reset_sync in its own domain, two flops
with no asynchronous clear, so that both assertion and release reach the
logic on a timed clock edge. The control and handshake registers use the
synchronized reset synchronously, and the datapath registers have no reset.
No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone acts as follows:

* A core reset clears the slot machine, the stream handshakes, the skid
  buffer, the reorder buffer, the status counters and the index history,
  and drops any burst in progress. The register file keeps its contents.
  Settings are loaded from the register file at each burst's first symbol,
  so the first burst after the reset runs with the register file's values.
* An axil reset returns the register file to its defaults and aborts any
  AXI4-Lite transaction. The core keeps running, and a burst in progress
  keeps the settings that it loaded at its first symbol.

Each reset must be held low for at least 4 cycles of its own clock, which is
50 ns for ``core_rst_n`` and 100 ns for ``axil_rst_n``. A low pulse of four
periods at an arbitrary phase contains at least three rising edges at which
the pin is stable, because only the first or the last edge can fall inside
the flop's setup and hold window. Two of these edges fill both synchronizer
stages with the asserted level, whatever they held before, and the third
applies the reset to the control registers. No handshake crosses between
the clock domains, so nothing else needs clearing.

Modes and scan
--------------

Two modes are signed off. Mode ``func`` holds ``scan_en`` and ``test_mode``
at 0. Mode ``shift`` holds both at 1 and runs both clocks at 40 ns (25 MHz).
In ``test_mode`` all SRAM chip selects are held inactive, so a shift cannot
write a macro.

Every flop is on one of 8 scan chains, stitched by placement. A chain
crosses between the clock domains only through a lockup latch, and no chain
ends on the first stage of a synchronizer. The resets are synchronous, so
they act through the functional data input and do not disturb a shift. The
registers of each unit sit behind a cpmd_clock_gate
(sky130_fd_sc_hd__sdlclkp), whose test enable is ``scan_en``.

Floorplan
=========

Outline
-------

The die is a 1.4:1 rectangle with the long edge north. Starting utilization
is the synthesized standard-cell area, scan flops included, over the core
area open to standard cells. That area leaves out the macros, a 10 um halo on
their sides without pin rows, and the routing channels along their pin
rows. Table 11 derives the core from the planned cell area of 0.456 mm²
and the macro sizes of the PDK.

.. table:: Table 11. Core area

   ====================================  ==================================  ===========
   Item                                  Derivation                          Area
   ====================================  ==================================  ===========
   open to standard cells                0.456 mm² / 0.46                    0.991 mm²
   seven 32x256 macros                   7 · 479.78 · 397.5 um               1.335 mm²
   one 32x512 macro                      683.1 · 416.54 um                   0.285 mm²
   channels and halos                    remainder, about 460 um of          0.453 mm²
                                         channels and the halos
   core                                  2,070 · 1,480 um                    3.064 mm²
   ====================================  ==================================  ===========

The macros cover 53% of the core. The exact outline is computed by the flow
from the synthesized area by this rule. The RTL is frozen at commit 3bfbd55,
whose netlist has 57,957 cells at synthesis with the scan flops counted.
Table 12 gives the outline that the rule gives for it, which joins the limits
as a goal.

.. table:: Table 12. Outline at RTL freeze

   ==========================  ======================  ======================
   Figure                      Release 1.0             Release 1.1
   ==========================  ======================  ======================
   die width                   2,269.64 um             2,254.46 um
   die height                  1,621.12 um             1,610.24 um
   die area                    3,679,359 um²           3,630,222 um²
   core width                  2,249.40 um             2,234.22 um
   core height                 1,599.36 um             1,588.48 um
   core area                   3,597,600 um²           3,549,014 um²
   open to standard cells      1,468,992 um²           1,422,621 um²
   starting utilization        46.5%                   45.7%
   spare cells                 none                    6,464 um²
   macros over the core        45%                     45.6%
   ==========================  ======================  ======================

The flow sets the channels from nominal widths and prints 46.0%. Once the
channels are aligned to the grid the open area is 1,468,992 um², which
gives the 46.5% of the table (``scripts/measure.sh``).

Release 1.1 derives its outline by the same rule from its own netlist,
frozen at commit 16b61f5, with the spare cells counted in the cell area and
the macro columns, turns and channel widths of release 1.0. Its column of
Table 12 is read by ``scripts/measure.sh`` from the placed database of run
P15.

Macro arrangement
-----------------

The macros stand in four columns along the south edge, turned 90 degrees so
that their pin rows face east and west into channels that lead north. Each
column is turned so that its busier pin row faces the logic that uses it.
Table 13 gives the arrangement from west to east.

.. table:: Table 13. Macro columns

   ======  ===========  ===========  =============  =====================================
   Column  Lower        Upper        Channel nets   Logic above and beside
   ======  ===========  ===========  =============  =====================================
   A       u_mf_ram0    u_mf_ram1    about 176      input, scaler, matched filter
   B       u_bm_ram0    u_bm_ram1    about 160      matched filter, BMU
   C       u_bm_ram2    u_bm_ram3    about 160      BMU, forward, training
   D       u_bm_ram4    u_alpha_ram  about 200      output recursion, LLR out
   ======  ===========  ===========  =============  =====================================

Turned, the columns are 397.5 um wide (416.5 um for D) and 960 um high
(1,163 um for D). They take 1,609 um of the core width and leave about
460 um for the channels. The channels are sized from their nets at about 2
nets per micron on met2 and met4 after the grid and the router's derating,
which gives 80 to 100 um where two pin rows meet. They hold only the
wrappers' capture registers and buffers. The first global route's
congestion map sets the final widths.

Logic band and pins
-------------------

The logic band runs west to east above the columns in data-flow order, from
the input pins at the north-west to the output pins at the north-east, and
each unit is given room in proportion to its cells. Control and the register
file take a strip at the west edge beside their pins.

Both streams are on the north edge, the sample stream at the west end and
the LLR stream at the east end, each in the order valid, ready, last, then
data LSB first from west to east. That is 70 pins. The AXI4-Lite port,
clocks, resets and scan ports are on the west edge, 120 pins in all.

Power grid
----------

The grid has met1 rails, met4 straps in the band and the channels, and met5
straps across the core. Signals are routed on met1 to met4. A turned macro's
met4 supply rails run east and west at its two ends, parallel to met5, so a
uniform grid would not reach them. A macro grid therefore lays a met5 pair
over each end, with centres about 2.2 and 5.6 um in from the edge, and joins
it to the core grid. VPWR and VGND enter on met5 at the east and west die
edges. The static IR drop limit of 3% per rail (54 mV) is judged from those
pins with each SRAM counted at 5 mW.

Implementation
==============

The flow is OpenROAD-flow-scripts in two layers. The kit layer is generated
by script from the installed PDK and restricts it (don't-use list, clock
cells of the clkbuf and clkinv families, tie, tap, fill and endcap), and it
carries the fitted per-layer and per-via R and C. The block layer holds the
configuration by stage and the hooks for floorplan, pins, power grid, scan,
clock tree, repair and ECO, which find objects by query. There is one SDC
per mode.

The fitted RC must bring the global-route slack of the 200 worst setup paths
within 250 ps of the extracted slack, and the capacitance of 90% of the nets
longer than 100 um within 8%. Placement, clock tree synthesis and global
route each carry a setup margin with its recorded reason. An endpoint
that fails after extraction in any run must have had less slack than that
margin at each earlier stage.

Budgets
=======

Table 14 collects the budgets that verification and sign-off hold the design
to.

.. table:: Table 14. Budgets

   ==============  ======================================  ===============================================
   Item            Budget                                  Measured by
   ==============  ======================================  ===============================================
   cells           about 38,000 at LANES = 8               first synthesis, then every run
   throughput      one symbol every 16 cycles, burst       workload run over back-to-back bursts
                   boundaries included
   latency         at most 100 symbols, input beat to      workload run
                   the LLR beat of that symbol
   survivor loop   8 cycles from ACS input to rotated      RTL assertion
                   reference, on every edge
   SRAM read       3 ns after the falling edge, then       slack at ss_100C_1v60 with 3 ns read views on
                   2.4 ns for wire and setup               the sign-off parasitics (``make signoff``)
   clock skew      0.25 ns between the clock pins          SDC and timing sign-off
   scan            8 chains, every flop, lockup latches    shift simulation
                   at domain changes
   IR drop         3% per rail, SRAMs at 5 mW each         static IR analysis
   ==============  ======================================  ===============================================

The locked cell ceiling of 76,000 bounds synthesis growth only. The cell
count of each run is reported against 38,000.
