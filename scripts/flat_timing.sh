#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing across the levels, both modes, SS and FF
# ============================================================================
# Usage: scripts/flat_timing.sh [TOP]
# Reads each level's layout/final.v and parasitics/SS.spef and FF.spef from
# SIGNOFF_ROOT/<level> (default build/signoff), and the top's liberty folder
# there in place of the kit's views it holds. The top is evf_top, with the
# partitions evf_tile and evf_xbar, unless TOP and PARTITIONS say otherwise.
# SDC defaults to constraints/<top>.sdc and OUT to build/flat_timing/<top>.
# FLAT_CROSSINGS names a file of crossing groups, whose worst setup and hold
# go to crossings_<corner>.txt, and FLAT_GROUPS=1 writes the worst setup
# and hold into and out of each partition copy to groups_<mode>_<corner>.txt.
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:-evf_top}
root=${SIGNOFF_ROOT:-build/signoff}
sdc=${SDC:-constraints/$top.sdc}
out=${OUT:-build/flat_timing/$top}
if [ -z "${PARTITIONS+set}" ]; then
  PARTITIONS=$([ "$top" = evf_top ] && echo "evf_tile evf_xbar")
fi

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
command -v sta > /dev/null || fail "sta is not installed"
[ -s "$sdc" ] || fail "no SDC $sdc"

# ---------------------------------------------------------------------------
# Inputs of every level
# ---------------------------------------------------------------------------
netlists=()
for level in $top $PARTITIONS; do
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
    [ -s "$root/$level/$file" ] || fail "no $root/$level/$file"
  done
  netlists+=("$root/$level/layout/final.v")
done

# Partition copies in the top netlist, as instance and partition pairs
copies=()
for partition in $PARTITIONS; do
  for instance in $(sed -n "s/^ *$partition \+\([^ (]\+\) *(.*/\1/p" "$root/$top/layout/final.v"); do
    copies+=("$instance" "$partition")
  done
  [ ${#copies[@]} -gt 0 ] || fail "$top holds no copy of $partition"
done

# ---------------------------------------------------------------------------
# Parasitics joined across the partition pins, one file per corner
# ---------------------------------------------------------------------------
for tag in SS FF; do
  parts=()
  for ((i = 0; i < ${#copies[@]}; i += 2)); do
    parts+=("${copies[i]}=$root/${copies[i+1]}/parasitics/$tag.spef")
  done
  python3 scripts/spef_flatten.py "$root/$top/parasitics/$tag.spef" "$out/flat_$tag.spef" "${parts[@]}" \
    || fail "cannot join the $tag parasitics"
done

# ---------------------------------------------------------------------------
# Sessions, two at a time
# ---------------------------------------------------------------------------
run_session() {
  FLAT_TOP=$top FLAT_NETLISTS="${netlists[*]}" FLAT_COPIES="${copies[*]}" FLAT_LIBERTY=$root/$top/liberty \
  FLAT_SDC=$sdc FLAT_OUT=$out \
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SPEF=$out/flat_$3.spef \
    sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$out/session_$1_$2.log" 2>&1
}

status=0
for mode in func shift; do
  run_session "$mode" slow SS &
  run_session "$mode" fast FF &
  for job in $(jobs -p); do wait "$job" || status=1; done
done

for mode in func shift; do
  for corner in slow fast; do
    log=$out/session_${mode}_$corner.log
    grep -q "^\(PASS\|FAIL\) " "$log" || { echo "FAIL $mode $corner session ended without a verdict, see $log"; status=1; }
    grep "^\(PASS\|FAIL\|FLAT\) " "$log"
  done
done
for corner in slow fast; do
  [ -s "$out/clock_$corner.txt" ] && cat "$out/clock_$corner.txt"
done
[ $status -eq 0 ] || fail "$top, see $out"
echo "FLAT PASS: $top"
