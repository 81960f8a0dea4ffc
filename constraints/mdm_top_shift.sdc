# mdm_top constraints, mode shift

# clk_scan
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Select clk_scan at every tree root, take each domain reset from its pin and
# force every clock gate on, so clk_scan is the one clock on every register.
set_case_analysis 1 [get_ports test_mode]
# Shift through the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]

# drive and load
# The same chip-level sg13g2_buf_4 and 20 fF as in func.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports, tester timing against the mean clk_scan register clock
set scan_clock [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -max 20.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 20.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs

# functional ports, held by the tester and timed against clk_scan
# The functional clocks stop in shift, and the D checks of the scan flops are
# still timed, so every clocked port keeps a budget on clk_scan. The tester
# holds these inputs steady during shift and changes them only half a shift
# cycle after a clk_scan edge, so their hold is not closed with delay cells.
set held_inputs [get_ports {adc_* hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready cf_ready}]
set_input_delay {*}$scan_clock -max 25.0 $held_inputs
set_input_delay {*}$scan_clock -min 25.0 $held_inputs
set held_outputs [get_ports {dac_* hop_* tx_en hrdata[*] hreadyout hresp host_irq cf_data[*] cf_valid cf_last cf_error}]
set_output_delay {*}$scan_clock -max 20.0 $held_outputs
set_output_delay {*}$scan_clock -min 0.0 $held_outputs

# asynchronous resets
# In test_mode every domain reset comes straight from its pin to the flops,
# and the tester holds rst_core_n, hresetn and rst_adc_n high during shift.
# They get a zero input delay on clk_scan, every path from them is bounded to
# half a clk_scan period (25 ns), and hold and removal are dropped, which have
# no meaning for a pin that does not change while clk_scan runs.
set reset_pins [get_ports {rst_core_n hresetn rst_adc_n}]
set_input_delay -clock clk_scan 0.0 $reset_pins
set_max_delay 25.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
