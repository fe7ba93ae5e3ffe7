#!/usr/bin/env bash
# Four-state control output check (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/xcheck}
design=${XCHECK_DESIGN:-design.json}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
rm -f "$build/xcheck.vvp"

# Compile the RTL of design.json with the kit's cell and SRAM models
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "xcheck: compiling ${#files[@]} RTL files with iverilog"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s moco_xcheck_tb -o "$build/xcheck.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${files[@]}" tests/xcheck/moco_xcheck_tb.sv 2>&1 | grep -v "sorry: ifnone\|sorry: constant selects" || true
[ -s "$build/xcheck.vvp" ] || { echo "xcheck: compile failed"; exit 1; }

# Simulate and judge the closing line
echo "xcheck: simulating"
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/xcheck.log"
if grep -q "^XCHECK PASS" "$build/xcheck.log" && ! grep -q "XCHECK FAIL" "$build/xcheck.log"; then
  echo "xcheck: passed"
  exit 0
fi
echo "xcheck: failed"
exit 1
