#!/usr/bin/env bash
# ============================================================================
# busy_proof.sh
# Proof that evaluator 3's FIFO busy term cannot end a step
# ============================================================================
# Usage: scripts/busy_proof.sh [--bad]
# --bad leaves out the idle rule of the evaluator, and passes only if the
# proof then finds a counterexample.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=build/busy_proof
defines=""
expect=PASS
if [ "${1:-}" = "--bad" ]; then
  out=build/busy_proof_bad
  defines="-DUNCONSTRAINED"
  expect=FAIL
fi
for tool in sby yosys yosys-abc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "BUSY PROOF FAIL: $tool is not installed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('designs/evf_top.json'))['files']))")

# Units cut to free outputs
# The crossbar, store, link and counters are replaced by free outputs, which
# cover every behavior they can have. In the lane, the release queue's valid,
# the tile's spill busy and the wheel's busy state are cut in the same way:
# the claim needs none of their logic, and the busy state is still followed
# through its report stages.
cut="a:src=*rtl/xbar/* a:src=*rtl/top/evf_store* %u a:src=*rtl/top/evf_link.sv:* %u a:src=*rtl/top/evf_counters.sv:* %u"

cat > "$out/busy.sby" <<END
[tasks]
proof
reach

[options]
proof: mode prove
reach: mode cover
reach: depth 80
multiclock on

[engines]
proof: abc pdr
reach: smtbmc yices

[script]
read_verilog -lib $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_256x34.v $root/tb/models/fakeregfile_128x64.v
read_slang --top evf_top --ignore-timing --ignore-assertions -I$root/rtl/common $files $root/tb/models/ICGx2_ASAP7_75t_L.v
opt_clean
cutpoint evf_top/w:u_tile1.u_lane1.u_wheel.u_release.in_valid evf_top/w:u_tile1.u_lane1.spill_busy evf_top/w:u_tile1.u_lane1.u_wheel.busy_state
expose evf_top/w:u_tile1.u_lane1.fifo_busy evf_top/w:u_tile1.u_lane1.expander_busy evf_top/w:u_tile1.u_lane1.spill_busy
expose evf_top/w:u_tile1.u_lane1.u_wheel.extend evf_top/w:u_tile1.u_lane1.u_wheel.rst_n evf_top/w:u_tile1.u_lane1.u_wheel.busy_state
expose evf_top/w:core_rst_n evf_top/w:u_tau.rst_n evf_top/w:u_tau.snap_lane_busy evf_top/w:u_tau.snap_lane_idle evf_top/w:u_tau.snap_fabric_busy
read_verilog -formal -sv $defines $root/tests/formal/evf_busy_proof.sv
hierarchy -top evf_busy_proof
proc
flatten
cutpoint $cut t:* %i
cutpoint -blackbox
setundef -undriven -anyseq
reach: techmap
reach: opt_clean
reach: splitnets -format __
reach: opt_clean
reach: select -set cone t:\$check t:\$assert %u t:\$assume %u t:\$cover %u %ci*
reach: delete evf_busy_proof/* @cone %d
reach: hierarchy -top evf_busy_proof
reach: opt_clean
END

# Each task must end in its expected state, so an undecided proof, a time-out
# or a tool error fails the check
run_task() {
  local task=$1
  local status=0
  timeout 1800 sby -f "$out/busy.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  echo "busy proof: task $task, sby exit $status, result ${result:-none} ($out/$task.log)"
}

if [ "$expect" = FAIL ]; then
  run_task proof
  [ "$result" = FAIL ] && { echo "BUSY PROOF: the unconstrained case fails, as it must"; exit 0; }
  echo "BUSY PROOF FAIL: the unconstrained case found no counterexample"
  exit 1
fi

run_task proof
[ "$result" = PASS ] || { echo "BUSY PROOF FAIL: the claim is not proved"; exit 1; }
run_task reach
[ "$result" = PASS ] || { echo "BUSY PROOF FAIL: a witness was not reached, so the proof may be vacuous"; exit 1; }
echo "BUSY PROOF PASS"
