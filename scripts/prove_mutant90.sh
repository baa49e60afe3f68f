#!/usr/bin/env bash
# =============================================================================
# prove_mutant90.sh  Formal proof that mutant 90 changes no output
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/prove_mutant90.sh [--negative]"
  echo "  --negative  runs the proof on an observable mutant (f_first held at 0) and"
  echo "              passes only if the proof fails with a counterexample trace"
  exit 2
}

negative=0
case ${1:-} in
  "") ;;
  --negative) negative=1 ;;
  *) usage ;;
esac

out=build/formal/mutant90
tasks="schedule copies hold recursion results bounded"
started=$(date +%s)

fail() {
  echo "mutant 90 proof: FAIL, $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 z3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "this yosys has no read_slang"

# -----------------------------------------------------------------------------
# Mutant
# -----------------------------------------------------------------------------
# The mutated line must match exactly once, and the copy must differ from the RTL in that line and
# in the module name alone.
if [ $negative = 1 ]; then
  original_line='f_first <= slot_first;'
  mutant_line="f_first <= 1'b0;"
  run=$out/negative
else
  original_line='tr_last             <= (train_entry.offset == train_entry.last_offset);'
  mutant_line="tr_last             <= 1'b1;"
  run=$out/proof
fi

mkdir -p "$out"
rm -rf "$run"_*
matches=$(grep -cF "$original_line" rtl/cpmd_ctrl.sv || true)
[ "$matches" = 1 ] || fail "the mutated line occurs $matches times in rtl/cpmd_ctrl.sv"
sed -e "s/^module cpmd_ctrl (/module cpmd_ctrl_mutant (/" \
    -e "s/$(printf '%s' "$original_line" | sed 's/[][\.*^$/]/\\&/g')/$mutant_line/" \
    rtl/cpmd_ctrl.sv > "$out/cpmd_ctrl_mutant.sv"
changed=$(diff rtl/cpmd_ctrl.sv "$out/cpmd_ctrl_mutant.sv" | grep -c '^>' || true)
[ "$changed" = 2 ] || fail "the mutant differs from rtl/cpmd_ctrl.sv in $changed lines, not 2"
grep -qF "$mutant_line" "$out/cpmd_ctrl_mutant.sv" || fail "the mutation was not applied"
line=$(grep -nF "$original_line" rtl/cpmd_ctrl.sv | cut -d: -f1)
echo "mutant: rtl/cpmd_ctrl.sv line $line becomes: $mutant_line"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# One task at a time, each with its base case and induction step as the two solver processes. The
# file list of the .sby file counts from formal/.
: > "$run.log"
for task in $tasks; do
  (cd formal && sby -f -d "../${run}_$task" mutant90.sby $task) >> "$run.log" 2>&1 || true
done

declare -A status
for task in $tasks; do
  status[$task]=$(cut -d' ' -f1 "${run}_$task/status" 2>/dev/null || echo ERROR)
  printf '%-10s %s\n' "$task" "${status[$task]}"
  grep -h "summary:\|DONE" "${run}_$task/logfile.txt" 2>/dev/null | sed 's/^SBY [0-9:]* /  /' || true
done
elapsed=$(( $(date +%s) - started ))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if [ $negative = 1 ]; then
  trace=${run}_bounded/engine_0/trace.vcd
  [ "${status[bounded]}" = FAIL ] && [ -f "$trace" ] || fail "the observable mutant was not caught"
  [ "${status[schedule]}" != PASS ] || fail "the schedule proof passed on the observable mutant"
  echo "mutant 90 proof on the observable mutant: FAIL as it must be, trace $trace (${elapsed} s)"
  exit 0
fi

for task in $tasks; do
  [ "${status[$task]}" = PASS ] || fail "task $task ended ${status[$task]} (${elapsed} s)"
done
echo "mutant 90 proof: PASS, every task proved (${elapsed} s)"
