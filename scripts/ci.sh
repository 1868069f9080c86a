#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Steps of the continuous integration run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
  grep -h "^SIGNOFF " "build/ci/$name.log" | tail -n 1 || true
}

mkdir -p build/ci

# Sources, bench and mutants
step lock_bench      signoff run -j "$THREADS" signoff/evf_top.toml  --only lock,design,bench --out build/signoff/ci.evf_top.bench
step lock_tile       signoff run -j "$THREADS" signoff/evf_tile.toml --only lock,design       --out build/signoff/ci.evf_tile.design
step lock_xbar       signoff run -j "$THREADS" signoff/evf_xbar.toml --only lock,design       --out build/signoff/ci.evf_xbar.design
step mutants         signoff run -j "$THREADS" signoff/evf_top.toml  --only mutants           --out build/signoff/ci.evf_top.mutants
step bench_fault     make THREADS="$THREADS" bench-fault

# Line and branch coverage of every level's bench configuration
step coverage_tile   signoff run -j "$THREADS" signoff/evf_tile.toml --only coverage          --out build/signoff/ci.evf_tile.coverage
step coverage_xbar   signoff run -j "$THREADS" signoff/evf_xbar.toml --only coverage          --out build/signoff/ci.evf_xbar.coverage
step coverage_top    signoff run -j "$THREADS" signoff/evf_top.toml  --only coverage          --out build/signoff/ci.evf_top.coverage

# Four-state run after reset, and its planted fault
step xcheck          make xcheck

# Busy-report proof of the surviving mutant, and its unconstrained case
step proof           make proof

# Own sign-off scripts on their good and bad cases
step test_checks     make test-checks

# Main partition through global placement
step place_tile      make THREADS="$THREADS" place-evf_tile
step floorplan_tile  make THREADS="$THREADS" check-floorplan-evf_tile

# Constraints of every level
step place_xbar      make THREADS="$THREADS" place-evf_xbar
step synth_top       make THREADS="$THREADS" synth-evf_top
step early_tile      signoff run -j "$THREADS" signoff/evf_tile.toml --early build/evf_tile/3_place.odb --out build/signoff/ci.evf_tile.early
step early_xbar      signoff run -j "$THREADS" signoff/evf_xbar.toml --early build/evf_xbar/3_place.odb --out build/signoff/ci.evf_xbar.early
step early_top       signoff run -j "$THREADS" signoff/evf_top.toml  --early build/evf_top/1_synth.v    --out build/signoff/ci.evf_top.early

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
