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
survivor and not as proved.

A bench test cannot reach it either. The mutated design is a flattened
netlist (``mutants/mutated.v``), so the bench sees the ports alone, and the
hold bank's intermediate contents are never on a port. The assertion in
``cpmd_bwd_out.sv`` that a hold entry is written before its window reads it
holds in the RTL runs but is not part of the mutated netlist.

3. Not done
-----------

No formal proof of the reasoning in section 2 was run; it rests on the
schedule and was checked against the RTL's delays and bank toggles by
reading only. No test was added for survivor 90, since none that reads only
the ports can fail on it by that reasoning. The survivor stays listed in the
README.
