# mdm_top release 1.1 sign-off configuration: the functional ECO

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-eco"
design = "$build/design.json"
patience = 4

# -D build=FOLDER judges another patched copy (make eco-bench-rtl-1-0).
[vars]
build = "build/eco"
stage = "12_final"

# The equivalence check compares the ECO's netlist with the patched RTL
# synthesized by the flow's settings.
[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

[frozen]
start = "build/mdm_top/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 51 gates of release 1.0's cones of u_decoder.stat_rx_drop and
# u_decoder.ev_log_drop that read nothing once the new cones drive those
# registers. The patch stage removes them and lists them in
# build/eco/reports/11_patch.removed.txt. No start cell is resized or moved.
except = [
  "_62078_", "_73477_", "_73481_", "_73484_", "_73485_", "_73487_", "_73488_", "_73491_",
  "_73492_", "_73495_", "_73496_", "_73499_", "_73502_", "_73503_", "_73505_", "_73507_",
  "_73508_", "_73510_", "_73511_", "_73512_", "_73513_", "_73515_", "_73516_", "_73517_",
  "_73519_", "_73520_", "_73522_", "_73523_", "_73525_", "_73526_", "_73527_", "_73528_",
  "_73529_", "_73530_", "_73531_", "_73532_", "_73533_", "_73534_", "_73535_", "_73536_",
  "_73537_", "_73538_", "_73539_", "_73540_", "_73541_", "_73614_", "_73615_", "_73616_",
  "_73617_", "_73618_", "_86081_",
]
reason = "dead gates of the replaced register cones, removed by the ECO's patch stage; every other start cell keeps its place, type and orientation"

# Goals from the size of the patch (run eco_first): 80 cells in the new
# cones, 54 in release 1.0's cones of the same 17 register bits, 101 nets on
# the new cells and 71 on the removed ones. cells_added allows a quarter more
# than the cone cells for repair buffers, ties and antenna diodes, and
# nets_rerouted twice the nets on added and removed cells for the neighbours
# that the detailed router moves while it clears the new wires.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 54

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 344
