#!/usr/bin/env bash
# ============================================================================
# reset_proof.sh
# Bounded check of the slice outputs around resets
# ============================================================================
# Usage: scripts/reset_proof.sh [--bad]
#
# The formal tasks assume that both resets start asserted and that each may
# then fall at any edge of its own clock, alone or with the other, and stays
# low for at least 4 edges of that clock. clk, pclk and every other input of
# the slice are free. The bound is 96 steps, which is 48 edges of clk at
# most, 8 of them in the first reset. The crossbar, the store and the
# counters are cut to free outputs, which cover every behavior they can have,
# so a pass holds for the real units, while a failure may need the bench to
# show that it can happen.
#
# Tasks held, release and access must pass. Task access claims that a
# core-domain access in progress when the core enters reset is never served
# by the core after that reset. It also cuts the tiles, the link, the TAU and
# the stations, keeps the bridge and the reset pipeline, and is proved for
# every depth (PDR) instead of to the bound. Task witness must fail, because its
# trace offers evaluator 3 an event of a time after 0 in the last cycle
# before xs_rx_up falls, which shows that task release covers the cycle in
# which the core enters reset. The bench then applies a 4-cycle core reset
# to the uncut RTL while evaluator 3 holds a released event, and must see no
# valid output high while xs_rx_up is low.
#
# --bad gives the tile's ready flops the later tile reset and lets the
# bridge's core raise its ready level without the bridge's returned view in a
# copy of the RTL, and passes only if tasks held and access then fail.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

depth=96
out=build/reset_proof
harness=tests/formal/evf_reset_proof.sv
bad=0
if [ "${1:-}" = "--bad" ]; then
  out=build/reset_proof_bad
  bad=1
fi
for tool in sby yosys yosys-abc iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "RESET PROOF FAIL: $tool is not installed"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

list=$(python3 -c "import json; print(' '.join(json.load(open('designs/evf_top.json'))['files']))")
files=""
for file in $list; do
  files="$files $root/$file"
done

# Ready flops on the later reset
if [ "$bad" = 1 ]; then
  mkdir -p "$out/rtl"
  sed 's/^\(\s*\.ready_rst_n\s*\)(ready_rst_n)/\1(core_rst_n)/' rtl/tile/evf_tile.sv > "$out/rtl/evf_tile.sv"
  cmp -s rtl/tile/evf_tile.sv "$out/rtl/evf_tile.sv" && { echo "RESET PROOF FAIL: the bad copy did not change"; exit 1; }
  files=${files/$root\/rtl\/tile\/evf_tile.sv/$root/$out/rtl/evf_tile.sv}
  sed 's/if (!request_core \&\& !ready_seen_core) begin/if (!request_core) begin/' rtl/top/evf_apb.sv > "$out/rtl/evf_apb.sv"
  cmp -s rtl/top/evf_apb.sv "$out/rtl/evf_apb.sv" && { echo "RESET PROOF FAIL: the bad bridge copy did not change"; exit 1; }
  files=${files/$root\/rtl\/top\/evf_apb.sv/$root/$out/rtl/evf_apb.sv}
fi

# ----------------------------------------------------------------------------
# Formal tasks
# ----------------------------------------------------------------------------
cut="a:src=*rtl/xbar/* a:src=*rtl/top/evf_store* %u a:src=*rtl/top/evf_counters.sv:* %u"
access_cut="a:src=*rtl/tile/* a:src=*rtl/top/evf_link.sv:* %u a:src=*rtl/top/evf_tau.sv:* %u a:src=*rtl/common/evf_station.sv:* %u"

cat > "$out/reset.sby" <<END
[tasks]
held
release
witness
access

[options]
~access: mode bmc
~access: depth $depth
access: mode prove
multiclock on

[engines]
~access: abc bmc3
access: abc pdr

[script]
read_verilog -lib $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_256x34.v $root/tb/models/fakeregfile_128x64.v
read_slang --top evf_top --ignore-timing --ignore-assertions -I$root/rtl/common $files $root/tb/models/ICGx2_ASAP7_75t_L.v
held: read_verilog -formal -sv -DHELD $root/$harness
release: read_verilog -formal -sv -DRELEASE $root/$harness
witness: read_verilog -formal -sv -DWITNESS $root/$harness
access: read_verilog -formal -sv -DACCESS $root/$harness
hierarchy -top evf_reset_proof
proc
flatten
connect -set bridge_rst_n dut.u_apb.rst_n
connect -set bridge_start dut.u_apb.start
connect -set bridge_active dut.u_apb.active
cutpoint $cut t:* %i
access: cutpoint $access_cut t:* %i
cutpoint -blackbox
setundef -undriven -anyseq
opt_clean
END

# Each task must end in its expected state, so an undecided run, a time-out
# or a tool error fails the check
run_task() {
  local task=$1
  local start=$SECONDS
  local status=0
  local line
  timeout 3600 sby -f "$out/reset.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  local bound="depth $depth"
  [ "$task" = access ] && bound="every depth"
  echo "reset proof: task $task, $bound, sby exit $status, result ${result:-none}, $((SECONDS - start)) s ($out/$task.log)"
  line=$(sed -n "s/.*failed assertion .*$(basename $harness):\([0-9]*\)\..*step \([0-9]*\).*/\1 \2/p" "$out/$task.log" | head -1)
  if [ -n "$line" ]; then
    echo "reset proof: task $task fails at step ${line#* } on: $(sed -n "${line% *}p" $harness | sed 's/^ *//')"
  fi
}

# Cycle table of a failing task, one row per edge of clk
show_trace() {
  local task=$1
  shift
  local trace=$out/reset_$task/engine_0/trace.vcd
  [ -s "$trace" ] || { echo "RESET PROOF FAIL: task $task left no trace"; return 1; }
  python3 scripts/reset_trace.py "$trace" "$@" | tee "$out/$task.table"
}

if [ "$bad" = 1 ]; then
  caught=1
  run_task held
  [ "$result" = FAIL ] && echo "RESET PROOF: the bad copy fails task held, as it must" || caught=0
  run_task access
  [ "$result" = FAIL ] && echo "RESET PROOF: the bad copy fails task access, as it must" || caught=0
  [ "$caught" = 1 ] && exit 0
  echo "RESET PROOF FAIL: the bad copy was not caught"
  exit 1
fi

status=0
run_task held
[ "$result" = PASS ] || { echo "RESET PROOF FAIL: task held"; status=1; }

run_task release
if [ "$result" = FAIL ]; then
  show_trace release rst_n dut.u_tau.rst_n dut.u_tile1.core_rst_n xs_rx_up time_now out_valid out_ready || status=1
fi
[ "$result" = PASS ] || { echo "RESET PROOF FAIL: task release, an evK_out_valid is high while xs_rx_up is low"; status=1; }

run_task access
if [ "$result" = FAIL ]; then
  show_trace access rst_n dut.u_apb.rst_n presetn apb_psel apb_pready apb_pslverr dut.u_apb.active \
    dut.u_apb.request dut.u_apb.request_core dut.u_apb.ready_core dut.u_apb.ready_seen_core dut.u_apb.start || status=1
fi
[ "$result" = PASS ] || { echo "RESET PROOF FAIL: task access, the core served an access that its reset cut"; status=1; }

run_task witness
if [ "$result" = FAIL ]; then
  show_trace witness rst_n dut.u_tau.rst_n dut.u_tile1.core_rst_n xs_rx_up time_now \
    'out_valid[3]' 'out_ready[3]' dut.u_tile1.u_lane1.u_wheel.lane_time || status=1
else
  echo "RESET PROOF FAIL: task witness reached no event offered just before the core reset"
  status=1
fi

# ----------------------------------------------------------------------------
# Bench on the uncut RTL
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/probe.vvp" -s evf_reset_probe_tb $list tb/models/*.v tests/reset_probe/evf_reset_probe_tb.sv \
  > "$out/probe_compile.log" 2>&1 || { cat "$out/probe_compile.log"; echo "RESET PROOF FAIL: bench compile"; exit 1; }
timeout 600 vvp -n "$out/probe.vvp" > "$out/probe.log" 2>&1 || true
grep "^PROBE" "$out/probe.log" || true
grep -q "^PROBE PASS" "$out/probe.log" || { echo "RESET PROOF FAIL: bench"; status=1; }

[ "$status" = 0 ] && echo "RESET PROOF PASS"
exit $status
