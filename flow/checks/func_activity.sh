#!/usr/bin/env bash
# Functional workload activity on a gate netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-build/flow/results/ihp-sg13g2/moco/base/6_final.odb}
out=${2:-build/checks/func}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS
rm -rf "$out/obj" "$out/func.vcd" "$out/workload.log"

# write the netlist and the cell models
tests/scan/netlist.sh "$input" "$out"

# build the bench around the netlist
echo "func_activity: compiling with Verilator, 2 jobs"
verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  --top-module moco_power_tb -Mdir "$out/obj" \
  flow/checks/power_trace.vlt flow/checks/moco_power_tb.sv tb/moco_tb.sv "$out/moco.v" "$out/cells.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; echo "func_activity: compile failed"; exit 1; }
echo "func_activity: compiled in $((SECONDS - start)) s"

# run the sustained workload at the specified core_clk period
echo "func_activity: recording the workload run"
status=0
timeout 3600 "$out/obj/Vmoco_power_tb" +test=workload +period_ns=8.333 "+vcd=$out/func.vcd" \
  > "$out/workload.log" 2>&1 || status=$?
grep 'FIGURE\|BENCH' "$out/workload.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/workload.log" || grep -q 'BENCH FAIL' "$out/workload.log"; then
  tail -20 "$out/workload.log"
  echo "func_activity: FAIL, the workload did not pass on the netlist after $((SECONDS - start)) s"
  exit 1
fi
echo "func_activity: $out/func.vcd, $(du -h "$out/func.vcd" | cut -f1), in $((SECONDS - start)) s"
