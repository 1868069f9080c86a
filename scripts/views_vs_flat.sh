#!/usr/bin/env bash
# ============================================================================
# views_vs_flat.sh
# Top timing on partition views against flat timing
# ============================================================================
# Usage: scripts/views_vs_flat.sh [TOP]
# Times the top's final netlist and parasitics from SIGNOFF_ROOT/<top>
# (default build/signoff) with each partition as its timing model from
# VIEWS_ROOT/<partition>/views (default build), and compares the worst
# setup and hold into and out of each partition copy with flat timing, in
# both modes at SS and FF. The flat timing is run by scripts/flat_timing.sh
# unless FLAT_DIR holds the results of an earlier run with FLAT_GROUPS=1.
# TOP is evf_top, with the partitions evf_tile and evf_xbar, unless TOP and
# PARTITIONS say otherwise. SDC defaults to constraints/<top>.sdc and OUT to
# build/views_vs_flat/<top>.
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:-evf_top}
root=${SIGNOFF_ROOT:-build/signoff}
views=${VIEWS_ROOT:-build}
sdc=${SDC:-constraints/$top.sdc}
out=${OUT:-build/views_vs_flat/$top}
if [ -z "${PARTITIONS+set}" ]; then
  PARTITIONS=$([ "$top" = evf_top ] && echo "evf_tile evf_xbar")
fi

fail() {
  echo "VIEWS FAIL: $*"
  exit 1
}

mkdir -p "$out/views" || fail "cannot create $out"
command -v sta > /dev/null || fail "sta is not installed"
[ -n "$PARTITIONS" ] || fail "$top has no partitions to compare"
[ -s "$sdc" ] || fail "no SDC $sdc"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
  [ -s "$root/$top/$file" ] || fail "no $root/$top/$file"
done
models() {
  local prefix=$1
  local corner=$2
  for partition in $PARTITIONS; do
    echo "$views/$partition/views/${partition}_$prefix$corner.lib"
  done
}
for prefix in "" shift_; do
  for corner in slow fast; do
    for lib in $(models "$prefix" $corner); do
      [ -s "$lib" ] || fail "no $lib"
    done
  done
done

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
flat=${FLAT_DIR:-$out/flat}
if [ -z "${FLAT_DIR:-}" ]; then
  rm -rf "$flat"
  echo "views_vs_flat: timing $top flat in $flat"
  FLAT_GROUPS=1 SIGNOFF_ROOT="$root" SDC="$sdc" OUT="$flat" PARTITIONS="$PARTITIONS" \
    scripts/flat_timing.sh "$top" > "$out/flat.log" 2>&1
  echo "views_vs_flat: flat timing ended with status $?, see $out/flat.log"
fi
for mode in func shift; do
  for corner in slow fast; do
    [ -s "$flat/groups_${mode}_$corner.txt" ] || fail "no $flat/groups_${mode}_$corner.txt"
  done
done

# ---------------------------------------------------------------------------
# Timing on views, two sessions at a time
# ---------------------------------------------------------------------------
run_session() {
  local mode=$1
  local corner=$2
  local tag=$3
  local prefix=$([ "$mode" = func ] || echo "${mode}_")
  VIEWS_TOP=$top VIEWS_NETLIST=$root/$top/layout/final.v VIEWS_SPEF=$root/$top/parasitics/$tag.spef \
  VIEWS_PARTITIONS="$PARTITIONS" VIEWS_LIBS="$(models "$prefix" "$corner" | tr '\n' ' ')" VIEWS_SDC=$sdc \
  VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_FLAT=$flat/groups_${mode}_$corner.txt VIEWS_OUT=$out/views \
    sta -no_init -exit -threads 1 scripts/views_vs_flat.tcl > "$out/views/session_${mode}_$corner.log" 2>&1
}

status=0
for mode in func shift; do
  run_session "$mode" slow SS &
  run_session "$mode" fast FF &
  for job in $(jobs -p); do wait "$job" || status=1; done
done

for mode in func shift; do
  for corner in slow fast; do
    log=$out/views/session_${mode}_$corner.log
    grep -q "^\(PASS\|FAIL\) " "$log" || { echo "FAIL $mode $corner session ended without a verdict, see $log"; status=1; }
    grep "^\(PASS\|FAIL\) " "$log"
  done
done
[ $status -eq 0 ] || fail "$top, see $out"
echo "VIEWS PASS: $top"
