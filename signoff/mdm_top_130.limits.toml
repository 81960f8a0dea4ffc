# mdm_top_130: the specification's limits of the 130 MHz speed grade of
# mdm_top (same function as mdm_top release 1.4, same outline and pins)

kind = "block"
kit = "ihp-sg13g2"

# same function and planned size as mdm_top; the ceiling is twice the
# requirements' 33,000, as for mdm_top
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode: clk_core at 130 MHz, hclk at half of it with
# rising edges aligned, clk_adc unchanged (radio synthesizer)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.6923
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 15.3846
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 39.0625
uncertainty_ns = [0.05, 0.26]

# clock, scan shift mode (unchanged)
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# west, converter samples in (unchanged: clk_adc)
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [1.0, 15.6]
against = "pin"

# west, DAC, hop word and transmit enable out (unchanged: clk_adc)
[[timing.port]]
name = ["dac_*", "hop_*", "tx_en"]
modes = ["func"]
output_ns = [0.0, 15.6]
against = "pin"

# east, AHB-Lite slave: the fabric keeps half of the hclk period, as at
# 57.5 MHz (8.7 of 17.39 ns)
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp", "host_irq"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# east, control-frame stream: the fabric keeps the same share of the
# clk_core period as at 115 MHz (3.9 of 8.70 ns)
[[timing.port]]
name = ["cf_*"]
modes = ["func"]
input_ns = [0.0, 3.45]
output_ns = [0.0, 3.45]

# throughput: one 256-point transform per 4,200 core cycles
[[goal]]
figure = "bench_transform_cycles"
max = 4200

# outline: that of mdm_top (53% utilization at start, 3:2, west and east
# the short edges), so the grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 2300000
max = 2370000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
