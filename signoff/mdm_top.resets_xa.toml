# Crossing entries of the converter crossing's reset synchronizers, releases 1.0 to 3.1

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
to = ["u_reset_ctrl.u_xa_core_sync.*", "u_reset_ctrl.u_xa_adc_sync.*"]
modes = ["func"]
reason = "the converter crossing's own reset synchronizers: two-flop reset synchronizers that assert at once and release on the second edge"
