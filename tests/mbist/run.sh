#!/usr/bin/env bash
# Memory BIST simulation on the gate netlist (Verilator)
set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-build/flow/results/ihp-sg13g2/moco/base/6_final.odb}
out=${2:-build/gate/mbist}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS
rm -rf "$out/obj" "$out/mbist.log" "$out/banks.svh"

# write the netlist and the cell models
tests/scan/netlist.sh "$input" "$out"

# find the bank macros
python3 tests/mbist/banks.py "$out/moco.v" --include "$out/banks.svh"

# build the testbench
echo "mbist: compiling with Verilator, 2 jobs"
verilator --binary --timing -DFUNCTIONAL -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module moco_mbist_tb -Mdir "$out/obj" "+incdir+$out" \
  tests/mbist/moco_mbist_tb.sv "$out/moco.v" "$out/cells.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; echo "mbist: compile failed"; exit 1; }
[ -x "$out/obj/Vmoco_mbist_tb" ] || { echo "mbist: no simulator built"; exit 1; }
echo "mbist: compiled in $((SECONDS - start)) s"

# simulate from a random register state
status=0
timeout 1800 "$out/obj/Vmoco_mbist_tb" "${@:3}" +verilator+rand+reset+2 +verilator+seed+5 +seed=5 2>&1 | tee "$out/mbist.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^MBIST PASS' "$out/mbist.log" || grep -q 'MBIST FAIL\|ERROR' "$out/mbist.log"; then
  echo "mbist: FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "mbist: passed in $((SECONDS - start)) s"
