#!/usr/bin/env bash
# One-lane workload run
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$(realpath -m "${LANES_BUILD:-build/lanes}")
cases=$(realpath "${LANES_CASES:-tests/cases}")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/rtl" "$build/run/tests"
rm -rf "$build/obj" "$build/run/tests/cases" "$build/workload.log"

# Set the top's LANES default to 1 in a copy of moco.sv. The bench never
# overrides a parameter, and Verilator's -G reaches only the bench's own top.
sed 's/^\(  parameter int LANES = \)2$/\11/' rtl/moco.sv > "$build/rtl/moco.sv"
changed=$(diff rtl/moco.sv "$build/rtl/moco.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ] || ! grep -q '^  parameter int LANES = 1$' "$build/rtl/moco.sv"; then
  echo "lanes: the LANES default of rtl/moco.sv was not found"
  exit 1
fi

# Build the bench with the one-lane top
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for i in "${!files[@]}"; do
  [ "${files[$i]}" = rtl/moco.sv ] && files[$i]=$build/rtl/moco.sv
done
echo "lanes: building the bench at LANES=1 with verilator"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module moco_tb --Mdir "$build/obj" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" tb/moco_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "lanes: build failed"
  exit 1
fi

# Run the workload from a folder whose tests/cases holds the chosen cases
ln -s "$cases" "$build/run/tests/cases"
echo "lanes: workload run with cases from $cases"
status=0
(cd "$build/run" && "$build/obj/Vmoco_tb" +test=workload +period_ns="$period") 2>&1 | tee "$build/workload.log" \
  || status=$?

# Judge the run and take its figures
lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" { print $3 }' "$build/workload.log")
latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$build/workload.log")
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/workload.log" | tail -1 || true)
if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$build/workload.log"; then
  echo "lanes: the workload run failed (exit $status, ${verdict:-no verdict})"
  exit 1
fi
if [ "$lanes" != 1 ]; then
  echo "lanes: the run measured ${lanes:-no} lanes, not 1"
  exit 1
fi
if ! [[ "$latency" =~ ^[0-9]+$ ]]; then
  echo "lanes: no latency_cycles figure"
  exit 1
fi
echo "FIGURE latency_cycles $latency"
echo "lanes: passed"
