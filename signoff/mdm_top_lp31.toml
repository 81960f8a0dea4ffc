# mdm_top-lp release 3.1 sign-off configuration

include = ["signoff/mdm_top.limits.toml", "signoff/mdm_top.common.toml", "signoff/mdm_top.resets_pin.toml", "signoff/mdm_top.resets_xa.toml"]
name = "mdm_top-lp31"
design = "$build/design.json"
patience = 4

# The build folder and the database stage can be set (-D stage=9_grt) to
# draft checks while the back end runs. Sign-off reads the final stage.
[vars]
build = "build/lp31"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

# The functional constraints are those of the release's patched copy.
[[mode]]
name = "func"
sdc = ["$build/src/constraints/mdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_top_shift.sdc"]

# Release 3.1 drops into release 1.4's place on the chip, as release 3.0.
[frozen]
start = "build/drift/12_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 with RTL repairs, implemented anew from synthesis by release 3.0's stages, with release 1.0's outline, pins and pin order, so it drops into release 1.4's place on the chip"

# Judge the power by release 3.0's goals, 15% and 25% below release 1.4's
# 38.97 and 13.0 mW, so the repairs cannot loosen them.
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

# crossings of the repaired reset controller and slot timer

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
to = ["u_reset_ctrl.u_core_held_adc.*", "u_reset_ctrl.u_host_held.*"]
modes = ["func"]
reason = "two-flop reset synchronizers that stretch a pulse of any width on rst_core_n for the clk_adc half of the converter crossing, and on hresetn for the host crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_adc_sync.sync_stage2_q"]
modes = ["func"]
reason = "the converter domain's reset, sampled on clk_core so that the core half of the converter crossing asserts on a clk_core edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.u_slot_timer.start_toggle", "u_scheduler.u_slot_timer.running"]
reason = "the slot timer's start toggle, which flips at every slot start, and its running flag"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.u_slot_timer.slot_count", "u_scheduler.u_slot_timer.slot_started", "u_scheduler.u_slot_timer.report_kind"]
reason = "the started slot's number, started flag and kind, held from the start toggle's flip to the next slot start; the core reads them at a synchronized start report, or in IDLE while the synchronized running flag is low and no slot can start"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host_if.cfg_*", "u_host_if.slot_len_q", "u_host_if.sf_q"]
modes = ["func"]
reason = "configuration registers that clk_core reads, and the rx_log read pointer: their clear asserts from the second hclk flop of hresetn (u_host_clocked), so it falls on an hclk edge, which is also a clk_core edge, and hresetn only ends it, on an hclk edge by the AHB rule, timed against hclk as an AHB input"
