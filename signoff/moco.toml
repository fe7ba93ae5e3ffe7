# Ilhabela-MOCO sign-off configuration

include = "signoff/block.toml"

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/moco/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/moco/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/moco/$variant/6_final.gds"
