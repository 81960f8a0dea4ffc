# mdm_top-lp sign-off configuration, transmit run

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml", "signoff/mdm_top.modes.toml"]
name = "mdm_top-lp-tx"
design = "$build/design.json"
patience = 4

[vars]
build = "build/lp"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

[frozen]
start = "build/drift/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a low-power implementation of the same block: a new implementation from synthesis, with release 1.0's outline, pins and pin order, so it drops into release 1.4's place on the chip"

[[goal]]
figure = "power_mw"
max = 33.1

[[goal]]
figure = "clock_power_mw"
max = 9.76

# The only difference from signoff/mdm_top_lp.toml, beside the name: the
# bench's retransmit run with clk_adc at the constraints' 39.0625 ns. It spends
# 21% of its clk_core edges in transmit slots and lasts 1.9 ms, against 12%
# and 22.9 ms for sf7.
[power]
workload = "+test=retransmit +adc_ns=39.0625"
