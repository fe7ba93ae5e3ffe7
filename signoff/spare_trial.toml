# Ilhabela-MOCO spare cell trial

include = "signoff/moco.toml"

# The routed database that the trial starts from: -D base=NAME
[vars]
base = "c6"

[frozen]
start = "build/flow/results/ihp-sg13g2/moco/$base/6_final.odb"
keep = ["base_layers", "placement"]
reason = "metal-only trial: a spare buffer joined into a live net by its wires alone"
