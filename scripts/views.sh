#!/usr/bin/env bash
# =============================================================================
# views.sh  Hand-off views of cpmd from the routed database
# =============================================================================
set -euo pipefail

here=$PWD
cd "$(dirname "$0")/.."
root=$PWD

# Paths on the command line count from where the script was called
from_caller() {
  case $1 in
    /*) echo "$1" ;;
    *) realpath -m -s --relative-to="$root" "$here/$1" ;;
  esac
}

all_steps="gds lef netlist spef lib sdc manifest"

usage() {
  echo "usage: scripts/views.sh [-o DIR] [-s \"STEPS\"] [DATABASE [GDS]]"
  echo "steps: $all_steps (default: all)"
  exit 2
}

out=build/views
steps=$all_steps
while getopts "o:s:h" option; do
  case $option in
    o) out=$OPTARG ;;
    s) steps=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 2 ] && [ -n "$steps" ] || usage
for step in $steps; do
  [[ " $all_steps " == *" $step "* ]] || usage
done

results=build/flow/results/sky130hd/cpmd/base
database=${1:+$(from_caller "$1")}
database=${database:-$results/6_final.odb}
gds=${2:+$(from_caller "$2")}
gds=${gds:-$results/6_final.gds}
out=$(from_caller "$out")
top=cpmd
corners="slow typical fast"
logs=$out/logs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# =============================================================================
# Verdict and step runner
# =============================================================================

timings=()

fail() {
  echo "views: FAIL $*"
  exit 1
}

wants() {
  [[ " $steps " == *" $1 "* ]]
}

run() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local status=0
  echo "running $name"

  # The step runs in a subshell of its own, so that errexit holds inside it.
  # Any test of the subshell's status on the same line would turn it off.
  set +e
  ( set -e; "$@" ) > "$log" 2>&1
  status=$?
  set -e
  if [ $status -ne 0 ]; then
    local cause
    cause=$(grep -h '^error: ' "$log" | tail -n 1 | sed 's/^error: //' || true)
    tail -n 5 "$log" | sed 's/^/  /'
    fail "${cause:-$name exited with $status}, see $log"
  fi
  if grep -q '^\[ERROR' "$log"; then
    fail "$name logged an error, see $log"
  fi
  timings+=("$name $((SECONDS - start))")
}

tcl() {
  openroad -no_init -threads 2 -exit "scripts/$1"
}

# =============================================================================
# Inputs
# =============================================================================

for tool in openroad sta yosys klayout make sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -s "$database" ] || fail "no database $database"
if wants gds; then
  [ -s "$gds" ] || fail "no GDS $gds"
fi
[ -s build/kit/kit.mk ] || fail "no kit layer build/kit/kit.mk"

kit_value() {
  make --no-print-directory -s -f build/kit/kit.mk -f - print <<< "print: ; @echo \$($1)"
}

declare -A libs rules
libs[slow]=$(kit_value KIT_SLOW_LIB_FILES) || fail "cannot read build/kit/kit.mk"
libs[typical]=$(kit_value KIT_TYPICAL_LIB_FILES) || fail "cannot read build/kit/kit.mk"
libs[fast]=$(kit_value KIT_FAST_LIB_FILES) || fail "cannot read build/kit/kit.mk"
sram_lefs=$(kit_value KIT_SRAM_LEFS) || fail "cannot read build/kit/kit.mk"
for corner in $corners; do
  [ -n "${libs[$corner]}" ] || fail "build/kit/kit.mk has no Liberty list for the $corner corner"
done
[ -n "$sram_lefs" ] || fail "build/kit/kit.mk has no KIT_SRAM_LEFS"
cell_lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $sram_lefs"

# OpenRCX rules from the PDK, max RC at slow and min RC at fast
rcx=$PDK_ROOT/sky130A/libs.tech/openlane
rules[slow]=$rcx/rules.openrcx.sky130A.max.calibre
rules[typical]=$rcx/rules.openrcx.sky130A.nom.calibre
rules[fast]=$rcx/rules.openrcx.sky130A.min.calibre
rc_deck=$PDK_ROOT/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice

mkdir -p "$out" "$logs"
if [ "$steps" = "$all_steps" ]; then
  rm -f "$out/$top".* "$out/${top}"_* "$logs"/*
fi

export VIEWS_DB=$database
export VIEWS_TOP=$top

# =============================================================================
# GDS
# =============================================================================

gds_check() {
  cat > "$logs/gds_check.py" <<'EOF'
import sys

def fail(message):
    print("error: gds: " + message)
    sys.exit(1)

expected = {}
for line in open(masters):
    words = line.split()
    if words[0] == "top":
        top_name = words[1]
    elif words[0] == "die":
        die = [float(word) for word in words[1:]]
    else:
        expected[words[1]] = int(words[2])

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top_name:
    fail("top cells %s, expected %s" % ([cell.name for cell in tops], top_name))
top = tops[0]

box = top.dbbox()
tolerance = 0.001
if box.left < die[0] - tolerance or box.bottom < die[1] - tolerance \
        or box.right > die[2] + tolerance or box.top > die[3] + tolerance:
    fail("layout %s reaches outside the die %s" % (box, die))

placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
for name, count in sorted(expected.items()):
    if placed.get(name, 0) != count:
        fail("%s placed %d times, the database has %d" % (name, placed.get(name, 0), count))
    if layout.cell(layout.cell_by_name(name)).is_empty():
        fail("cell %s is empty" % name)

print("gds: top %s, %d masters and %d instances match the database" %
      (top_name, len(expected), sum(expected.values())))
EOF
  klayout -b -r "$logs/gds_check.py" -rd gds="$out/$top.gds" -rd masters="$logs/gds_masters.txt"
}

step_gds() {
  cp "$gds" "$out/$top.gds"
  VIEWS_GDS_MASTERS=$logs/gds_masters.txt tcl views_gds.tcl
  gds_check
}

# =============================================================================
# LEF and netlists
# =============================================================================

step_lef() {
  VIEWS_LEF=$out/$top.lef VIEWS_CELL_LEFS=$cell_lefs tcl views_lef.tcl
}

step_netlist() {
  VIEWS_NETLIST=$out/$top.v VIEWS_NETLIST_PG=$out/${top}_pg.v tcl views_netlist.tcl
  for netlist in "$out/$top.v" "$out/${top}_pg.v"; do
    VIEWS_LIBS=${libs[typical]} VIEWS_NETLIST=$netlist sta -no_init -exit scripts/views_sta.tcl
  done
}

# =============================================================================
# Parasitics and timing models
# =============================================================================

step_spef() {
  local corner=$1
  local spef=$out/${top}_$corner.spef
  [ -s "$out/$top.v" ] || { echo "error: spef: $out/$top.v is needed, run the netlist step"; return 1; }
  VIEWS_CORNER=$corner VIEWS_RULES=${rules[$corner]} VIEWS_RC_DECK=$rc_deck VIEWS_SPEF=$spef \
    tcl views_spef.tcl
  VIEWS_LIBS=${libs[$corner]} VIEWS_NETLIST=$out/$top.v VIEWS_SPEF=$spef \
    sta -no_init -exit scripts/views_sta.tcl
  if grep -q '^Warning.* not found' "$logs/spef_$corner.log"; then
    echo "error: spef $corner: names in $spef not found in $out/$top.v"
    return 1
  fi
}

step_lib() {
  local corner=$1
  local model=$out/${top}_$corner.lib
  local spef=$out/${top}_$corner.spef
  if [ -e "$spef" ] && [ "$spef" -ot "$database" ]; then
    echo "error: lib $corner: $spef is older than $database"
    return 1
  fi
  [ -e "$spef" ] || spef=""
  VIEWS_CORNER=$corner VIEWS_LIBS=${libs[$corner]} VIEWS_SPEF=$spef VIEWS_MODEL=$model \
    VIEWS_SDC=constraints/${top}_func.sdc VIEWS_RC=build/kit/rc.tcl tcl views_lib.tcl
  VIEWS_LIBS=${libs[$corner]} VIEWS_MODEL=$model sta -no_init -exit scripts/views_sta.tcl
  yosys -q -p "read_liberty -lib $model"
}

# =============================================================================
# Constraints
# =============================================================================

step_sdc() {
  local spef=$out/${top}_typical.spef
  local mode original written
  [ -s "$spef" ] || { echo "error: sdc: $spef is needed, run the spef step"; return 1; }
  if [ "$spef" -ot "$database" ]; then
    echo "error: sdc: $spef is older than $database"
    return 1
  fi

  for mode in func shift; do
    original=constraints/${top}_$mode.sdc
    written=$out/${top}_$mode.sdc
    rm -f "$written" "$logs/sdc_$mode".*

    # Constraints in effect, written by the timer
    VIEWS_LIBS=${libs[typical]} VIEWS_SPEF=$spef VIEWS_SDC=$original VIEWS_SDC_OUT=$written \
      VIEWS_TIMING=$logs/sdc_$mode.original.txt tcl views_sdc.tcl

    # Standalone read in a fresh session
    VIEWS_LIBS=${libs[typical]} VIEWS_SPEF=$spef VIEWS_SDC=$written \
      VIEWS_TIMING=$logs/sdc_$mode.written.txt VIEWS_TIMING_REFERENCE=$logs/sdc_$mode.original.txt \
      tcl views_sdc.tcl

    sha256sum "$original" "$written" "$database" > "$logs/sdc_$mode.sha256"
  done
  if grep -q '^\[WARNING STA' "$logs/sdc.log"; then
    echo "error: sdc: the timer warned while reading the constraints"
    return 1
  fi
}

# =============================================================================
# Manifest
# =============================================================================

step_manifest() {
  local manifest=$out/$top.manifest
  local views=("$top.gds" "$top.lef" "$top.v" "${top}_pg.v")
  local corner missing=() file
  for corner in $corners; do
    views+=("${top}_$corner.spef" "${top}_$corner.lib")
  done
  views+=("${top}_func.sdc" "${top}_shift.sdc")

  for file in "${views[@]}"; do
    [ -s "$out/$file" ] || missing+=("$file")
  done
  if [ "$steps" = "$all_steps" ] && [ ${#missing[@]} -gt 0 ]; then
    echo "error: manifest: missing ${missing[*]}"
    return 1
  fi
  local generated=()
  for mode in func shift; do
    [ -e "$out/${top}_$mode.sdc" ] || continue
    if ! sha256sum --quiet -c "$logs/sdc_$mode.sha256" > /dev/null 2>&1; then
      echo "error: manifest: ${top}_$mode.sdc, its original or the database changed after the sdc step, run it again"
      return 1
    fi
    generated+=("${top}_$mode.sdc from constraints/${top}_$mode.sdc sha256 $(head -c 64 "$logs/sdc_$mode.sha256")")
  done

  {
    echo "# $top hand-off views, written by scripts/views.sh"
    echo "# database $database sha256 $(sha256sum "$database" | cut -d' ' -f1)"
    [ -e "$out/$top.gds" ] && echo "# gds      $gds"
    for file in "${generated[@]}"; do
      echo "# sdc      $file, written by scripts/views_sdc.tcl"
    done
    [ ${#missing[@]} -eq 0 ] || echo "# not written: ${missing[*]}"
    printf "# %-12s  %-64s  %s\n" "bytes" "sha256" "file"
    for file in "${views[@]}"; do
      [ -s "$out/$file" ] || continue
      printf "%14d  %s  %s\n" "$(stat -c %s "$out/$file")" \
        "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$file"
    done
  } > "$manifest"
  cat "$manifest"
}

# =============================================================================
# Run
# =============================================================================

wants gds && run gds step_gds
wants lef && run lef step_lef
wants netlist && run netlist step_netlist
if wants spef; then
  for corner in $corners; do
    run "spef_$corner" step_spef "$corner"
  done
fi
if wants lib; then
  for corner in $corners; do
    run "lib_$corner" step_lib "$corner"
  done
fi
wants sdc && run sdc step_sdc
wants manifest && run manifest step_manifest

printf "%-14s %8s\n" step seconds > "$logs/times.txt"
for entry in "${timings[@]}"; do
  printf "%-14s %8s\n" $entry >> "$logs/times.txt"
done
cat "$logs/times.txt"

if [ "$steps" = "$all_steps" ]; then
  echo "views: PASS $out from $database"
else
  not_run=$(for step in $all_steps; do wants "$step" || echo "$step"; done | xargs)
  echo "views: PASS $steps in $out from $database, not run: ${not_run:-none}"
fi
