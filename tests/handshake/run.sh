#!/usr/bin/env bash
# APB handshake against resets (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${HANDSHAKE_BUILD:-build/handshake}
design=${HANDSHAKE_DESIGN:-design.json}
rtl=${HANDSHAKE_RTL:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
rm -f "$build/handshake.vvp" "$build/handshake.log"

# Compile the RTL of design.json, or the same files from another folder
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ -n "$rtl" ]; then
  for i in "${!files[@]}"; do
    files[$i]="$rtl/$(basename "${files[$i]}")"
    [ -f "${files[$i]}" ] || { echo "handshake: ${files[$i]} not found"; exit 1; }
  done
fi
echo "handshake: compiling ${#files[@]} RTL files from $(dirname "${files[0]}") with iverilog"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s moco_handshake_tb -o "$build/handshake.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${files[@]}" tests/handshake/moco_handshake_tb.sv 2>&1 | grep -v "sorry: ifnone\|sorry: constant selects" || true
[ -s "$build/handshake.vvp" ] || { echo "handshake: compile failed"; exit 1; }

# Simulate and judge the closing line
echo "handshake: simulating"
vvp -n "$build/handshake.vvp" "$@" | tee "$build/handshake.log"
if grep -q "^HANDSHAKE PASS" "$build/handshake.log" && ! grep -q "HANDSHAKE FAIL" "$build/handshake.log"; then
  echo "handshake: passed"
  exit 0
fi
echo "handshake: failed"
exit 1
