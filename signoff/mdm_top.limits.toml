# mdm_top: the specification's limits (flat block, one level)

kind = "block"
kit = "ihp-sg13g2"

# planned size about 33,000 cells; the ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.6957
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 17.3914
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 39.0625
uncertainty_ns = [0.05, 0.26]

# clock, scan shift mode
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# west, converter samples in
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [1.0, 15.6]
against = "pin"

# west, DAC, hop word and transmit enable out
[[timing.port]]
name = ["dac_*", "hop_*", "tx_en"]
modes = ["func"]
output_ns = [0.0, 15.6]
against = "pin"

# east, AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp", "host_irq"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# east, control-frame stream
[[timing.port]]
name = ["cf_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# throughput: one 256-point transform per 4,200 core cycles
[[goal]]
figure = "bench_transform_cycles"
max = 4200

# outline: 53% utilization at start in a 3:2 rectangle, west and east the
# short edges (core 1,866.72 x 1,243.62 um at RTL freeze), with room for a
# die margin of a few micrometres around the core
[[goal]]
figure = "die_area_um2"
min = 2300000
max = 2370000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
