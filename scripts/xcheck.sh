#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state Icarus run of the slice after reset
# ============================================================================
# Usage: scripts/xcheck.sh [--bad]
# --bad removes the reset of the time-advance unit's time_now in a copy of the
# RTL, and passes only if the check then fails.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog is not installed"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/evf_top.json'))['files']))")
if [ "${1:-}" = "--bad" ]; then
  rm -rf "$out/bad"
  mkdir -p "$out/bad"
  cp rtl/top/evf_tau.sv "$out/bad/evf_tau.sv"
  sed -i "s/^\(\s*\)time_now\s*<= '0;/\1time_now   <= time_now;/" "$out/bad/evf_tau.sv"
  cmp -s rtl/top/evf_tau.sv "$out/bad/evf_tau.sv" && { echo "XCHECK FAIL: the bad copy did not change"; exit 1; }
  files=${files/rtl\/top\/evf_tau.sv/$out/bad/evf_tau.sv}
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s evf_xcheck_tb $files tb/models/*.v tests/xcheck/evf_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "^XCHECK" "$out/run.log" || true

if [ "${1:-}" = "--bad" ]; then
  grep -q "^XCHECK FAIL" "$out/run.log" && { echo "XCHECK: the bad copy was caught"; exit 0; }
  echo "XCHECK FAIL: the bad copy was not caught"
  exit 1
fi
grep -q "^XCHECK PASS" "$out/run.log"
