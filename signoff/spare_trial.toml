# Ilhabela-MOCO spare cell trial

include = "signoff/moco.toml"

# The routed database that the trial starts from: -D base=NAME
[vars]
base = "base"

# The trial changes only wires and vias of its start
[frozen]
start = "build/flow/results/ihp-sg13g2/moco/$base/6_final.odb"
keep = ["base_layers", "placement"]
reason = "metal-only change: spare cells of the base joined by wires alone"
