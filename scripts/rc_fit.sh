#!/usr/bin/env bash
# =============================================================================
# rc_fit.sh  Layer RC fit against extraction of the routed block
# =============================================================================
set -euo pipefail

here=$PWD
cd "$(dirname "$0")/.."

from_caller() {
  case $1 in
    /*) echo "$1" ;;
    *) realpath -m -s --relative-to="$PWD" "$here/$1" ;;
  esac
}

usage() {
  echo "usage: scripts/rc_fit.sh [-o DIR] [-n RUN] [-g GRT_DB] [-r ROUTED_DB] [-p SPEF_DIR] [-c RC_FILE] [-w FIT_FILE] [-l UM] [-m MODEL]"
  echo "  -c checks RC_FILE against extraction and fits nothing"
  echo "  -w writes the fit to FIT_FILE as well (kit/rc_fit.tcl)"
  echo "  -l fits on nets of at least UM routed length (20 unless given)"
  echo "  -m corrects the judged estimate net by net (pins_density or length_class)"
  exit 2
}

results=build/flow/results/sky130hd/cpmd/base
out=build/rc
grt_db=$results/5_1_grt.odb
routed_db=$results/6_final.odb
run_name=""
spef_dir=""
check_file=""
write_file=""
fit_length=20
model=""
while getopts "o:n:g:r:p:c:w:l:m:h" option; do
  case $option in
    o) out=$(from_caller "$OPTARG") ;;
    n) run_name=$OPTARG ;;
    g) grt_db=$(from_caller "$OPTARG") ;;
    r) routed_db=$(from_caller "$OPTARG") ;;
    p) spef_dir=$(from_caller "$OPTARG") ;;
    c) check_file=$(from_caller "$OPTARG") ;;
    w) write_file=$(from_caller "$OPTARG") ;;
    l) fit_length=$OPTARG ;;
    m) model=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
stock=$FLOW_HOME/platforms/sky130hd/setRC.tcl
sdc=constraints/cpmd_func.sdc
logs=$out/logs

# =============================================================================
# Step runner
# =============================================================================

fail() {
  echo "rc_fit: FAIL, $*"
  exit 1
}

run() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "running $name"
  set +e
  ( set -e; "$@" ) > "$log" 2>&1
  local status=$?
  set -e
  if [ $status -ne 0 ]; then
    local cause
    cause=$(grep -h -e '^error: ' -e '^rc_fit: FAIL' "$log" | tail -n 1 | sed -e 's/^error: //' -e 's/^rc_fit: FAIL, //' || true)
    tail -n 5 "$log" | sed 's/^/  /'
    fail "${cause:-$name exited with $status}, see $log"
  fi
  if grep -q -e '^\[ERROR' -e '^Error' "$log"; then
    fail "$name logged an error, see $log"
  fi
  echo "  $name took $((SECONDS - start)) s"
}

session() {
  openroad -no_init -no_splash -threads 2 -exit "scripts/$1"
}

# =============================================================================
# Inputs
# =============================================================================

for tool in openroad python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
python3 -c "import numpy" 2> /dev/null || fail "python3 has no numpy"
guide=$(dirname "$grt_db")/route.guide
for file in "$grt_db" "$routed_db" "$sdc" "$stock" build/kit/kit.mk ${check_file:+"$check_file"} ${model:+"$guide"}; do
  [ -s "$file" ] || fail "missing or empty file $file"
done

kit_value() {
  make --no-print-directory -s -f build/kit/kit.mk -f - print <<< "print: ; @echo \$($1)"
}
slow_libs=$(kit_value KIT_SLOW_LIB_FILES) || fail "cannot read build/kit/kit.mk"
[ -n "$slow_libs" ] || fail "build/kit/kit.mk has no KIT_SLOW_LIB_FILES"

mkdir -p "$out" "$logs"
rm -f "$logs"/*.log "$out/correlation.txt"

# Extraction in the setup of the hand-off views: PDK rules by corner and the
# PDK's typical cut resistance at every corner
declare -A spef rules names
rcx=$PDK_ROOT/sky130A/libs.tech/openlane
rules[slow]=$rcx/rules.openrcx.sky130A.max.calibre
rules[typical]=$rcx/rules.openrcx.sky130A.nom.calibre
names[slow]=ss_100C_1v60
names[typical]=tt_025C_1v80
rc_deck=$PDK_ROOT/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice

# =============================================================================
# Extraction
# =============================================================================

step_extract() {
  VIEWS_DB=$routed_db VIEWS_CORNER=$1 VIEWS_RULES=${rules[$1]} VIEWS_RC_DECK=$rc_deck \
    VIEWS_SPEF=$out/spef/cpmd_$1.spef session views_spef.tcl
}

for corner in slow typical; do
  if [ -n "$spef_dir" ]; then
    for name in "cpmd_$corner.spef" "${names[$corner]}.spef"; do
      [ -s "$spef_dir/$name" ] && spef[$corner]=$spef_dir/$name && break
    done
    [ -n "${spef[$corner]:-}" ] || fail "no $corner SPEF in $spef_dir"
    [ "${spef[$corner]}" -nt "$routed_db" ] || fail "${spef[$corner]} is older than $routed_db"
  else
    mkdir -p "$out/spef"
    spef[$corner]=$out/spef/cpmd_$corner.spef
    run "extract_$corner" step_extract "$corner"
  fi
  echo "  $corner SPEF ${spef[$corner]}"
done

# =============================================================================
# Timing sessions
# =============================================================================

export RC_SDC=$sdc RC_LIBS=$slow_libs

step_sta() {
  local task=$1 database=$2 rc_file=$3 folder=$4
  RC_TASK=$task RC_DB=$database RC_FILE=$rc_file RC_SPEF=${spef[slow]} RC_OUT=$out/$folder \
    session rc_sta.tcl
}

run extracted step_sta extracted "$routed_db" - extracted
run stock step_sta estimate "$grt_db" "$stock" stock

if [ -n "$check_file" ]; then
  run checked step_sta estimate "$grt_db" "$check_file" checked
  judge=checked
  rc_file=$check_file
  if [ -n "$model" ]; then
    run features step_sta features "$grt_db" "$stock" features
  fi
else
  run features step_sta features "$grt_db" "$stock" features
  run fit python3 scripts/rc_fit.py fit --features "$out/features" --estimate "$out/stock" \
    --stock "$stock" --extracted "${spef[slow]}" --routed "$out/extracted" --out "$out/rc_fit.tcl" \
    --fit-length "$fit_length" \
    --note "Run ${run_name:-of commit $(git rev-parse --short HEAD)}, global route $grt_db," \
    --note "extraction ${spef[slow]} of $routed_db."
  sed -n '/^  layer/,/^  placement/p' "$logs/fit.log"
  run fitted step_sta estimate "$grt_db" "$out/rc_fit.tcl" fit
  judge=fit
  rc_file=$out/rc_fit.tcl
fi

# =============================================================================
# Net-by-net correction
# =============================================================================

step_annotated() {
  RC_TASK=annotated RC_DB=$grt_db RC_FILE=$rc_file RC_SPEF=$out/$model/corrected.spef RC_OUT=$out/$model \
    session rc_sta.tcl
}

estimates=(--estimate "stock=$out/stock" --estimate "$judge=$out/$judge")
if [ -n "$model" ]; then
  run model python3 scripts/rc_net_model.py --model "$model" --features "$out/features" \
    --estimate "$out/$judge" --guide "$guide" --extracted "${spef[slow]}" --routed "$out/extracted" \
    --out "$out/$model"
  sed -n '/^model/,/^  values/p' "$logs/model.log"
  run annotated step_annotated
  rm -f "$out/$model/estimate.spef"
  ln -s corrected.spef "$out/$model/estimate.spef"
  judge=$model
  estimates+=(--estimate "$model=$out/$model")
fi

# =============================================================================
# Correlation
# =============================================================================

# The tables are printed whether the targets are met or not
set +e
python3 scripts/rc_fit.py correlate --extracted "$out/extracted" \
  --spef "typical=${spef[typical]}" --spef "slow=${spef[slow]}" \
  "${estimates[@]}" \
  --judge "$judge" --corner slow --report "$out/correlation.txt" 2>&1 | tee "$logs/correlate.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || exit 1

if [ -n "$write_file" ] && [ -z "$check_file" ]; then
  cp "$out/rc_fit.tcl" "$write_file"
  echo "rc_fit: wrote $write_file"
fi
