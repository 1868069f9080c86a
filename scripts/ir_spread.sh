#!/usr/bin/env bash
# ============================================================================
# ir_spread.sh
# Static drop of the top with partition current spread
# ============================================================================
# Usage: scripts/ir_spread.sh [LEVEL]
# Solves VDD and VSS of LEVEL's final database (ODB) with OpenROAD's PSM at
# the instance power of its sign-off run (POWER, the power check's
# instances.tsv), with each partition's current spread over sinks every
# STEP um along its M6 supply pins instead of on one node, and compares the
# worst drop with the level's ir_drop_pct. CENTRE=1 puts each partition's
# current on the one pin point nearest its centre instead, as sign-off's IR
# check puts it on one node, to compare with that check. The exit status is
# 1 when a limit is missed or an input, a figure or a solver run is missing.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-evf_top}
odb=${ODB:-build/$level/6_final.odb}
power=${POWER:-${SIGNOFF_ROOT:-build/signoff}/$level/power/instances.tsv}
out=${OUT:-build/checks/ir_spread}
step=${STEP:-2.16}
centre=${CENTRE:-0}
partitions=${PARTITIONS:-evf_tile evf_xbar}
limits=signoff/$level.limits.toml
rc_file=${FLOW_HOME:-}/platforms/asap7/setRC.tcl
tech_lef=${FLOW_HOME:-}/platforms/asap7/lef/asap7_tech_1x_201209.lef

fail() {
  echo "IR FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not installed"
[ -s "$odb" ] || fail "no database $odb"
[ -s "$power" ] || fail "no power table $power"
[ -s "$limits" ] || fail "no $limits"
[ -s "$rc_file" ] || fail "no $rc_file"
[ -s "$tech_lef" ] || fail "no $tech_lef"
mkdir -p "$out" || fail "cannot create $out"

limit=$(awk -F= '/^ir_drop_pct/ { gsub(/[ \t]|#.*/, "", $2); print $2 }' "$limits")
[ -n "$limit" ] || fail "$limits gives no ir_drop_pct"
volts=0.7

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------
# The platform gives ohm per um at each layer's minimum width; per square
# is that times the width. It gives nothing for M8, M9 and V9, which take
# M7's and V8's values.
rc=$(awk -v lef="$tech_lef" '
  BEGIN {
    while ((getline line < lef) > 0) {
      n = split(line, f, /[ \t;]+/)
      if (f[1] == "LAYER" && n >= 2) layer = f[2]
      if (f[1] == "" && f[2] == "LAYER" && n >= 3) layer = f[3]
      if (f[2] == "WIDTH" && !(layer in width)) width[layer] = f[3]
    }
  }
  /set_layer_rc/ {
    name = ""; value = ""
    for (i = 1; i <= NF; i++) {
      if ($i == "-layer" || $i == "-via") name = $(i + 1)
      if ($i == "-resistance") value = $(i + 1)
    }
    if (name ~ /^M[0-9]$/) {
      if (!(name in width)) { print "nowidth " name; exit 1 }
      ohms[name] = value * 1000 * width[name]
    } else if (name ~ /^V[0-9]$/) ohms[name] = value * 1000
  }
  END {
    ohms["M8"] = ohms["M7"]; ohms["M9"] = ohms["M7"]; ohms["V9"] = ohms["V8"]
    for (i = 1; i <= 9; i++) {
      if (!(("M" i) in ohms) || !(("V" i) in ohms)) { print "missing " i; exit 1 }
      printf "M%d %.4f V%d %.4f ", i, ohms["M" i], i, ohms["V" i]
    }
  }' "$rc_file") || fail "cannot read the resistances: $rc"
echo "ir_spread: ohm per square and per cut: $rc"

# ---------------------------------------------------------------------------
# Each supply net
# ---------------------------------------------------------------------------
status=0
for net in VDD VSS; do
  export IR_ODB=$odb IR_NET=$net IR_OUT=$out IR_POWER=$power IR_PARTITIONS="$partitions" \
         IR_STEP=$step IR_CENTRE=$centre IR_RC="$rc" IR_VOLTS=$volts
  rm -f "$out/$net.sinks.odb" "$out/$net.voltage.csv"
  IR_PHASE=sinks openroad -exit -no_init -threads 1 -log "$out/$net.sinks.log" \
    scripts/ir_spread.tcl > /dev/null 2>&1
  [ -s "$out/$net.sinks.odb" ] || fail "$net: no sinks, see $out/$net.sinks.log"
  IR_PHASE=solve openroad -exit -no_init -threads 1 -log "$out/$net.solve.log" \
    scripts/ir_spread.tcl > /dev/null 2>&1
  grep -q "IR ERROR\|ERROR PSM" "$out/$net.solve.log" && fail "$net: $(grep -m1 "IR ERROR\|ERROR PSM" "$out/$net.solve.log")"
  drop=$(awk '/^Worstcase IR drop/ { print $NF == "V" ? $(NF - 1) : $NF }' "$out/$net.solve.log")
  [[ "$drop" =~ ^[0-9.eE+-]+$ ]] || fail "$net: no worst drop in $out/$net.solve.log"
  [ -s "$out/$net.voltage.csv" ] || fail "$net: no $out/$net.voltage.csv"

  # Worst node, lowest on the supply and highest on the ground
  order=$([ $net = VSS ] && echo -r)
  worst=$(tail -n +2 "$out/$net.voltage.csv" | sort -t, -k6 -g $order | head -1 | cut -d, -f1,4,5)
  percent=$(awk -v d="$drop" -v v=$volts 'BEGIN { printf "%.2f", 100 * d / v }')
  verdict=$(awk -v p="$percent" -v l="$limit" 'BEGIN { print (p <= l) ? "PASS" : "FAIL" }')
  [ "$verdict" = PASS ] || status=1
  printf "%s %s  drop %.2f mV = %s%% (at most %s%%) at %s\n" "$verdict" "$net" \
    "$(awk -v d="$drop" 'BEGIN { print d * 1000 }')" "$percent" "$limit" "$worst"
done
exit $status
