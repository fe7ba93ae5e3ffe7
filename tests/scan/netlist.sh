#!/usr/bin/env bash
# Gate netlist and cell models for simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

input=$1
out=$2
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"
rm -f "$out/moco.v" "$out/cells.v"

# write the netlist, or take a netlist as given
case "$input" in
  *.odb)
    [ -f "$input" ] || { echo "netlist: no database $input"; exit 1; }
    echo "netlist: writing $out/moco.v from $input"
    MOCO_ODB=$input MOCO_NETLIST=$out/moco.v openroad -threads 1 -no_init -exit tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
      || { cat "$out/netlist.log"; echo "netlist: openroad failed"; exit 1; }
    grep '^netlist:' "$out/netlist.log"
    ;;
  *.v)
    [ -f "$input" ] || { echo "netlist: no netlist $input"; exit 1; }
    echo "netlist: using $input"
    cp "$input" "$out/moco.v"
    ;;
  *)
    echo "netlist: $input is neither a database (.odb) nor a netlist (.v)"
    exit 1
    ;;
esac
grep -q '^module moco ' "$out/moco.v" || { echo "netlist: no module moco in $out/moco.v"; exit 1; }

# Build behavioral cell models from the Liberty functions. Filler, decap
# and antenna cells come out as empty modules.
echo "netlist: cell models from $(basename "$liberty")"
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"
cat tests/scan/cell_models.v >> "$out/cells.v"
echo "netlist: $(grep -c '^module' "$out/cells.v") cell models in $out/cells.v"
