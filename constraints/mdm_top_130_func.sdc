# mdm_top_130 constraints, mode func
#
# The 130 MHz speed grade (the plan, Speed grade mdm_top_130). Every clock and
# every bound that follows from the clk_core period is computed from it here:
# hclk is two periods, the asynchronous crossings and the domain reset pins
# get one period less the setup uncertainty and hresetn into clk_core two
# periods less it, each rounded down to 0.1 ns. The fabric's budgets keep
# their share of the period: the AHB ports half the hclk period, rounded up to
# 0.1 ns, and the control-frame stream 45% of the clk_core period, rounded
# down to 0.05 ns.
set core_period 7.6923
set hclk_period [expr {2 * $core_period}]
set setup_uncertainty 0.26
set crossing_bound [expr {floor(($core_period - $setup_uncertainty) * 10) / 10.0}]
set hresetn_bound [expr {floor((2 * $core_period - $setup_uncertainty) * 10) / 10.0}]
set ahb_budget [expr {ceil($hclk_period / 2 * 10) / 10.0}]
set cf_budget [expr {floor(0.45 * $core_period * 20) / 20.0}]
puts [format "mdm_top_130: clk_core %.4f ns, hclk %.4f ns, crossings and resets %.1f ns, hresetn %.1f ns, AHB %.2f ns, stream %.2f ns" \
          $core_period $hclk_period $crossing_bound $hresetn_bound $ahb_budget $cf_budget]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# hclk
# hclk is clk_core divided by two upstream, rising edges aligned, so the two
# clocks are timed together and every path between them gets one clk_core period.
create_clock -name hclk -period $hclk_period [get_ports hclk]

# clk_adc
create_clock -name clk_adc -period 39.0625 [get_ports clk_adc]

# margins
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Select the functional clock at each tree root, keep the reset synchronizers
# in the reset path and hold scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
# Each port is driven by, and drives, one chip-level sg13g2_buf_4 about 100 um
# away, so the load is its 3.5 fF input pin and about 18 fF of Metal3, taken
# as 20 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# west, converter samples in, against the clk_adc pin
set adc_inputs [get_ports {adc_ch0_i[*] adc_ch0_q[*] adc_ch1_i[*] adc_ch1_q[*] adc_valid}]
set_input_delay -clock clk_adc -max 15.6 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# west, DAC, hop word and transmit enable out, against the clk_adc pin
set dac_outputs [get_ports {dac_i[*] dac_q[*] hop_word[*] hop_load tx_en}]
set_output_delay -clock clk_adc -max 15.6 $dac_outputs
set_output_delay -clock clk_adc -min 0.0 $dac_outputs

# east, AHB-Lite slave, against the mean hclk register clock
set host_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$host_clock -max $ahb_budget $ahb_inputs
set_input_delay {*}$host_clock -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp host_irq}]
set_output_delay {*}$host_clock -max $ahb_budget $ahb_outputs
set_output_delay {*}$host_clock -min 0.0 $ahb_outputs

# hresetn into the core
# hresetn is also sampled, with rst_core_n, by the two-flop synchronizer on
# clk_core that resets the host-to-core crossing. Its assertion is
# asynchronous by the AHB rule and its first flop is a synchronizer stage, so
# the path is an asynchronous input to clk_core: it is bounded to two clk_core
# periods less the setup uncertainty (15.1 ns), counted with the AHB input delay, and
# hold is dropped.
set_max_delay $hresetn_bound -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# east, control-frame stream, against the mean clk_core register clock
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max $cf_budget [get_ports cf_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cf_ready]
set cf_outputs [get_ports {cf_data[*] cf_valid cf_last cf_error}]
set_output_delay {*}$core_clock -max $cf_budget $cf_outputs
set_output_delay {*}$core_clock -min 0.0 $cf_outputs

# asynchronous resets
# rst_core_n and rst_adc_n assert at any time and are sampled only by the
# synchronizers of their own domain, so each gets a zero input delay on that
# clock. Every path from them is bounded to one clk_core period less the setup
# uncertainty (7.4 ns) so assertion reaches every stage within a core cycle,
# and hold is dropped, which has no meaning for an asynchronous edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]

# clk_adc against clk_core
# The clocks are asynchronous and every path between them ends on a
# synchronizer or on FIFO data held until a synchronized pointer moves. Bound
# each direction to one clk_core period less the setup uncertainty (7.4 ns), so
# the bits of a Gray pointer or a held word arrive within one cycle of the
# faster clock, and drop hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# clk_adc into hclk
# The converter-side release status reaches the host registers through a
# synchronizer on hclk, the only path between the two clocks. It is bounded
# like the core crossings, with hold dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks hclk]

# scan ports
# Outside shift the chain tails reach scan_out, which nothing reads. They are
# timed against clk_core with a nominal 1 ns outside, so every tail keeps a
# check. Tails on clk_adc fall under the crossing bound above, tails on hclk
# are synchronous.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 1.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
# The tester holds scan_in low outside shift, where scan_en keeps every flop
# on its D input.
set_case_analysis 0 [get_ports {scan_in[*]}]
