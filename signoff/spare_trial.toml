# Ilhabela-MOCO spare cell trial

# The frozen check of signoff/moco.toml holds the trial to its start:
# -D base=NAME names the routed database that it starts from
include = "signoff/moco.toml"
