# Crossing entries of the reset controller of releases 1.0 to 3.0

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
to = ["u_reset_ctrl.u_xh_core_clocked.*"]
modes = ["func"]
reason = "the host crossing's pins, sampled by a plain two-flop synchronizer on clk_core"
