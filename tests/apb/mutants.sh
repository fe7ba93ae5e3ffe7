#!/usr/bin/env bash
# APB bridge mutants
set -euo pipefail
cd "$(dirname "$0")/../.."

list=$(realpath "${1:-tests/apb/mutants.txt}")
out=$(realpath -m "${APB_MUTANTS_OUT:-build/apb-mutants}")
work=$(mktemp -d "${TMPDIR:-/tmp}/apb-mutants.XXXXXX")
trap 'rm -rf "$work"' EXIT
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bridge=rtl/moco_apb_bridge.sv
mkdir -p "$out"
rm -f "$out"/*.log "$out/verdicts.txt"

# Check the tools
for tool in verilator make python3 timeout prlimit; do
  if ! command -v $tool > /dev/null; then
    echo "apb_mutants: FAIL $tool is not installed"
    exit 1
  fi
done

# Write each mutant's bridge and run list. Every text must be found exactly once.
echo "apb_mutants: reading $list"
if ! python3 - "$list" "$bridge" "$work" <<'PYTHON'
import pathlib, sys

list_path, bridge_path, work = sys.argv[1:]
original = pathlib.Path(bridge_path).read_text()
mutants = []
for number, line in enumerate(pathlib.Path(list_path).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    key, _, value = line.partition(" ")
    if key == "mutant":
        mutants.append({"name": value.strip(), "run": [], "from": [], "to": [], "line": number})
    elif key in ("run", "from", "to") and mutants:
        mutants[-1][key].append(value)
    else:
        sys.exit(f"apb_mutants: line {number} of {list_path} is not understood: {line}")
if not mutants:
    sys.exit(f"apb_mutants: {list_path} holds no mutant")

bad = 0
names = []
for mutant in mutants:
    name = mutant["name"]
    text = "\n".join(mutant["from"])
    count = original.count(text) if text else 0
    if not mutant["run"] or not mutant["from"] or not mutant["to"] or name in names or not name.isidentifier():
        print(f"apb_mutants: mutant {name} (line {mutant['line']}) needs a new name and run, from and to lines")
        bad += 1
        continue
    if count != 1:
        print(f"apb_mutants: the text of mutant {name} is found {count} times in {bridge_path}, not once:\n{text}")
        bad += 1
        continue
    names.append(name)
    folder = pathlib.Path(work, name)
    folder.mkdir()
    (folder / "moco_apb_bridge.sv").write_text(original.replace(text, "\n".join(mutant["to"])))
    (folder / "runs").write_text("\n".join(mutant["run"]) + "\n")
if bad:
    sys.exit(1)
pathlib.Path(work, "names").write_text("\n".join(names) + "\n")
PYTHON
then
  echo "apb_mutants: FAIL the mutant list does not fit $bridge"
  exit 1
fi
mapfile -t names < "$work/names"

# Keep the unchanged bridge as the reference, which must pass every run
mkdir -p "$work/reference"
cp "$bridge" "$work/reference/moco_apb_bridge.sv"
cat "$work"/*/runs | sort -u > "$work/reference/runs"

# Build the bench with the sign-off command's Verilator options and one bridge
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
build() {
  local name=$1 sources=()
  for file in "${files[@]}"; do
    if [ "$file" = "$bridge" ]; then
      sources+=("$work/$name/moco_apb_bridge.sv")
    else
      sources+=("$file")
    fi
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/$name/obj" --cc --main --exe \
    --prefix Vbench --top-module moco_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" tb/moco_tb.sv > "$out/$name.build.log" 2>&1 \
    && make -s -C "$work/$name/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/$name.build.log" 2>&1
}

# Run one bench run. A run passes on BENCH PASS alone; a failure or a hang catches a mutant.
log_name() {
  echo "$out/$1.$(echo "$2" | tr -d '+' | tr ' =' ',-').log"
}
run() {
  local name=$1 plusargs=$2 log status=0
  log=$(log_name "$name" "$plusargs")
  echo "$work/$name/obj/bench +verilator+seed+1 $plusargs +period_ns=8.333" > "$log"
  timeout 120 prlimit --stack=1000000000 --core=0 "$work/$name/obj/bench" +verilator+seed+1 $plusargs \
    +period_ns=8.333 >> "$log" 2>&1 || status=$?
  if [ "$status" = 124 ]; then
    echo "hang"
  elif [ "$status" = 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass"
  else
    echo "fail"
  fi
}

# Check the reference
echo "apb_mutants: building the bench with the unchanged bridge"
if ! build reference; then
  tail -5 "$out/reference.build.log"
  echo "apb_mutants: FAIL the bench does not build"
  exit 1
fi
while read -r plusargs; do
  verdict=$(run reference "$plusargs")
  echo "apb_mutants: reference $plusargs: $verdict"
  if [ "$verdict" != pass ]; then
    echo "apb_mutants: FAIL the unchanged bridge does not pass $plusargs"
    exit 1
  fi
done < "$work/reference/runs"

# Build and run each mutant until a run catches it
survivors=0
for name in "${names[@]}"; do
  echo "apb_mutants: building mutant $name"
  if ! build "$name"; then
    tail -5 "$out/$name.build.log"
    echo "apb_mutants: FAIL mutant $name does not build"
    exit 1
  fi
  verdict=SURVIVED
  while read -r plusargs; do
    result=$(run "$name" "$plusargs")
    echo "apb_mutants: mutant $name, $plusargs: $result"
    if [ "$result" != pass ]; then
      verdict=KILLED
      grep -m 1 -E 'FAIL|watchdog' "$(log_name "$name" "$plusargs")" | sed 's/^/    /' || true
      break
    fi
  done < "$work/$name/runs"
  echo "$verdict $name" | tee -a "$out/verdicts.txt"
  [ $verdict = SURVIVED ] && survivors=$((survivors + 1))
  rm -rf "$work/$name/obj"
done

# Report the verdict
if [ $survivors -gt 0 ]; then
  echo "apb_mutants: FAIL $survivors of ${#names[@]} mutants survived"
  exit 1
fi
echo "apb_mutants: PASS, ${#names[@]} of ${#names[@]} mutants killed"
