# mdm_top release 1.1 sign-off configuration: the functional ECO

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml"]
name = "mdm_top-eco"
design = "build/eco/design.json"
patience = 4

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
