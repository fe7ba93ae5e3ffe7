#!/usr/bin/env bash
# Patch derivation on bad inputs
set -euo pipefail
cd "$(dirname "$0")/../.."

base=${1:-build/flow/results/ihp-sg13g2/moco/base13}
out=${2:-build/eco/derive-test}
liberty=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"
status=0

derive() {
  python3 flow/eco/derive_patch.py --base "$1" --def "$base/6_final.def" \
    --old-rtl flow/base/rtl/moco_sync.sv flow/base/rtl/moco_apb_bridge.sv \
    --new-rtl rtl/moco_sync.sv "$2" --top-rtl rtl/moco.sv \
    --module moco_apb_bridge --instance u_apb_bridge --liberty $liberty \
    --work "$out/work" --output "$out/patch.json"
}

expect_fail() {
  local label=$1 pattern=$2
  shift 2
  if "$@" > "$out/$label.log" 2>&1; then
    echo "derive_patch_test: FAIL $label was accepted"
    status=1
  elif grep -q "$pattern" "$out/$label.log"; then
    echo "derive_patch_test: $label stopped: $(grep 'FAIL' "$out/$label.log" | head -1)"
  else
    echo "derive_patch_test: FAIL $label stopped for another reason:"
    tail -3 "$out/$label.log"
    status=1
  fi
}

# a base whose bridge no longer matches the base's RTL: the start gate reads
# the acknowledge itself in place of its inverse
cp "$base/6_final.v" "$out/bad_base.v"
python3 - "$out/bad_base.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"sg13g2_and3_2 _36685_ \((.*?)\);", text, re.S)
if not match or "_32087_" not in match.group(1):
    sys.exit("derive_patch_test: the start gate _36685_ is not in the base as expected")
text = text[:match.start(1)] + match.group(1).replace("_32087_", "\\u_apb_bridge.ack_sync ") + text[match.end(1):]
open(path, "w").write(text)
PYTHON
expect_fail bad_base "differs from the base's RTL" derive "$out/bad_base.v" rtl/moco_apb_bridge.sv

# a changed RTL that drops a register, which no metal change can remove
sed 's/pready  <= finish;/pready  <= 1'"'"'b0;/' rtl/moco_apb_bridge.sv > "$out/bad_rtl.sv"
grep -q "pready  <= 1'b0;" "$out/bad_rtl.sv" || { echo "derive_patch_test: FAIL the RTL edit did not apply"; exit 1; }
expect_fail bad_rtl "drops registers\|differs" derive "$base/6_final.v" "$out/bad_rtl.sv"

# the good inputs give the committed patch
derive "$base/6_final.v" rtl/moco_apb_bridge.sv > "$out/good.log" 2>&1 || { tail -3 "$out/good.log"; status=1; }
if ! cmp -s "$out/patch.json" flow/eco/penable_patch.json; then
  echo "derive_patch_test: FAIL the good inputs do not give flow/eco/penable_patch.json"
  status=1
else
  echo "derive_patch_test: the good inputs give flow/eco/penable_patch.json"
fi
[ $status -eq 0 ] && echo "derive_patch_test: PASS" || echo "derive_patch_test: FAIL"
exit $status
