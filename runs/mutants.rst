.. ============================================================================
.. mutants.rst  Mutants that the benches do not catch
.. ============================================================================

Mutants
=======

1. Draw and verdicts
--------------------

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic from the RTL as Yosys reads it, and runs the nine bench tests
on each (``build/signoff/cpmd/mutants/mutants.csv``). The draw follows the
RTL's text, which is frozen, so every sign-off since the freeze draws the
same mutants. In run R9 and in the release-bar run on R9's build, 48 were
caught, one was replaced as proved equivalent, and one survived:

.. table:: Table 1. Mutants not caught, run R9

   ======  =======  ==========  =====================================================
   number  draw     verdict     change
   ======  =======  ==========  =====================================================
   19      all      equivalent  ``u_ctrl.line[736]`` inverted (``cpmd_ctrl.sv``, 230)
   90      control  survived    ``train_entry.offset == train_entry.last_offset``
                                stuck at 1, in the logic of ``u_ctrl.tr_last``
                                (``cpmd_ctrl.sv``, 308)
   ======  =======  ==========  =====================================================

The bars (26 of 30 and 14 of 20) pass, so the check passes, but a survivor
is a gap in the benches and is answered here.

2. Survivor 90
--------------

``tr_last`` marks the last step of a training recursion, the one at the
window's first symbol, and the training unit writes the hold bank of that
window only in that step (``compare_hold`` of ``cpmd_bwd_train.sv``). Held
at 1, it makes every step of a training recursion write its beta values
into the same hold bank, so the bank passes through the intermediate betas
and ends with the last step's values, as in the design.

An intermediate write changes an output only when it lands in a bank whose
previous values an output recursion has not read yet. From the schedule of
the cpmd Specification (sections 5.1 and 5.2), with TRAIN_DELAY 16 and
OUTPUT_DELAY 48 in ``cpmd_ctrl.sv``:

- training of window *k* runs in slots first(*k*) + 16 to first(*k*) + 16 +
  L(*k*) - 1 and writes the bank that window *k* - 1's output recursion
  reads in slot first(*k* - 1) + 48;
- the bank toggles at each window boundary inside a burst and not at the
  start of a burst (``hold_toggle`` of ``cpmd_ctrl.sv``), so a window
  reads the bank that the next window of its burst writes;
- only a window that is not the last of its burst reads a hold bank, and
  only a window that is not the first of its burst writes one, so a window
  that reads is 16 symbols long.

Let window *k* write bank *b* for window *k* - 1, which reads it in slot
first(*k* - 1) + 48. The next window to write *b* first writes it,
intermediately under the mutant, 16 slots after its own first symbol, which
is after the read when its first symbol lies more than 32 slots after
first(*k* - 1). Window *k* - 1 reads, so it is 16 symbols long. If *k* + 1
lies in the same burst, *k* is 16 long too, the next writer of *b* is
*k* + 2, and the distance is at least 16 + 16 + 1 = 33. If *k* ends the
burst, the next burst's first window keeps bank *b* and writes nothing, its
second window writes the other bank, and the next writer of *b* is its
third window, at least 16 + 1 + 16 + 16 = 49 after first(*k* - 1). Gap
slots and stalls only make the distances longer. By this reasoning the
mutant changes no output under any legal input, with one slot to spare in
the closest case, which is why the nine tests, including the back-to-back
bursts of 1 to 17 symbols of ``short_windows``, do not catch it. The
sign-off proof did not decide it within its time, so it is listed as a
survivor and not as proved. Section 3 proves the argument formally.

A bench test cannot reach it either. The mutated design is a flattened
netlist (``mutants/mutated.v``), so the bench sees the ports alone, and the
hold bank's intermediate contents are never on a port. The assertion in
``cpmd_bwd_out.sv`` that a hold entry is written before its window reads it
holds in the RTL runs but is not part of the mutated netlist.

3. Proof at the unit boundary
-----------------------------

3.1 Boundary
~~~~~~~~~~~~

The mutation reaches the ports of two units. ``tr_last`` is an output of
cpmd_ctrl, and ``hold_we`` of cpmd_bwd_train follows it, because the
training unit then writes a hold bank in every step of a training
recursion. The hold banks are inside cpmd_bwd_out, which alone reads them.
The unit of the proof is therefore cpmd_ctrl with cpmd_bwd_train,
cpmd_bwd_out and their clock gates, connected as in ``cpmd.sv``. The miter
(``formal/mutant90_miter.sv``) holds this unit twice, once with cpmd_ctrl
and once with the mutated copy, drives both sides from the same inputs and
compares every output of the unit, as Table 2 lists them.

.. table:: Table 2. Outputs compared at the boundary

   ===================================  ==================================  ==================
   outputs                              read by                             compared
   ===================================  ==================================  ==================
   pop                                  cpmd_input                          every cycle
   busy, symbol_count, burst_count      cpmd_axil_regs                      every cycle
   advance, c                           clock gates, cpmd_mf_bank,          every cycle
                                        cpmd_bmu, cpmd_fwd, cpmd_llr_out
   slot_gain, slot_phi, slot_hidx       cpmd_scaler                         every cycle
   f_valid, f_first, f_par, f_leave,    cpmd_bmu, cpmd_fwd                  every cycle
   f_hidx, f_ring, f_par_branch,
   f_first_branch
   bm_enable, bm_write, bm_addr         BM RAMs                             every cycle
   alpha_read_enable, alpha_read_addr   alpha RAM                           every cycle
   llr_we, llr_bank, llr_index,         cpmd_llr_out                        every cycle
   done_we, done_bank, done_len,
   done_last
   llr_data                             cpmd_llr_out                        cycles with llr_we
   ===================================  ==================================  ==================

cpmd_llr_out takes ``llr_data`` only in a cycle with ``advance`` and
``llr_we``, so it is compared in those cycles. A flush slot reads a hold
bank as well, and the proof covers the hold reads of valid slots alone.

Because every output is equal in every cycle from reset, the units outside
the boundary receive the same values from both sides and return the same
values to them. Their outputs are therefore inputs of the miter, free and
shared by both sides, as Table 3 gives them.

.. table:: Table 3. Inputs of the miter

   =================================  ==================  ======================================
   inputs                             driven by           model
   =================================  ==================  ======================================
   rst                                cpmd_reset_sync     high in the first cycle, free after it
   beat_valid, beat_last              cpmd_input          free, beat_last only with beat_valid
   reg_gain, reg_llr_shift,           cpmd_axil_regs      free in every cycle
   reg_h_first, reg_h_cont
   burst_sent, bank_free              cpmd_llr_out        free
   bm_rdata, alpha_rdata              BM and alpha RAMs   free
   scan_en                            pin                 low
   =================================  ==================  ======================================

Three assumptions restrict the inputs. The first cycle is a reset cycle, as
at every start of the block. ``beat_last`` is high only with
``beat_valid``, because cpmd_input drives them as the head entry's last
flag masked with ``head_valid`` and as ``head_valid``. ``scan_en`` is low,
so the clock gates pass ``advance`` alone, and scan shift is not covered.
Both sides start from the same power-up state, because the mutant is the
same netlist with one gate changed, so a register without reset takes one
arbitrary value that both sides share. Nothing else is assumed. The
register settings may change in any cycle, reset may return in any cycle,
and the RAM outputs, ``bank_free`` and ``burst_sent`` take any value.

3.2 Method
~~~~~~~~~~

The clock gates are modelled by their function, a latch on ``advance``
that is open while the clock is low, and ``formalff -declockgate`` turns
every register of the backward units into one enabled by ``advance`` on
the single clock. The ring checks of cpmd_ctrl and the assertion blocks of
the backward units are left out. The mutated copy of cpmd_ctrl is made at
run time, and the RTL is not touched.

A flag for each of the 32 hold entries marks an entry that one side has
written and the other has not, and it is cleared when both sides write the
entry. The core property is that every hold read of a valid slot, the
first output slot of a window that is not the last of its burst, reads
entries whose flags are clear. It is shown from the descriptor line of
cpmd_ctrl: a window that reads a bank is followed by the window that writes
it, the last training step of that window rewrites each state of the bank
before the read reaches that state, and no training step writes the bank
again before the read. This is the argument of section 2, stated for every
slot of the line and with the cycle timing of the training and output
pipelines.

The proof is split into the six SymbiYosys tasks of Table 4
(``formal/mutant90.sby``). The first five are k-inductions with k = 1, so
they are unbounded, and each assumes only properties that the tasks above
it have proved. The schedule task proves 437 assertions on the structure of
the line, the training and output descriptors and the hold flags, with the
equality of every control register on both sides. The bounded task checks
the outputs alone for 16 cycles from reset, so that an observable mutant
fails there with a trace.

.. table:: Table 4. Tasks of the proof

   =========  ================================================  =============  ============
   task       proves                                            assumes        engine
   =========  ================================================  =============  ============
   schedule   control registers equal on both sides, window     Table 3 only   smtbmc yices
              structure of the line, every hold read of a
              valid slot reads clear entries
   copies     training unit and output unit inputs equal        schedule       smtbmc z3
   hold       every hold entry with a clear flag equal          tasks above    smtbmc z3
   recursion  beta memories equal, successor, candidate and     tasks above    smtbmc z3
              select stages equal in valid slots
   results    pair, maximum, difference and LLR stages equal    tasks above    smtbmc z3
              in valid slots, every output of Table 2 equal
   bounded    outputs of Table 2 for 16 cycles from reset       Table 3 only   smtbmc yices
   =========  ================================================  =============  ============

3.3 Run
~~~~~~~

The proof is run by ``make prove-mutant90``, which calls
``scripts/prove_mutant90.sh``. The script copies ``cpmd_ctrl.sv`` to
``build/formal/mutant90``, replaces the comparison on the ``tr_last`` line
by ``1'b1``, renames the module cpmd_ctrl_mutant and stops unless the copy
differs from the RTL in exactly those two lines. It then runs the tasks one
after another, each with two solver processes (base case and induction
step), and fails unless every task ends in PASS, so a missing tool, an
error, a time-out or an undecided induction fails the run. A run in a clean
checkout of commit e3be99a with the proof's files added, where the mutated
line is line 329, gave::

   mutant: rtl/cpmd_ctrl.sv line 329 becomes: tr_last             <= 1'b1;
   schedule   PASS
     [../build/formal/mutant90/proof_schedule] summary: engine_0 (smtbmc yices) returned pass for induction
     [../build/formal/mutant90/proof_schedule] summary: successful proof by k-induction.
   copies     PASS
     [../build/formal/mutant90/proof_copies] summary: successful proof by k-induction.
   hold       PASS
     [../build/formal/mutant90/proof_hold] summary: successful proof by k-induction.
   recursion  PASS
     [../build/formal/mutant90/proof_recursion] summary: successful proof by k-induction.
   results    PASS
     [../build/formal/mutant90/proof_results] summary: successful proof by k-induction.
   bounded    PASS
     [../build/formal/mutant90/proof_bounded] summary: engine_0 (smtbmc yices) returned pass
   mutant 90 proof: PASS, every task proved (116 s)

The times of the tasks are given in Table 5. The proof was run again on
the RTL of commit e6ae234, where the mutated line is line 319, and every
task passed in 95 s (``mutant 90 proof: PASS, every task proved (95 s)``).

.. table:: Table 5. Task times, run in a clean checkout of e3be99a

   =========  ======  ========
   task       result  time (s)
   =========  ======  ========
   schedule   PASS    34
   copies     PASS    8
   hold       PASS    6
   recursion  PASS    8
   results    PASS    8
   bounded    PASS    49
   whole run          116
   =========  ======  ========

On yices, the data proofs run as one task did not finish within 20
minutes, and the hold task alone ran into its time-out of 120 s, while z3
closes each data task in about 10 s. This is why the data proofs are split
into four tasks and run on z3.

Table 6 gives the state of mutant 90 before and after the proof.

.. table:: Table 6. Mutant 90 before and after the proof

   ===========================  =====================================  ====================================
   item                         sign-off draw (run R9)                 this proof
   ===========================  =====================================  ====================================
   verdict                      survived                               changes no output of its unit
   evidence                     nine bench tests on the mutated        k-induction on a miter of cpmd_ctrl
                                netlist, none failed                   and both backward units
   reasoning of section 2       checked by reading                     proved for the inputs of Table 3
   ===========================  =====================================  ====================================

3.4 Negative case
~~~~~~~~~~~~~~~~~

``scripts/prove_mutant90.sh --negative`` runs the same tasks on a mutant
that holds ``f_first`` at 0, which the forward units see in the first slot
of every burst. The bounded task must then fail with a trace, and the
schedule task must not pass. In this mode the script exits with 0 only
when both hold. The same checkout gave::

   mutant: rtl/cpmd_ctrl.sv line 277 becomes: f_first <= 1'b0;
   schedule   UNKNOWN
     [../build/formal/mutant90/negative_schedule] summary: engine_0 (smtbmc yices) returned FAIL for induction
     [../build/formal/mutant90/negative_schedule] summary:   failed assertion mutant90_miter.control_equal at mutant90_miter.sv:281.7-281.44
   bounded    FAIL
     [../build/formal/mutant90/negative_bounded] summary: engine_0 (smtbmc yices) returned FAIL
     [../build/formal/mutant90/negative_bounded] summary:   failed assertion mutant90_miter.output_forward at mutant90_miter.sv:743.5-746.108 step 8
   mutant 90 proof on the observable mutant: FAIL as it must be, trace build/formal/mutant90/negative_bounded/engine_0/trace.vcd (60 s)

The trace shows ``f_first`` high on the original side and low on the
mutant side in step 8, the first slot after reset. The copies, hold,
recursion and results tasks passed on this mutant, because they assume the
schedule task's properties, which do not hold for it. The verdict of the
proof therefore needs every task to pass.

4. Not done
-----------

No test was added for survivor 90, since none that reads only the ports can
fail on it. The mutants check of sign-off runs the benches alone, so its
draw still counts mutant 90 as a survivor. The proof is two-valued and
does not cover unknown values, scan shift or ``llr_data`` in cycles without
``llr_we``. It was run on the RTL of commits e3be99a and e6ae234. A change of
``cpmd_ctrl.sv``, ``cpmd_bwd_train.sv`` or ``cpmd_bwd_out.sv`` needs the
proof run again, and a change of the descriptor layout of cpmd_ctrl needs
the copy of that layout in the miter changed with it.
