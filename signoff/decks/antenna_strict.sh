#!/bin/sh
# Writes the strict antenna deck that signoff/block.toml runs under [decks]
# own, as a run-time copy of the kit's antenna deck with three edits.
#
# The kit's deck takes a net as protected at every layer once any diode or
# driver is on it, and the flow's check_antennas knows an SRAM bank only by
# its LEF. The copy counts a diode or driver only from the metal that joins
# it to the gate: each layer's ratio is left out where a diode is joined
# through that layer, and no net is judged by the kit's "with diode" limits.
# The edits follow the sign-off command's notes for ihp-sg13g2 ('signoff help
# closing').
#
# Usage: signoff/decks/antenna_strict.sh [OUTPUT]   (build/decks/antenna_strict.drc)
# The deck reads no file of this project; the copy lives under build/ only.
set -eu
out=${1:-build/decks/antenna_strict.drc}
kit=${ANTENNA_KIT_DECK:-${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc}
dir=$(dirname "$kit")
if [ ! -r "$kit" ]; then
  echo "antenna_strict: FAIL, cannot read $kit"
  exit 1
fi
mkdir -p "$(dirname "$out")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$dir'|" "$kit" > "$out.new"
# Each edit must have taken once, and the diode flag must be gone
count() { grep -c -F -- "$1" "$out.new" || true; }
fail=""
[ "$(count "put('has_diode', 0)")" = 1 ] || fail="$fail diode-flag"
[ "$(count '{ "d" => diode, var =>')" = 1 ] || fail="$fail diode-layer"
[ "$(count "area(d) > 0.16 ? 0 : area(#{var})")" = 1 ] || fail="$fail layer-ratio"
[ "$(count "script_dir = '$dir'")" = 1 ] || fail="$fail script-dir"
[ "$(count 'area(d) > 0.16 ? 1 : 0')" = 0 ] || fail="$fail diode-flag-left"
if [ -n "$fail" ]; then
  rm -f "$out.new"
  echo "antenna_strict: FAIL, edits that did not take in $kit:$fail"
  exit 1
fi
mv "$out.new" "$out"
echo "antenna_strict: wrote $out from $kit"
