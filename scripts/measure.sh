#!/usr/bin/env bash
# ==============================================================================
# measure.sh    Utilization, clock and throughput measurements
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/cpmd/base
odb=$results/6_final.odb
synth=$results/1_synth.odb
report=build/signoff/cpmd/report.json
spef=""
out=build/measure
limit_s=1800

usage() {
  cat <<EOF
usage: scripts/measure.sh [--odb FILE] [--synth FILE] [--report FILE] [--spef DIR] [--out DIR]
Paths are taken from the project's root.
  --odb FILE     final database ($odb)
  --synth FILE   synthesized database ($synth)
  --report FILE  sign-off report with the bench figures ($report)
  --spef DIR     sign-off parasitics folder (CORNER.spef); the clocks are then
                 timed on DIR/../layout/final.odb, the database it was extracted
                 from. Without it, parasitics are estimated from placement on --odb.
  --out DIR      logs and tables ($out)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --odb)    odb=$2; shift 2 ;;
    --synth)  synth=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --spef)   spef=$2; shift 2 ;;
    --out)    out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

mkdir -p "$out"
failed=()

stamp() {
  date +%s
}

# ==============================================================================
# Kit settings
# ==============================================================================

# Corner Liberty lists as the kit layer defines them
kit_value() {
  printf 'include build/kit/kit.mk\nvalue:\n\t@echo $(%s)\n' "$1" | make -s --no-print-directory -f - value 2>/dev/null
}

declare -A libs
for role in SLOW TYPICAL FAST; do
  libs[$role]=$(kit_value KIT_${role}_LIB_FILES)
done
utilization_setting=$(awk '$1 == "export" && $2 == "CPMD_UTILIZATION" { print $4 }' flow/config.mk)

# ==============================================================================
# Utilization
# ==============================================================================

echo "=== utilization"
start=$(stamp)
CPMD_DB=$odb CPMD_SYNTH_DB=$synth CPMD_UTILIZATION=$utilization_setting \
  timeout $limit_s openroad -no_init -exit scripts/measure_utilization.tcl > "$out/utilization.log" 2>&1
status=$?
if grep -q '^Outline of' "$out/utilization.log"; then
  sed -n '/^Outline of/,$p' "$out/utilization.log"
else
  tail -n 5 "$out/utilization.log"
fi
if [ $status -ne 0 ] || ! tail -n 1 "$out/utilization.log" | grep -q '^utilization: PASS'; then
  tail -n 1 "$out/utilization.log" | grep -q '^utilization: FAIL' || echo "utilization: FAIL, exit $status, see $out/utilization.log"
  failed+=(utilization)
fi
echo "    $(( $(stamp) - start )) s"
echo

# ==============================================================================
# Clocks
# ==============================================================================

echo "=== clocks"
start=$(stamp)
clock_db=$odb
if [ -n "$spef" ]; then
  clock_db=$spef/../layout/final.odb
fi

corners="SLOW:ss_100C_1v60 TYPICAL:tt_025C_1v80 FAST:ff_n40C_1v95"
tables=()
clock_status=0
for entry in $corners; do
  role=${entry%%:*}
  corner=${entry#*:}
  if [ -z "${libs[$role]}" ]; then
    echo "clocks: FAIL, build/kit/kit.mk gives no KIT_${role}_LIB_FILES"
    clock_status=1
    continue
  fi
  corner_spef=""
  if [ -n "$spef" ]; then
    corner_spef=$spef/$corner.spef
  fi

  # Two sessions at a time, one for each mode
  pids=()
  for mode in func shift; do
    tables+=("$out/clocks_${corner}_$mode.tsv")
    rm -f "$out/clocks_${corner}_$mode.tsv"
    CPMD_DB=$clock_db CPMD_LIBS=${libs[$role]} CPMD_SDC=constraints/cpmd_$mode.sdc \
    CPMD_RC=build/kit/rc.tcl CPMD_SPEF=$corner_spef CPMD_CORNER=$corner CPMD_MODE=$mode \
    CPMD_TABLE=$out/clocks_${corner}_$mode.tsv \
      timeout $limit_s openroad -no_init -exit scripts/measure_clocks.tcl > "$out/clocks_${corner}_$mode.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || clock_status=1
  done

  for mode in func shift; do
    log=$out/clocks_${corner}_$mode.log
    if grep -q "^Clocks at" "$log"; then
      sed -n '/^Clocks at/,$p' "$log"
    else
      tail -n 5 "$log"
    fi
    grep -q "^clocks .*: FAIL" "$log" && clock_status=1
    echo
  done
done

python3 scripts/measure_clock_balance.py "${tables[@]}" || clock_status=1
if [ $clock_status -ne 0 ]; then
  failed+=(clocks)
fi
echo "    $(( $(stamp) - start )) s"
echo

# ==============================================================================
# Throughput and latency
# ==============================================================================

echo "=== throughput"
python3 scripts/measure_throughput.py "$report" || failed+=(throughput)
echo

# ==============================================================================
# Verdict
# ==============================================================================

if [ ${#failed[@]} -gt 0 ]; then
  echo "measure: FAIL (${failed[*]})"
  exit 1
fi
echo "measure: PASS"
