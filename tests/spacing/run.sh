#!/bin/bash
# Clock-net spacing script on hand-made cases
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../flow/diagnose/clock_net_spacing.py
work=${1:-build/tests/spacing}
mkdir -p "$work"
export SPACING_WORK=$(cd "$work" && pwd)

# Build the database
echo "spacing-test: building the cases database"
openroad -exit -no_splash "$here/build.tcl" > "$work/build.log" 2>&1 || { tail "$work/build.log"; echo "spacing-test: FAIL, no database"; exit 1; }

# Good markers must pass with the readings as built
echo "spacing-test: three pairs within the kit's rules"
openroad -python "$script" "$work/cases.odb" "$here/cases_good.rpt" "$work/good.tsv" > "$work/good.log" 2>&1
good=$?
tail -n 1 "$work/good.log"
python3 "$here/expect.py" "$work/good.tsv" clk_e,clk_f,clk_h
good_expect=$?

# Bad markers must fail, and every reading must still be as built
echo "spacing-test: six pairs, three under the kit's rules, and two markers without shapes"
openroad -python "$script" "$work/cases.odb" "$here/cases_bad.rpt" "$work/bad.tsv" > "$work/bad.log" 2>&1
bad=$?
tail -n 1 "$work/bad.log"
python3 "$here/expect.py" "$work/bad.tsv"
bad_expect=$?

if [ $good -ne 0 ] || [ $good_expect -ne 0 ] || [ $bad -eq 0 ] || [ $bad_expect -ne 0 ]; then
  echo "spacing-test: FAIL (good $good, readings $good_expect; bad $bad, readings $bad_expect)"
  exit 1
fi
echo "spacing-test: PASS, the good cases pass, the bad ones fail, every reading as built"
