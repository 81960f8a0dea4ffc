# mdm_top-lp sign-off configuration

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.resets_1_0.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-lp"
design = "$build/design.json"
patience = 4

# The build folder and the database stage can be set (-D stage=9_grt) to
# draft checks while the back end runs. Sign-off reads the final stage.
[vars]
build = "build/lp"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

# mdm_top-lp drops into release 1.4's place on the chip.
[frozen]
start = "build/drift/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a low-power implementation of the same block: a new implementation from synthesis, with release 1.0's outline, pins and pin order, so it drops into release 1.4's place on the chip"

# power on the workload at typical, 15% and 25% below release 1.4's 38.97 and
# 13.0 mW
[[goal]]
figure = "power_mw"
max = 33.1

[[goal]]
figure = "clock_power_mw"
max = 9.76

# the AHB slave's clock gates
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host_if.u_transfer_gate.*", "u_host_if.u_config_gate.*"]
modes = ["func"]
reason = "hresetn opens the AHB slave's clock gates while it is low, so that the reset reaches their banks; a gate latches its enable while hclk is low, and hresetn is released on an hclk edge by the AHB rule"
