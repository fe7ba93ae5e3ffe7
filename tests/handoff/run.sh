#!/usr/bin/env bash
# Hand-off views read-back
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/handoff/base}
work=$views/test
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HANDOFF_VIEWS=$views HANDOFF_TEST_WORK=$work
python=${PYTHON_EXE:-python3}
modes="func shift capture bist"
corners="slow typ fast"
start=$SECONDS
failed=()
rm -rf "$work"
mkdir -p "$work"

openroad_run() {
  openroad -no_splash -no_init -threads 1 -exit "$@"
}

# Run a step, keep its log and show its own lines
step() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    grep -E '^[a-z_]+: ' "$work/$name.log" || true
    return 0
  fi
  grep -E '^[a-z_]+: |^Error|ERROR' "$work/$name.log" | tail -20
  echo "handoff-test: FAIL in $name, log $work/$name.log"
  failed+=("$name")
  return 1
}

# every view present
missing=0
for file in moco.gds moco.lef moco.v moco_supply.v scan_chains.txt moco_spare_cells.txt \
  $(for corner in $corners; do echo moco_$corner.spef; done) \
  $(for mode in $modes; do for corner in $corners; do echo ${mode}_$corner.sdc moco_${mode}_$corner.lib moco_${mode}_${corner}_late.lib moco_${mode}_${corner}_early.lib; done; done) \
  $(for workload in func shift; do for net in VDD VSS; do echo ir_${workload}_$net.png; done; done); do
  if [ ! -s "$views/$file" ]; then
    echo "handoff-test: FAIL, $views/$file missing or empty"
    missing=1
  fi
done
[ "$missing" -eq 0 ] && echo "handoff-test: all $(ls "$views" | grep -vc '^test$\|^work$') views present in $views" || failed+=(views)

# one-instance tops around the block, with and without ports
for ports in 0 1; do
  awk -v ports=$ports '
    /^ *(input|output) / { line = $0; sub(/^ */, "", line); if (!ports) sub(/^(input|output)/, "wire", line)
      declaration[++count] = line; name = $NF; sub(/;$/, "", name); names[count] = name; next }
    /^ *(sg13g2_|RM_IHP|wire )/ { exit }
    END {
      printf "module moco_top (";
      if (ports) for (i = 1; i <= count; i++) printf "%s%s", names[i], (i < count ? ", " : "");
      printf ");\n";
      for (i = 1; i <= count; i++) printf " %s\n", declaration[i];
      printf " moco u_block (";
      for (i = 1; i <= count; i++) printf ".%s(%s)%s", names[i], names[i], (i < count ? ", " : ");\n");
      printf "endmodule\n";
    }' "$views/moco.v" > "$work/moco_$([ $ports = 1 ] && echo ports || echo top).v"
done

# layout in KLayout
echo "handoff-test: layout"
step layout "$python" tests/handoff/layout.py "$views/moco.gds" "$views/moco.lef"

# Read the abstract with each timing model in a session of its own, link the
# netlist's ports and find the router's access points, four sessions at a time
echo "handoff-test: abstract, timing models and pin access, 12 sessions"
libraries="$(for mode in $modes; do for corner in $corners; do echo "moco_${mode}_$corner.lib"; done; done)"
echo "$libraries" | xargs -P 4 -I {} sh -c 'HANDOFF_LIBERTY={} openroad -no_splash -no_init -threads 1 -exit tests/handoff/abstract.tcl > "$HANDOFF_TEST_WORK/abstract_{}.log" 2>&1; echo $? > "$HANDOFF_TEST_WORK/abstract_{}.status"'
grep -E '^abstract: ' "$work/abstract_moco_func_slow.lib.log" | grep -v 'signal pins\|ports linked\|read back'
for library in $libraries; do
  log=$work/abstract_$library.log
  grep -E '^abstract: .*(signal pins|ports linked)' "$log"
  access=$(grep -E '^#macro(GenAp|NoAp) ' "$log" | awk '{ print $NF }' | paste -sd' ')
  read -r generated unreached <<< "$access"
  warnings=$(grep -cE '\[(WARNING|ERROR) (STA|ODB|ORD)-' "$log")
  if [ "$(cat "$work/abstract_$library.status")" -ne 0 ] || ! grep -q '^abstract: read back' "$log"; then
    grep -E '^abstract: FAIL|^Error' "$log" | head -10
    echo "handoff-test: FAIL in the abstract with $library, log $log"
    failed+=("abstract_$library")
  elif [ -z "${generated:-}" ] || [ "$generated" -eq 0 ] || [ "${unreached:-1}" -ne 0 ] || [ "$warnings" -ne 0 ]; then
    grep -E '\[(WARNING|ERROR) (STA|ODB|ORD)-' "$log" | head -5
    echo "handoff-test: FAIL with $library, ${generated:-no} access points, ${unreached:-unknown} pins without one, $warnings warnings"
    failed+=("abstract_$library")
  else
    echo "handoff-test: $library, pin access $generated access points, no pin without one, no warning"
  fi
done
for library in $libraries $(for mode in $modes; do for corner in $corners; do echo moco_${mode}_${corner}_late.lib moco_${mode}_${corner}_early.lib; done; done); do
  setup=$(grep -c 'timing_type : setup_rising' "$views/$library")
  output=$(grep -c 'timing_type : rising_edge' "$views/$library")
  tree=$(grep -c 'timing_type : max_clock_tree_path' "$views/$library")
  echo "handoff-test: $library, $setup setup arcs, $output clock-to-output arcs, $tree clock insertion arcs"
  if [ "$setup" -eq 0 ] || [ "$output" -eq 0 ] || [ "$tree" -eq 0 ]; then
    echo "handoff-test: FAIL, $library lacks arcs"
    failed+=("$library")
  fi
done

# netlist with supply pins, linked physically
echo "handoff-test: supply netlist"
step supply openroad_run tests/handoff/supply.tcl

# Read the netlist with each SPEF and each SDC, four sessions at a time. No
# STA warning may follow the SDC.
echo "handoff-test: netlist, parasitics and constraints, 12 sessions"
for mode in $modes; do for corner in $corners; do echo "$mode $corner"; done; done |
  xargs -P 4 -L 1 sh -c 'HANDOFF_MODE=$0 HANDOFF_CORNER=$1 openroad -no_splash -no_init -threads 1 -exit tests/handoff/timing.tcl > "$HANDOFF_TEST_WORK/timing_$0_$1.log" 2>&1; echo $? > "$HANDOFF_TEST_WORK/timing_$0_$1.status"'
for mode in $modes; do
  for corner in $corners; do
    log=$work/timing_${mode}_$corner.log
    grep '^timing: ' "$log" | grep -v 'instances linked\|^timing: reading'
    warnings=$(sed -n '/^timing: reading/,$p' "$log" | grep -cE '\[(WARNING|ERROR) ')
    if [ "$(cat "$work/timing_${mode}_$corner.status")" -ne 0 ] || [ "$warnings" -ne 0 ] \
      || ! grep -q '^timing: .* worst setup slack' "$log"; then
      sed -n '/^timing: reading/,$p' "$log" | grep -E '\[(WARNING|ERROR) |^Error' | head -5
      echo "handoff-test: FAIL in ${mode}_$corner, $warnings warnings after the SDC, log $log"
      failed+=("timing_${mode}_$corner")
    fi
  done
done

# scan description against the netlist
echo "handoff-test: scan chains"
step scan openroad_run tests/handoff/scan.tcl

# spare cell list against the netlist
echo "handoff-test: spare cells"
step spare python3 tests/handoff/spare_cells.py "$views/moco_spare_cells.txt" "$views/moco.v"

# Compare the models' port arcs with the flat block in every mode and corner:
# the model without variation against the block without derates, and the late
# and early models against the block with the SDC's derates, three sessions
# for each mode and corner, four at a time
echo "handoff-test: port arcs, 36 sessions"
ports_func='{in_data[5] core_clk} {in_valid core_clk} {out_ready core_clk} {in_ready core_clk} {out_data[5] core_clk} {out_valid core_clk} {apb_paddr[2] apb_clk} {apb_pwdata[3] apb_clk} {apb_prdata[7] apb_clk} {apb_pready apb_clk}'
ports_capture='{in_data[5] core_clk} {in_valid core_clk} {out_ready core_clk} {apb_paddr[2] core_clk} {in_ready core_clk} {out_data[5] core_clk} {out_valid core_clk} {apb_prdata[7] core_clk} {scan_out[1] core_clk}'
ports_bist='{in_data[5] core_clk} {in_valid core_clk} {apb_paddr[2] apb_clk} {apb_pwdata[3] apb_clk} {bist_done core_clk} {bist_fail core_clk} {out_data[5] core_clk} {apb_pready apb_clk}'
ports_shift='{scan_in[0] test_clk} {scan_in[3] test_clk} {scan_in[6] test_clk} {scan_out[1] test_clk} {scan_out[7] test_clk} {test_phase test_clk}'
export ports_func ports_capture ports_bist ports_shift
arcs_session() {
  local ports=ports_$1
  HANDOFF_MODE=$1 HANDOFF_CORNER=$2 HANDOFF_SIDE=$3 HANDOFF_PORTS=${!ports} \
    openroad -no_splash -no_init -threads 1 -exit tests/handoff/port_arcs.tcl > "$HANDOFF_TEST_WORK/arcs_$1_$2_$3.log" 2>&1
  echo $? > "$HANDOFF_TEST_WORK/arcs_$1_$2_$3.status"
}
export -f arcs_session
for mode in $modes; do for corner in $corners; do for side in flat model model_ocv; do echo "$mode $corner $side"; done; done; done |
  xargs -P 4 -L 1 bash -c 'arcs_session "$@"' arcs
tables=()
for mode in $modes; do
  for corner in $corners; do
    for side in flat model model_ocv; do
      log=$work/arcs_${mode}_${corner}_$side.log
      grep '^port_arcs: ' "$log"
      warnings=$(grep -cE '\[(WARNING|ERROR) ' "$log")
      if [ "$(cat "$work/arcs_${mode}_${corner}_$side.status")" -ne 0 ] || [ "$warnings" -ne 0 ] \
        || [ ! -s "$work/arcs_${mode}_${corner}_$side.tsv" ]; then
        grep -E '\[(WARNING|ERROR) |^Error' "$log" | head -5
        echo "handoff-test: FAIL in the port arcs of ${mode}_$corner, $side, $warnings warnings, log $log"
        failed+=("arcs_${mode}_${corner}_$side")
      fi
      [ -s "$work/arcs_${mode}_${corner}_$side.tsv" ] && tables+=("$work/arcs_${mode}_${corner}_$side.tsv")
    done
  done
done
step compare_arcs "$python" tests/handoff/compare_arcs.py "${tables[@]}"

if [ ${#failed[@]} -ne 0 ]; then
  echo "handoff-test: FAIL in ${failed[*]} ($((SECONDS - start)) s)"
  exit 1
fi
echo "handoff-test: PASS, every view of $views read back ($((SECONDS - start)) s)"
