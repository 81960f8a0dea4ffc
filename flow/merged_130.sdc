# mdm_top_130 flow constraints, func and shift merged (the 130 MHz grade)

# The back-end stages time both modes in one session, so that repair and the
# clock-tree tuning see the functional clocks and clk_scan together. Sign-off
# reads each mode's own file instead.
source $::env(MDM_ROOT)/constraints/mdm_top_130_func.sdc

# free the mode pins
# With test_mode free, every register sees its functional clock and clk_scan.
# With scan_en free, the shift paths into the scan inputs are timed as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# clk_scan
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# clk_scan and the functional clocks never run together
# The muxes select one or the other by the static test_mode, so no path
# between the two groups exists on silicon.
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] \
    -group [get_clocks {clk_core hclk clk_adc}]

# scan ports, tester timing against clk_scan
set_input_delay -clock clk_scan -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_scan -max 20.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -min 0.0 -add_delay [get_ports {scan_out[*]}]
