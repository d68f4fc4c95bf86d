# The kit's extra DRC rules on the final layout
# The release bars leave these rules out of a design of over 10,000 cells,
# and signoff/srch.toml does so too, so they run alone here with a longer
# patience: their largest deck runs on one core for about half an hour.
include = ["signoff/srch.limits.toml", "signoff/srch.power.toml", "signoff/srch.sram.toml", "signoff/srch.block.toml"]
design = "design.json"
patience = 12

[files]
synth = "build/flow/synth/srch.v"
def = "build/flow/final/srch.def"
gds = "build/flow/final/srch.gds"

[decks]
extra_rules = true
