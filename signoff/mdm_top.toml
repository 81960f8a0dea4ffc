# mdm_top sign-off configuration

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
design = "design.json"
patience = 4

# The build folder and the database stage can be set (-D stage=9_grt) to
# draft checks while the back end runs. Sign-off reads the final stage.
[vars]
build = "build/mdm_top"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

