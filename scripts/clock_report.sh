#!/usr/bin/env bash
# ============================================================================
# clock_report.sh
# Flat clock insertion, skew and crossing hold report
# ============================================================================
# Usage: RUN="run 14" scripts/clock_report.sh [LEVEL...]
# Times each level flat with scripts/flat_timing.sh from the sign-off
# outputs under SIGNOFF_ROOT (default build/signoff) into OUT/<level>
# (default build/clock_report), or reads them from FLAT_ROOT/<level> where
# an earlier run left them, and writes REPORT (default
# doc/clock_report.rst). RUN names the run that made the sign-off
# outputs. A level with a file scripts/<level>.crossings, or the file that
# CROSSINGS names, also gets the hold of its partition crossings. The exit
# status is 1 when an input or a section is missing or a limit is missed.
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${*:-evf_top}
root=${SIGNOFF_ROOT:-build/signoff}
out=${OUT:-build/clock_report}
report=${REPORT:-doc/clock_report.rst}

fail() {
  echo "CLOCK FAIL: $*"
  exit 1
}

[ -n "${RUN:-}" ] || fail "RUN must name the run that made the sign-off outputs"
command -v tclsh > /dev/null || fail "tclsh is not installed"
mkdir -p "$out" || fail "cannot create $out"

# ---------------------------------------------------------------------------
# Flat timing of each level
# ---------------------------------------------------------------------------
arguments=()
for level in $levels; do
  if [ -n "${CROSSINGS:-}" ]; then
    crossings=$CROSSINGS
    [ -s "$crossings" ] || fail "no $crossings"
  else
    crossings=scripts/$level.crossings
    [ -f "$crossings" ] || crossings=""
  fi
  flat=${FLAT_ROOT:-$out}/$level
  if [ -z "${FLAT_ROOT:-}" ]; then
    rm -rf "$flat"
    echo "clock_report: timing $level flat in $flat"
    env ${crossings:+FLAT_CROSSINGS=$crossings} SIGNOFF_ROOT="$root" OUT="$flat" \
      scripts/flat_timing.sh "$level" > "$out/$level.log" 2>&1
    echo "clock_report: flat timing of $level ended with status $?, see $out/$level.log"
  fi
  arguments+=("$level" "$flat" "$crossings")
done

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
commit=$(git rev-parse --short HEAD 2> /dev/null) || commit=unknown
tclsh scripts/clock_report.tcl "$report" "$RUN" "$commit" "$root" "${arguments[@]}"
