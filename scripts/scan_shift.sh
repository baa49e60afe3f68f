#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh  Shift simulation through every scan chain
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/sky130hd/cpmd/base/6_final.odb}
out=${2:-build/scan_shift}
started=$(date +%s)

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$database" ] || fail "no database $database"
for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$cells/sky130_fd_sc_hd__blackbox.v"; do
  [ -f "$file" ] || fail "no cell models $file"
done
mkdir -p "$out"
rm -f "$out"/cpmd_scan.v "$out"/chains.json "$out"/shift.vvp "$out"/*.log

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

SCAN_DB=$database SCAN_NETLIST=$out/cpmd_scan.v timeout 600 \
  openroad -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "netlist not written from $database"; }
grep -E "^(dropped|written)" "$out/netlist.log" || fail "no netlist reported in $out/netlist.log"

# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

lengths=$(timeout 300 python3 scripts/scan_shift.py trace "$out/cpmd_scan.v" "$out/chains.json" \
  "$cells/sky130_fd_sc_hd__blackbox.v" tests/scan/cpmd_sram_stub.v) \
  || fail "chain trace stopped"
echo "traced   $lengths"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Flops get a unit clock-to-output delay. The clock tree stays at zero delay,
# so every flop samples before any Q moves, however deep its leaf.
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s cpmd_scan_tb -o "$out/shift.vvp" \
  tests/scan/cpmd_scan_tb.sv tests/scan/cpmd_sram_stub.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/cpmd_scan.v" > "$out/compile.log" 2>&1 \
  || { grep -v -i "warning" "$out/compile.log" | head -20; fail "compile failed"; }
if [ -s "$out/compile.log" ]; then
  head -20 "$out/compile.log"
  fail "compiler messages in $out/compile.log"
fi

# vvp exits 0 after $finish whatever happened, so the report reads the log.
# shellcheck disable=SC2086
timeout 900 vvp -n "$out/shift.vvp" $lengths > "$out/shift.log" 2>&1 \
  || echo "SCAN_ERROR simulator stopped with status $?" >> "$out/shift.log"
grep "^SCAN_ERROR" "$out/shift.log" || true

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

python3 scripts/scan_shift.py report "$out/chains.json" "$out/shift.log" $(($(date +%s) - started))
