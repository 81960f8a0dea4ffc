# Crossing entry of the plain two-flop sampler of rst_core_n, releases 1.0 to 3.2

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_clocked.*"]
modes = ["func"]
reason = "the plain two-flop sampler of rst_core_n, whose output asserts and releases on a clk_core edge"
