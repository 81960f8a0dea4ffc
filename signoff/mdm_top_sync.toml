# mdm_top release 1.2 sign-off configuration: the ECO on release 1.1

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-sync"
design = "$build/design.json"
patience = 4

[vars]
build = "build/sync"
stage = "12_final"

# The equivalence check compares the ECO's netlist with the patched RTL
# synthesized by the flow's settings.
[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

[frozen]
start = "build/eco/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 121 gates of release 1.1's cones of the detector's state,
# seen_sync_a, step0, step1, sync_count and sync_offset registers that read
# nothing once the new cones drive those registers. The patch stage removes
# them and lists them in build/sync/reports/11_patch.removed.txt. No start
# cell is resized or moved.
except = [
  "_47760_", "_47766_", "_47768_", "_47770_", "_47772_", "_47774_", "_47776_", "_47777_",
  "_47778_", "_47779_", "_47790_", "_47791_", "_47792_", "_47793_", "_47794_", "_47795_",
  "_47796_", "_47798_", "_47800_", "_47809_", "_47810_", "_47811_", "_47812_", "_47814_",
  "_47815_", "_47816_", "_47818_", "_47819_", "_47820_", "_47822_", "_47823_", "_47824_",
  "_47826_", "_47827_", "_47828_", "_47830_", "_47831_", "_47832_", "_47833_", "_47835_",
  "_47836_", "_47837_", "_47839_", "_47840_", "_47841_", "_47842_", "_47844_", "_47845_",
  "_47846_", "_47847_", "_47848_", "_47849_", "_47850_", "_47851_", "_47852_", "_47853_",
  "_47854_", "_47862_", "_47863_", "_47864_", "_47888_", "_47889_", "_47890_", "_47891_",
  "_47892_", "_61859_", "_61866_", "_61867_", "_61871_", "_61872_", "_61873_", "_68446_",
  "_68448_", "_68449_", "_68450_", "_68451_", "_68453_", "_68454_", "_68455_", "_68456_",
  "_68457_", "_68458_", "_68459_", "_68460_", "_68461_", "_68462_", "_68463_", "_68465_",
  "_68466_", "_68467_", "_68468_", "_68469_", "_68470_", "_68478_", "_68479_", "_68480_",
  "_68482_", "_68484_", "_68485_", "_68486_", "_68488_", "_68489_", "_68490_", "_68491_",
  "_68492_", "_68574_", "_68575_", "_68577_", "_68578_", "_85685_", "_85686_", "_85687_",
  "_85688_", "_85689_", "_85690_", "_85691_", "_85692_", "_85707_", "_85708_", "_85710_",
  "_85711_",
]
reason = "dead gates of the replaced register cones, removed by the ECO's patch stage; every other start cell keeps its place, type and orientation"

# Goals from the size of the patch: 233 cells in the new cones, 234 in
# release 1.1's cones of the same 21 flops (the 20 changed bits and the third
# flop of the one-hot state), 302 nets on the new cells and 193 on the
# removed ones. cells_added allows a quarter more than the cone cells for
# repair buffers, ties and antenna diodes, and nets_rerouted twice the nets
# on added and removed cells for the neighbours that the detailed router
# moves while it clears the new wires.
[[goal]]
figure = "cells_added"
max = 291

[[goal]]
figure = "cells_removed"
max = 234

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 990
