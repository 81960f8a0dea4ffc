# mdm_top release 1.3 sign-off configuration: spare cells on release 1.2

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-spare"
design = "$build/design.json"
patience = 4

[vars]
build = "build/sync"
spare = "build/spare"

# Release 1.3 changes no function, so the equivalence check compares its
# netlist with release 1.2's patched RTL synthesized by the flow's settings.
[files]
synth = "$build/1_synth.v"
odb = "$spare/12_final.odb"
gds = "$spare/12_final.gds"

# The spare cells and their ties drive nothing. The new hclk leaf is the
# buffer pair hclk_split_1 and hclk_split_0, and it takes over the rx_log
# address flops 0, 1, 4 and 5 from hclk_tree_0_46 and hclk_tree_0_11.
[frozen]
start = "build/sync/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*", "hclk_split_*", "rx_log.a_addr_q[0]$_DFF_P_", "rx_log.a_addr_q[1]$_DFF_P_",
  "rx_log.a_addr_q[4]$_DFF_P_", "rx_log.a_addr_q[5]$_DFF_P_"]
reason = "the spare cells and their ties, which drive nothing, and the new hclk leaf with the four flops that it takes over; every other start cell keeps its place, type, orientation and clock"

# Goals from the plan's count: 50 clusters of 17 spares and 5 ties and the
# two leaf buffers make 1,102 cells, and their nets with the three hclk nets
# that gain or lose a load make 255. cells_added allows one repair buffer or
# antenna diode a cluster, and nets_rerouted one neighbour a new cell for the
# wires that the detailed router moves off the new cells' pins.
[[goal]]
figure = "cells_added"
max = 1152

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1357
