#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh
# Scan shift simulation of a level's final netlist
# ============================================================================
# Usage: scripts/scan_flush.sh LEVEL [NETLIST...]
# Without netlists, LEVEL's own is read from SIGNOFF_ROOT/<level>/layout/final.v
# (default build/signoff), and the top adds its partitions'. OUT sets the
# work folder. Every chain must pass a pattern after exactly its length, and
# the lengths of each group of chains must add up to its scan flop count.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_flush.sh LEVEL [NETLIST...]}
shift
root=${SIGNOFF_ROOT:-build/signoff}
out=${OUT:-build/scan_flush/$level}
kit=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# ---------------------------------------------------------------------------
# Netlists and chain groups
# ---------------------------------------------------------------------------
# A group is a module whose scan flops fill a range of the level's chains
if [ $# -gt 0 ]; then
  netlists=("$@")
elif [ "$level" = evf_top ]; then
  netlists=("$root/evf_top/layout/final.v" "$root/evf_tile/layout/final.v" "$root/evf_xbar/layout/final.v")
else
  netlists=("$root/$level/layout/final.v")
fi
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done

if [ "$level" = evf_top ]; then
  chains=25
  groups="evf_tile:0-3 evf_tile:4-7 evf_tile:8-11 evf_tile:12-15 evf_xbar:16-19 evf_top:20-24"
else
  chains=4
  groups="$level:0-3"
fi

# Scan flops in each module's own body
awk '/^module /{name=$2; sub(/\(.*/, "", name)} /^ *SDFH/{count[name]++} END{for (m in count) print m, count[m]}' \
  "${netlists[@]}" > "$out/flops.txt"
flops_of() {
  awk -v m="$1" '$1 == m {print $2}' "$out/flops.txt"
}
most=0
for group in $groups; do
  count=$(flops_of "${group%%:*}")
  [ -n "$count" ] || fail "module ${group%%:*} has no scan flops in the netlists"
  [ "$count" -gt "$most" ] && most=$count
done

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Every kit cell but the clock gates is modelled from its typical Liberty,
# once for all levels
models=$(dirname "$out")/asap7_cells.v
if [ ! -s "$models" ]; then
  [ -d "$kit" ] || fail "no kit Liberty under $kit"
  script=${models%.v}.ys
  : > "$script"
  for flavour in LVT RVT SLVT; do
    for library in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_nldm_*.lib.gz \
                   "$kit"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; do
      plain=$(dirname "$models")/$(basename "${library%.gz}")
      zcat -f "$library" > "$plain" || fail "cannot read $library"
      echo "read_liberty -ignore_miss_func $plain" >> "$script"
    done
  done
  echo "write_verilog -noattr $models.new" >> "$script"
  yosys -q -s "$script" > "${models%.v}.log" 2>&1 || fail "cell models: see ${models%.v}.log"
  mv "$models.new" "$models"
  rm -f "$(dirname "$models")"/asap7sc7p5t_*.lib
fi

# Tap and fill cells have no function and no Liberty model; empty modules
# stand in for them
physical=$out/physical_cells.v
grep -ohE "^ +(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "${netlists[@]}" | sort -u \
  | awk '{print "module " $1 "; endmodule"}' > "$physical"

# ---------------------------------------------------------------------------
# Shift
# ---------------------------------------------------------------------------
defines=(-DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -DSCAN_CYCLES=$((most + 200)))
[ "$level" = evf_top ] && defines+=(-DSCAN_PCLK)
iverilog -g2012 -o "$out/scan.vvp" -s evf_scan_tb "${defines[@]}" \
  "$models" "$physical" tb/models/scan/asap7_clock_gates.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v \
  tb/models/fakeregfile_128x64.v "${netlists[@]}" tests/scan_flush/evf_scan_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compile, see $out/compile.log"; }
vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || fail "simulation, see $out/run.log"
grep "^SCAN" "$out/run.log"
grep -q "^SCAN SHIFT OK" "$out/run.log" || fail "$level: a chain does not shift"

# ---------------------------------------------------------------------------
# Lengths against flop counts
# ---------------------------------------------------------------------------
status=0
for group in $groups; do
  module=${group%%:*}
  range=${group#*:}
  total=0
  for ((chain = ${range%-*}; chain <= ${range#*-}; chain++)); do
    length=$(sed -n "s/^SCAN chain $chain: length \([0-9]*\),.*/\1/p" "$out/run.log")
    [ -n "$length" ] || fail "no length for chain $chain"
    total=$((total + length))
  done
  count=$(flops_of "$module")
  if [ "$total" -eq "$count" ]; then
    printf "SCAN %-10s chains %-6s %6d flops on the chains, %6d in the module\n" "$module" "$range" "$total" "$count"
  else
    printf "SCAN %-10s chains %-6s %6d flops on the chains, %6d in the module: MISMATCH\n" "$module" "$range" "$total" "$count"
    status=1
  fi
done
[ $status -eq 0 ] || fail "$level: chains leave scan flops out"
echo "SCAN PASS: $level, $chains chains"
