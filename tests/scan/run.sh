#!/usr/bin/env bash
# Scan chain simulation on the gate netlist (Verilator)
set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-build/flow/results/ihp-sg13g2/moco/base/6_final.odb}
out=${2:-build/gate/scan}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS
rm -rf "$out/obj" "$out/shift.vcd" "$out/scan.log" "$out/record.log" "$out/uncaptured.txt" "$out/chains.svh" "$out/chains.txt" \
  "$out/patterns.svh" "$out/gates.txt" "$out/gate_captures.txt"

# write the netlist and the cell models
tests/scan/netlist.sh "$input" "$out"

# trace the chains in the netlist
python3 tests/scan/chains.py "$out/moco.v" \
  --models "$out/cells.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  --table "$out/chains.txt" --include "$out/chains.svh"

# solve the scan loads that open the clock gates
python3 tests/scan/enables.py "$out/moco.v" \
  --models "$out/cells.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  --table "$out/gates.txt" --include "$out/patterns.svh"

# build the testbench
echo "scan: compiling with Verilator, 2 jobs"
verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module moco_scan_tb -Mdir "$out/obj" "+incdir+$out" \
  tests/scan/trace.vlt tests/scan/moco_scan_tb.sv "$out/moco.v" "$out/cells.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; echo "scan: compile failed"; exit 1; }
[ -x "$out/obj/Vmoco_scan_tb" ] || { echo "scan: no simulator built"; exit 1; }
echo "scan: compiled in $((SECONDS - start)) s"

# run the checks from a random register state
echo "scan: flush, shift, capture and shift, then the gate-opening loads"
status=0
timeout 1800 "$out/obj/Vmoco_scan_tb" "${@:3}" +verilator+rand+reset+2 +verilator+seed+7 +seed=7 "+uncaptured=$out/uncaptured.txt" "+gates=$out/gate_captures.txt" 2>&1 | tee "$out/scan.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/scan.log" || grep -q 'SCAN FAIL\|ERROR' "$out/scan.log"; then
  echo "scan: FAIL after $((SECONDS - start)) s"
  exit 1
fi

# count the registers that no capture clocked, by unit
sed 's/\..*//' "$out/uncaptured.txt" | sort | uniq -c | sort -rn | awk '{ printf "scan: %5d not captured in %s\n", $1, $2 }'
awk '!/^#/ { gates++; registers += $2; clocked += $3; changed += $4; if ($3 < $2) incomplete++ }
  END { printf "scan: %d gates, %d registers behind them, %d clocked in capture, %d took a new value, %d gates with a register never clocked\n",
        gates, registers, clocked, changed, incomplete }' "$out/gate_captures.txt"
if [ -s "$out/uncaptured.txt" ]; then
  echo "scan: FAIL, $(wc -l < "$out/uncaptured.txt") registers took no capture edge, listed in $out/uncaptured.txt"
  exit 1
fi

# record a long random shift
echo "scan: recording the shift-mode VCD"
status=0
timeout 1800 "$out/obj/Vmoco_scan_tb" +verilator+rand+reset+2 +verilator+seed+11 +seed=11 +record=1100 "+vcd=$out/shift.vcd" 2>&1 | tee "$out/record.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/record.log" || grep -q 'SCAN FAIL\|ERROR' "$out/record.log"; then
  echo "scan: FAIL in the recorded shift after $((SECONDS - start)) s"
  exit 1
fi

# report where the design sits in the VCD
[ -s "$out/shift.vcd" ] || { echo "scan: no VCD written"; exit 1; }
scope=$(awk '$1 == "$scope" { path[++depth] = $3 } $1 == "$upscope" { depth-- }
  $1 == "$var" && $5 == "scan_en" { s = path[1]; for (i = 2; i <= depth; i++) s = s "/" path[i]; print s; exit }
  $1 == "$enddefinitions" { exit }' "$out/shift.vcd")
[ -n "$scope" ] || { echo "scan: design scope not found in the VCD"; exit 1; }
span=$(awk '/^#/ { t = substr($1, 2); if (first == "") first = t; last = t } END { printf "%.3f to %.3f us", first / 1e6, last / 1e6 }' "$out/shift.vcd")
echo "scan: shift VCD $out/shift.vcd, $(du -h "$out/shift.vcd" | cut -f1), $span, design scope $scope"
echo "scan: passed in $((SECONDS - start)) s"
