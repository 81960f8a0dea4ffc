# mdm_top modes at 115 MHz

[[mode]]
name = "func"
sdc = ["constraints/mdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_top_shift.sdc"]
