include = ["signoff/srch.limits.toml", "signoff/srch.power.toml", "signoff/srch.block.toml"]
design = "build/eco/src/design.json"
# The kit's extra DRC rules run on one core for about an hour here, so
# every tool gets four times the time of release 1.1.
patience = 12

# Metal revision 1
# The patched RTL is synthesized again, so that equivalence proves the
# changed layout equal to it, and the bench runs on the patched copy.
[files]
synth = "build/eco/synth/srch.v"
def = "build/eco/final/srch.def"
gds = "build/eco/final/srch.gds"

# Base layers held from release 1.1
# The change is wired on spare cells in Metal1 to Metal3 alone, so the
# clock trunks and every wire and via from Via3 up stay as routed.
[frozen]
start = "build/flow/final/srch.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only functional change on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change makes 16 gate outputs and taps 15 register outputs and 4 D
# nets, and each used spare input leaves one of at most 16 tie nets: 51
# nets, and some room for a neighbour that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 60

# DRC decks
# The kit's extra rules run on this layout, the main rules as for 1.1.
[decks]
extra_rules = true
