#!/usr/bin/env bash
# Handshake mutants
set -euo pipefail
cd "$(dirname "$0")/../.."

list=$(realpath "${1:-tests/handshake/mutants.txt}")
out=$(realpath -m "${HANDSHAKE_MUTANTS_OUT:-build/handshake-mutants}")
work=$(mktemp -d "${TMPDIR:-/tmp}/handshake-mutants.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$out"
rm -f "$out"/*.log

# Write each mutant's RTL folder. Every text must be found exactly once.
echo "handshake_mutants: reading $list"
if ! python3 - "$list" "$work" <<'PYTHON'
import json, pathlib, shutil, sys

list_path, work = sys.argv[1:]
files = json.load(open("design.json"))["files"]
mutants = []
for number, line in enumerate(pathlib.Path(list_path).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    key, _, value = line.partition(" ")
    if key == "mutant":
        mutants.append({"name": value.strip(), "file": None, "from": [], "to": [], "line": number})
    elif key == "file" and mutants:
        mutants[-1]["file"] = value.strip()
    elif key in ("from", "to") and mutants:
        mutants[-1][key].append(value)
    else:
        sys.exit(f"handshake_mutants: line {number} of {list_path} is not understood: {line}")
if not mutants:
    sys.exit(f"handshake_mutants: {list_path} holds no mutant")

bad = 0
names = []
for mutant in mutants:
    name = mutant["name"]
    if not mutant["file"] in files or not mutant["from"] or not mutant["to"] or name in names \
            or not name.isidentifier():
        print(f"handshake_mutants: mutant {name} (line {mutant['line']}) needs a new name, an RTL file of design.json, from and to lines")
        bad += 1
        continue
    original = pathlib.Path(mutant["file"]).read_text()
    text = "\n".join(mutant["from"])
    count = original.count(text)
    if count != 1:
        print(f"handshake_mutants: the text of mutant {name} is found {count} times in {mutant['file']}, not once:\n{text}")
        bad += 1
        continue
    names.append(name)
    folder = pathlib.Path(work, name)
    folder.mkdir()
    for file in files:
        shutil.copy(file, folder)
    (folder / pathlib.Path(mutant["file"]).name).write_text(original.replace(text, "\n".join(mutant["to"])))
if bad:
    sys.exit(1)
pathlib.Path(work, "names").write_text("\n".join(names) + "\n")
PYTHON
then
  echo "handshake_mutants: FAIL the mutant list does not fit the RTL"
  exit 1
fi
mapfile -t names < "$work/names"

# Check the unchanged RTL, which must pass
echo "handshake_mutants: running the unchanged RTL"
if ! HANDSHAKE_BUILD="$work/reference" tests/handshake/run.sh > "$out/reference.log" 2>&1; then
  tail -5 "$out/reference.log"
  echo "handshake_mutants: FAIL the unchanged RTL does not pass"
  exit 1
fi

# Run each mutant; a failure or a time-out catches it
survivors=0
for name in "${names[@]}"; do
  status=0
  HANDSHAKE_BUILD="$work/$name/build" HANDSHAKE_RTL="$work/$name" timeout 300 tests/handshake/run.sh \
    > "$out/$name.log" 2>&1 || status=$?
  if grep -q "compile failed" "$out/$name.log"; then
    echo "handshake_mutants: mutant $name does not compile"
    survivors=$((survivors + 1))
  elif [ "$status" = 0 ]; then
    echo "handshake_mutants: mutant $name survived"
    survivors=$((survivors + 1))
  else
    echo "handshake_mutants: mutant $name caught, $(grep -m 1 -E 'HANDSHAKE FAIL|handshake: failed' "$out/$name.log")"
  fi
done

if [ "$survivors" != 0 ]; then
  echo "handshake_mutants: FAIL $survivors of ${#names[@]} mutants not caught"
  exit 1
fi
echo "handshake_mutants: PASS ${#names[@]} of ${#names[@]} mutants caught"
