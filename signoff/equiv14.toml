# Ilhabela-MOCO equivalence with release 1.4

# The reference is the netlist synthesized from release 1.4's RTL (make
# equiv14). Clock gating added since then must keep the function, and the
# equivalence check proves clock gates as enables, so only the equiv check is
# run with this file.
include = "signoff/block.toml"

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/moco/r14/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/moco/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/moco/$variant/6_final.gds"
