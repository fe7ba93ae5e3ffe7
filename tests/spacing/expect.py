"""Readings expected from the hand-made spacing cases"""
import csv
import sys

# source pair, geometry, distance, parallel run, kit rule, kit checks failed
EXPECTED = {
    ("clk_a", "sig_b"): ("run", "0.200", "10.200", "M2.b", "M2.b"),
    ("clk_c", "sig_d"): ("run", "0.220", "10.000", "M2.e", "M2.e"),
    ("clk_e", "clk_e"): ("notch", "0.300", "4.000", "M2.b", "-"),
    ("clk_f", "sig_g"): ("corner", "0.250", "-0.150", "M2.b", "-"),
    ("clk_h", "buf1"): ("run", "0.225", "0.200", "M1.b", "-"),
    ("clk_j", "VDD"): ("run", "0.170", "0.800", "M1.b", "M1.b"),
}

rows = {(row["source_1"], row["source_2"]): row for row in csv.DictReader(open(sys.argv[1]), delimiter="\t")}
wanted = {key: value for key, value in EXPECTED.items() if len(sys.argv) < 3 or key[0] in sys.argv[2].split(",")}
misses = 0
for key, value in wanted.items():
    row = rows.get(key)
    found = (row["geometry"], row["distance_um"], row["parallel_run_um"], row["kit_rule"],
             row["kit_checks_failed"]) if row else None
    status = "ok" if found == value else "MISS"
    misses += status != "ok"
    print(f"expect: {key[0]} {key[1]}: expected {value}, read {found}: {status}")
if len(rows) != len(wanted):
    print(f"expect: {len(rows)} rows, {len(wanted)} expected: MISS")
    misses += 1
print(f"expect: {'PASS' if not misses else 'FAIL'}, {len(wanted) - misses} of {len(wanted)} readings as built")
sys.exit(1 if misses else 0)
