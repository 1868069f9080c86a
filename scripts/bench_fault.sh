#!/usr/bin/env bash
# ============================================================================
# bench_fault.sh
# The block bench on copies of the RTL with one planted fault each
# ============================================================================
# Usage: scripts/bench_fault.sh [LIST [OUT]]
# Each fault in LIST (default tests/bench_faults/faults.txt) is one line
# substitution in one RTL file. The script applies it to a copy of the RTL,
# builds the bench with Verilator as a functional simulation (unoptimized,
# since the bench's largest generated file takes about 30 minutes to compile
# at -O1), runs the named test, and passes only if that run fails with the
# expected message. A fault whose line does not hold its text or that does
# not change its file, a build that fails, a run that ends without a BENCH
# verdict, and a run that passes or fails on another message each fail the
# script, as does a list without a fault.
set -uo pipefail
cd "$(dirname "$0")/.."

list=${1:-tests/bench_faults/faults.txt}
out=${2:-build/bench_fault}
threads=${THREADS:-4}
mkdir -p "$out"
for tool in verilator make python3; do
  command -v "$tool" >/dev/null || { echo "BENCH_FAULT FAIL: $tool is not installed"; exit 1; }
done
[ -s "$list" ] || { echo "BENCH_FAULT FAIL: $list is missing or empty"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/evf_top.json'))['files']))") ||
  { echo "BENCH_FAULT FAIL: designs/evf_top.json unreadable"; exit 1; }

failed=0
count=0
# Fields, separated by tabs: name, file, line, old text, new text, test,
# expected message
while IFS=$'\t' read -r name file line old new test expect; do
  case "$name" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp -r rtl/. "$dir/rtl/"
  copy="$dir/rtl/${file#rtl/}"
  if ! sed -n "${line}p" "$file" | grep -qF -- "$old"; then
    echo "BENCH_FAULT FAIL: $name: line $line of $file does not hold the text to change"
    failed=$((failed + 1)); continue
  fi
  python3 - "$copy" "$line" "$old" "$new" <<'EOF'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split('\n')
lines[line - 1] = lines[line - 1].replace(old, new, 1)
open(path, 'w').write('\n'.join(lines))
EOF
  if cmp -s "$file" "$copy"; then
    echo "BENCH_FAULT FAIL: $name: the copy of $file did not change"
    failed=$((failed + 1)); continue
  fi
  diff "$file" "$copy" > "$dir/fault.diff"
  design=""
  for f in $files; do design="$design $dir/$f"; done
  incs=""
  for d in common tile xbar top; do incs="$incs -I$dir/rtl/$d"; done
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir "$dir/obj" --cc --main --exe --prefix Vbench --top-module evf_tb -o bench \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb $incs \
      tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v \
      tb/models/ICGx2_ASAP7_75t_L.v $design tb/evf_ref_pkg.sv tb/evf_tb.sv \
      > "$dir/build.log" 2>&1 ||
     ! make -C "$dir/obj" -f Vbench.mk -j "$threads" VM_PARALLEL_BUILDS=1 OPT_FAST=-O0 OPT_GLOBAL=-O1 \
      >> "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "BENCH_FAULT FAIL: $name: the bench did not build"
    failed=$((failed + 1)); continue
  fi
  timeout 300 "$dir/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=0.889 > "$dir/run.log" 2>&1
  verdict=$(grep -m1 "^BENCH \(PASS\|FAIL\)" "$dir/run.log")
  grep "^bench: " "$dir/run.log" | grep -i "writes a cycle" || true
  if [ -z "$verdict" ]; then
    tail -n 20 "$dir/run.log"
    echo "BENCH_FAULT FAIL: $name: test=$test ended without a verdict"
    failed=$((failed + 1))
  elif [[ "$verdict" == "BENCH PASS"* ]]; then
    echo "BENCH_FAULT FAIL: $name: test=$test passes with the fault"
    failed=$((failed + 1))
  elif ! grep -qF -- "$expect" <<< "$verdict"; then
    echo "$verdict"
    echo "BENCH_FAULT FAIL: $name: test=$test fails, but not on: $expect"
    failed=$((failed + 1))
  else
    echo "$verdict"
    echo "BENCH_FAULT: $name caught by test=$test"
  fi
done < "$list"

if [ "$count" -eq 0 ]; then
  echo "BENCH_FAULT FAIL: no fault listed in $list"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "BENCH_FAULT FAIL: $failed of $count faults not caught as expected"
  exit 1
fi
echo "BENCH_FAULT PASS: $count of $count faults caught"
