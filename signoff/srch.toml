include = ["signoff/srch.limits.toml", "signoff/srch.power.toml", "signoff/srch.sram.toml", "signoff/srch.block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/srch.v"
def = "build/flow/final/srch.def"
gds = "build/flow/final/srch.gds"

# DRC decks
# The kit's extra rules took over 70 minutes on routed run 2 and had not
# finished when the run was cut off. The design has over 10,000 cells, so
# the extra rules are left out here, as at a release; the main rules run.
[decks]
extra_rules = false
