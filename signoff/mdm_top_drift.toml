# mdm_top release 1.4 sign-off configuration: metal-only change on release 1.3

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-drift"
design = "$build/design.json"
patience = 4

[vars]
build = "build/drift"

# The equivalence check compares the rewired netlist with the patched RTL
# synthesized by the flow's settings.
[files]
synth = "$build/1_synth.v"
odb = "$build/12_final.odb"
gds = "$build/12_final.gds"

# The change takes spare cells of release 1.3 and moves pins between nets,
# so every cell keeps its place, type and orientation, and only the shapes
# of the touched signal nets change. layers holds the supply grid (TopVia1
# to TopMetal2) and Via4 and Metal5, which the rerouted nets do not use.
# Their new wires lie on Metal2 to Metal4 with vias down to the cells'
# Metal1 pins (make drift-masks).
[frozen]
start = "build/spare/12_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the taken spares' pins leave their ties for the nets of the hand map, and only the touched nets are routed again"

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The hand map touches 4 nets: the two that the spare mux2 joins, its
# output, and the tie net that its inputs leave. nets_rerouted allows 8 more
# for neighbours that the detailed router may move off the new wires.
[[goal]]
figure = "nets_rerouted"
max = 12
