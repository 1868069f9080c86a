#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Own sign-off scripts on their good and bad test cases
# ============================================================================
# Usage: tests/checks/run_checks.sh [OUT]
# Each good case must pass and each bad case must fail. A script that
# cannot run on a case fails it, so a missing tool shows as a broken
# expectation on the good cases.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/test_checks}
cases=tests/cases
mkdir -p "$out"
broken=0

expect() {
  local want=$1
  local name=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local got=$([ $status -eq 0 ] && echo pass || echo fail)
  if [ "$got" = "$want" ]; then
    printf "ok      %-30s %s as expected\n" "$name" "$got"
  else
    printf "BROKEN  %-30s %s, expected %s (see %s)\n" "$name" "$got" "$want" "$log"
    broken=$((broken + 1))
  fi
  grep -h "^\(FAIL\|IR FAIL\|SCAN FAIL\|FLAT FAIL\|CLOCK FAIL\|VIEWS FAIL\|BENCH_FAULT FAIL\|SCAN chain\|SCAN .*MISMATCH\)" "$log" | head -n 4 | sed 's/^/        /'
}

# ---------------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------------
for netlist in scan_case scan_case_broken scan_case_cut; do
  want=$([ $netlist = scan_case ] && echo pass || echo fail)
  expect $want scan_flush_$netlist \
    env OUT="$out/scan_flush/$netlist" scripts/scan_flush.sh scan_case "$cases/scan_flush/$netlist.v"
done

# ---------------------------------------------------------------------------
# Flat timing and clock report
# ---------------------------------------------------------------------------
flat() {
  env SIGNOFF_ROOT="$1" PARTITIONS=case_part SDC="$cases/flat_timing/$2.sdc" OUT="$out/flat_timing/$3" \
    scripts/flat_timing.sh "$2"
}
expect pass flat_timing_case_top flat "$cases/flat_timing" case_top case_top
expect fail flat_timing_case_skew flat "$cases/flat_timing" case_skew case_skew

# A partition copy without its parasitics
rm -rf "$out/no_spef"
mkdir -p "$out/no_spef"
cp -r "$cases/flat_timing/case_top" "$out/no_spef/"
mkdir -p "$out/no_spef/case_part/layout"
cp "$cases/flat_timing/case_part/layout/final.v" "$out/no_spef/case_part/layout/"
expect fail flat_timing_no_spef flat "$out/no_spef" case_top no_spef

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------
# The late branch of case_skew spreads the flat tree beyond its limit
clock_report() {
  env RUN="test case $2" SIGNOFF_ROOT="$1" PARTITIONS=case_part SDC="$cases/flat_timing/$2.sdc" \
    CROSSINGS="$cases/flat_timing/case_top.crossings" OUT="$out/clock_report/$3" \
    REPORT="$out/clock_report/$3.rst" scripts/clock_report.sh "$2"
}
expect pass clock_report_case_top clock_report "$cases/flat_timing" case_top case_top
expect fail clock_report_case_skew clock_report "$cases/flat_timing" case_skew case_skew
expect fail clock_report_no_spef clock_report "$out/no_spef" case_top no_spef

# ---------------------------------------------------------------------------
# Partition views against flat timing
# ---------------------------------------------------------------------------
# The test partition's models are written as the flow writes them, one mode
# and corner per session. A fast model that carries the slow delays, as one
# written with both corners loaded does, is the fault that the comparison
# must find. It is compared with the flat timing of the good case.
rm -rf "$out/views_vs_flat"
good=$out/views_vs_flat/good/case_part/views
slow=$out/views_vs_flat/slow/case_part/views
mkdir -p "$good" "$slow"
for mode in func shift; do
  for corner in slow fast; do
    VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_OUT="$good" \
      sta -no_init -exit tests/cases/views_vs_flat/case_part_views.tcl > "$good/${mode}_$corner.log" 2>&1
  done
done
cp "$good"/*.lib "$slow"/
cp "$good/case_part_slow.lib" "$slow/case_part_fast.lib"
cp "$good/case_part_shift_slow.lib" "$slow/case_part_shift_fast.lib"

views_vs_flat() {
  env SIGNOFF_ROOT="$cases/flat_timing" VIEWS_ROOT="$out/views_vs_flat/$1" PARTITIONS=case_part \
    SDC="$cases/flat_timing/case_top.sdc" OUT="$out/views_vs_flat/$1/out" ${2:+FLAT_DIR=$2} \
    scripts/views_vs_flat.sh case_top
}
expect pass views_vs_flat_case_top views_vs_flat good
expect fail views_vs_flat_slow_model views_vs_flat slow "$out/views_vs_flat/good/out/flat"

# ---------------------------------------------------------------------------
# Physical checks
# ---------------------------------------------------------------------------
expect fail physical_checks_bad_def \
  env LEVEL=evf_tile DEF="$cases/physical_checks/evf_tile_bad.def" \
  openroad -exit -no_init -threads 1 scripts/physical_checks.tcl
expect fail physical_checks_no_database \
  env LEVEL=evf_tile ODB="$out/no_such.odb" openroad -exit -no_init -threads 1 scripts/physical_checks.tcl

# ---------------------------------------------------------------------------
# Static drop with spread partition current
# ---------------------------------------------------------------------------
# The good and failing grids are measured on the top's routed databases in
# the run records; here only the missing inputs
expect fail ir_spread_no_database \
  env ODB="$out/no_such.odb" OUT="$out/ir_spread" scripts/ir_spread.sh evf_top
expect fail ir_spread_no_power \
  env ODB=tests/cases/physical_checks/evf_tile_bad.def POWER="$out/no_such.tsv" OUT="$out/ir_spread" scripts/ir_spread.sh evf_top

# ---------------------------------------------------------------------------
# The top ECO's reading of the router's marker report
# ---------------------------------------------------------------------------
# good.rpt is the first three markers of run 32b's 17th pass as the router
# wrote them; the bad ones lose a box's second corner or a marker's last
# two lines, and a missing report must fail too
m=tests/cases/markers
expect pass markers_good        tclsh tests/checks/markers.tcl $m/good.rpt 3
expect fail markers_bad_box     tclsh tests/checks/markers.tcl $m/bad_box.rpt 2
expect fail markers_bad_cut     tclsh tests/checks/markers.tcl $m/bad_cut.rpt 1
expect fail markers_no_report   tclsh tests/checks/markers.tcl $out/no_such.rpt 0

# ---------------------------------------------------------------------------
# The bench on planted faults
# ---------------------------------------------------------------------------
# A fault whose line does not hold its text, an empty list, and a change to a
# comment, which the bench passes, must each fail the script
b=tests/cases/bench_fault
expect fail bench_fault_wrong_line scripts/bench_fault.sh $b/wrong_line.txt $out/bench_fault/wrong_line
expect fail bench_fault_empty      scripts/bench_fault.sh $b/empty.txt $out/bench_fault/empty
expect fail bench_fault_harmless   scripts/bench_fault.sh $b/harmless.txt $out/bench_fault/harmless

echo "run_checks: $broken broken"
[ $broken -eq 0 ]
