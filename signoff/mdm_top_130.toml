# mdm_top_130 sign-off configuration

include = ["signoff/mdm_top_130.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml"]
design = "$build/design.json"
patience = 4

# The build folder and the database stage can be set (-D stage=9_grt) to
# draft checks while the back end runs. Sign-off reads the final stage.
[vars]
build = "build/g130"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

# The grade's own constraints: the clocks and every bound that follows from
# the clk_core period come from the grade's period. Shift mode runs on
# clk_scan alone and is the same as mdm_top's.
[[mode]]
name = "func"
sdc = ["constraints/mdm_top_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_top_shift.sdc"]

# The grade drops into release 1.4's place on the chip.
[frozen]
start = "build/drift/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of the same block: a new implementation from synthesis, with release 1.0's outline, pins and pin order, so it drops into release 1.4's place on the chip"
