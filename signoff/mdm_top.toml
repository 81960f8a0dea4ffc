# mdm_top sign-off configuration

include = "signoff/mdm_top.limits.toml"
design = "design.json"
patience = 4

# hclk is clk_core divided by two upstream, with rising edges aligned, and
# every path between the two is timed in the SDC.
related_clocks = [["clk_core", "hclk"]]

# The build folder and the database stage can be set (-D stage=9_grt) to
# draft checks while the back end runs. Sign-off reads the final stage.
[vars]
build = "build/mdm_top"
stage = "12_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_top_shift.sdc"]

# scan chain tails outside shift, and every port in shift
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

# functional inputs in shift: the tester changes them only half a cycle after a clk_scan edge
[[timing.port]]
name = ["adc_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "cf_ready"]
modes = ["shift"]
input_ns = [25.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drive and load of every port: one chip-level sg13g2_buf_4 about 100 um away
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# power sources begin: written by make power-sources (scripts/power_sources.tcl)
[power]
sources.VDD = [["TopMetal1", 67.50, 30.00], ["TopMetal1", 157.50, 30.00], ["TopMetal1", 247.50, 30.00], ["TopMetal1", 337.50, 30.00], ["TopMetal1", 427.50, 30.00], ["TopMetal1", 517.50, 30.00], ["TopMetal1", 607.50, 30.00], ["TopMetal1", 697.50, 30.00], ["TopMetal1", 787.50, 30.00], ["TopMetal1", 877.50, 30.00], ["TopMetal1", 967.50, 30.00], ["TopMetal1", 1057.50, 30.00], ["TopMetal1", 1147.50, 30.00], ["TopMetal1", 1237.50, 30.00], ["TopMetal1", 1327.50, 30.00], ["TopMetal1", 1417.50, 30.00], ["TopMetal1", 1507.50, 30.00], ["TopMetal1", 1597.50, 30.00], ["TopMetal1", 1687.50, 30.00], ["TopMetal1", 1777.50, 30.00], ["TopMetal1", 67.50, 150.00], ["TopMetal1", 157.50, 150.00], ["TopMetal1", 247.50, 150.00], ["TopMetal1", 337.50, 150.00], ["TopMetal1", 427.50, 150.00], ["TopMetal1", 517.50, 150.00], ["TopMetal1", 607.50, 150.00], ["TopMetal1", 697.50, 150.00], ["TopMetal1", 787.50, 150.00], ["TopMetal1", 877.50, 150.00], ["TopMetal1", 967.50, 150.00], ["TopMetal1", 1057.50, 150.00], ["TopMetal1", 1147.50, 150.00], ["TopMetal1", 1237.50, 150.00], ["TopMetal1", 1327.50, 150.00], ["TopMetal1", 1417.50, 150.00], ["TopMetal1", 1507.50, 150.00], ["TopMetal1", 1597.50, 150.00], ["TopMetal1", 1687.50, 150.00], ["TopMetal1", 1777.50, 150.00], ["TopMetal1", 67.50, 270.00], ["TopMetal1", 157.50, 270.00], ["TopMetal1", 247.50, 270.00], ["TopMetal1", 337.50, 270.00], ["TopMetal1", 427.50, 270.00], ["TopMetal1", 517.50, 270.00], ["TopMetal1", 607.50, 270.00], ["TopMetal1", 697.50, 270.00], ["TopMetal1", 787.50, 270.00], ["TopMetal1", 877.50, 270.00], ["TopMetal1", 967.50, 270.00], ["TopMetal1", 1057.50, 270.00], ["TopMetal1", 1147.50, 270.00], ["TopMetal1", 1237.50, 270.00], ["TopMetal1", 1327.50, 270.00], ["TopMetal1", 1417.50, 270.00], ["TopMetal1", 1507.50, 270.00], ["TopMetal1", 1597.50, 270.00], ["TopMetal1", 1687.50, 270.00], ["TopMetal1", 1777.50, 270.00], ["TopMetal1", 67.50, 390.00], ["TopMetal1", 157.50, 390.00], ["TopMetal1", 247.50, 390.00], ["TopMetal1", 337.50, 390.00], ["TopMetal1", 427.50, 390.00], ["TopMetal1", 517.50, 390.00], ["TopMetal1", 607.50, 390.00], ["TopMetal1", 697.50, 390.00], ["TopMetal1", 787.50, 390.00], ["TopMetal1", 877.50, 390.00], ["TopMetal1", 967.50, 390.00], ["TopMetal1", 1057.50, 390.00], ["TopMetal1", 1147.50, 390.00], ["TopMetal1", 1237.50, 390.00], ["TopMetal1", 1327.50, 390.00], ["TopMetal1", 1417.50, 390.00], ["TopMetal1", 1507.50, 390.00], ["TopMetal1", 1597.50, 390.00], ["TopMetal1", 1687.50, 390.00], ["TopMetal1", 1777.50, 390.00], ["TopMetal1", 67.50, 510.00], ["TopMetal1", 157.50, 510.00], ["TopMetal1", 247.50, 510.00], ["TopMetal1", 337.50, 510.00], ["TopMetal1", 427.50, 510.00], ["TopMetal1", 517.50, 510.00], ["TopMetal1", 607.50, 510.00], ["TopMetal1", 697.50, 510.00], ["TopMetal1", 787.50, 510.00], ["TopMetal1", 877.50, 510.00], ["TopMetal1", 967.50, 510.00], ["TopMetal1", 1057.50, 510.00], ["TopMetal1", 1147.50, 510.00], ["TopMetal1", 1237.50, 510.00], ["TopMetal1", 1327.50, 510.00], ["TopMetal1", 1417.50, 510.00], ["TopMetal1", 1507.50, 510.00], ["TopMetal1", 1597.50, 510.00], ["TopMetal1", 1687.50, 510.00], ["TopMetal1", 1777.50, 510.00], ["TopMetal1", 67.50, 630.00], ["TopMetal1", 157.50, 630.00], ["TopMetal1", 247.50, 630.00], ["TopMetal1", 337.50, 630.00], ["TopMetal1", 427.50, 630.00], ["TopMetal1", 517.50, 630.00], ["TopMetal1", 607.50, 630.00], ["TopMetal1", 697.50, 630.00], ["TopMetal1", 787.50, 630.00], ["TopMetal1", 877.50, 630.00], ["TopMetal1", 967.50, 630.00], ["TopMetal1", 1057.50, 630.00], ["TopMetal1", 1147.50, 630.00], ["TopMetal1", 1237.50, 630.00], ["TopMetal1", 1327.50, 630.00], ["TopMetal1", 1417.50, 630.00], ["TopMetal1", 1507.50, 630.00], ["TopMetal1", 1597.50, 630.00], ["TopMetal1", 1687.50, 630.00], ["TopMetal1", 1777.50, 630.00], ["TopMetal1", 67.50, 750.00], ["TopMetal1", 157.50, 750.00], ["TopMetal1", 247.50, 750.00], ["TopMetal1", 337.50, 750.00], ["TopMetal1", 427.50, 750.00], ["TopMetal1", 517.50, 750.00], ["TopMetal1", 607.50, 750.00], ["TopMetal1", 697.50, 750.00], ["TopMetal1", 787.50, 750.00], ["TopMetal1", 877.50, 750.00], ["TopMetal1", 967.50, 750.00], ["TopMetal1", 1057.50, 750.00], ["TopMetal1", 1147.50, 750.00], ["TopMetal1", 1237.50, 750.00], ["TopMetal1", 1327.50, 750.00], ["TopMetal1", 1417.50, 750.00], ["TopMetal1", 1507.50, 750.00], ["TopMetal1", 1597.50, 750.00], ["TopMetal1", 1687.50, 750.00], ["TopMetal1", 1777.50, 750.00], ["TopMetal1", 67.50, 870.00], ["TopMetal1", 157.50, 870.00], ["TopMetal1", 247.50, 870.00], ["TopMetal1", 337.50, 870.00], ["TopMetal1", 427.50, 870.00], ["TopMetal1", 517.50, 870.00], ["TopMetal1", 607.50, 870.00], ["TopMetal1", 697.50, 870.00], ["TopMetal1", 787.50, 870.00], ["TopMetal1", 877.50, 870.00], ["TopMetal1", 967.50, 870.00], ["TopMetal1", 1057.50, 870.00], ["TopMetal1", 1147.50, 870.00], ["TopMetal1", 1237.50, 870.00], ["TopMetal1", 1327.50, 870.00], ["TopMetal1", 1417.50, 870.00], ["TopMetal1", 1507.50, 870.00], ["TopMetal1", 1597.50, 870.00], ["TopMetal1", 1687.50, 870.00], ["TopMetal1", 1777.50, 870.00], ["TopMetal1", 67.50, 990.00], ["TopMetal1", 157.50, 990.00], ["TopMetal1", 247.50, 990.00], ["TopMetal1", 337.50, 990.00], ["TopMetal1", 427.50, 990.00], ["TopMetal1", 517.50, 990.00], ["TopMetal1", 607.50, 990.00], ["TopMetal1", 697.50, 990.00], ["TopMetal1", 787.50, 990.00], ["TopMetal1", 877.50, 990.00], ["TopMetal1", 967.50, 990.00], ["TopMetal1", 1057.50, 990.00], ["TopMetal1", 1147.50, 990.00], ["TopMetal1", 1237.50, 990.00], ["TopMetal1", 1327.50, 990.00], ["TopMetal1", 1417.50, 990.00], ["TopMetal1", 1507.50, 990.00], ["TopMetal1", 1597.50, 990.00], ["TopMetal1", 1687.50, 990.00], ["TopMetal1", 1777.50, 990.00], ["TopMetal1", 67.50, 1110.00], ["TopMetal1", 157.50, 1110.00], ["TopMetal1", 247.50, 1110.00], ["TopMetal1", 337.50, 1110.00], ["TopMetal1", 427.50, 1110.00], ["TopMetal1", 517.50, 1110.00], ["TopMetal1", 607.50, 1110.00], ["TopMetal1", 697.50, 1110.00], ["TopMetal1", 787.50, 1110.00], ["TopMetal1", 877.50, 1110.00], ["TopMetal1", 967.50, 1110.00], ["TopMetal1", 1057.50, 1110.00], ["TopMetal1", 1147.50, 1110.00], ["TopMetal1", 1237.50, 1110.00], ["TopMetal1", 1327.50, 1110.00], ["TopMetal1", 1417.50, 1110.00], ["TopMetal1", 1507.50, 1110.00], ["TopMetal1", 1597.50, 1110.00], ["TopMetal1", 1687.50, 1110.00], ["TopMetal1", 1777.50, 1110.00], ["TopMetal1", 67.50, 1230.00], ["TopMetal1", 157.50, 1230.00], ["TopMetal1", 247.50, 1230.00], ["TopMetal1", 337.50, 1230.00], ["TopMetal1", 427.50, 1230.00], ["TopMetal1", 517.50, 1230.00], ["TopMetal1", 607.50, 1230.00], ["TopMetal1", 697.50, 1230.00], ["TopMetal1", 787.50, 1230.00], ["TopMetal1", 877.50, 1230.00], ["TopMetal1", 967.50, 1230.00], ["TopMetal1", 1057.50, 1230.00], ["TopMetal1", 1147.50, 1230.00], ["TopMetal1", 1237.50, 1230.00], ["TopMetal1", 1327.50, 1230.00], ["TopMetal1", 1417.50, 1230.00], ["TopMetal1", 1507.50, 1230.00], ["TopMetal1", 1597.50, 1230.00], ["TopMetal1", 1687.50, 1230.00], ["TopMetal1", 1777.50, 1230.00]]
sources.VSS = [["TopMetal1", 22.50, 90.00], ["TopMetal1", 112.50, 90.00], ["TopMetal1", 202.50, 90.00], ["TopMetal1", 292.50, 90.00], ["TopMetal1", 382.50, 90.00], ["TopMetal1", 472.50, 90.00], ["TopMetal1", 562.50, 90.00], ["TopMetal1", 652.50, 90.00], ["TopMetal1", 742.50, 90.00], ["TopMetal1", 832.50, 90.00], ["TopMetal1", 922.50, 90.00], ["TopMetal1", 1012.50, 90.00], ["TopMetal1", 1102.50, 90.00], ["TopMetal1", 1192.50, 90.00], ["TopMetal1", 1282.50, 90.00], ["TopMetal1", 1372.50, 90.00], ["TopMetal1", 1462.50, 90.00], ["TopMetal1", 1552.50, 90.00], ["TopMetal1", 1642.50, 90.00], ["TopMetal1", 1732.50, 90.00], ["TopMetal1", 1822.50, 90.00], ["TopMetal1", 22.50, 210.00], ["TopMetal1", 112.50, 210.00], ["TopMetal1", 202.50, 210.00], ["TopMetal1", 292.50, 210.00], ["TopMetal1", 382.50, 210.00], ["TopMetal1", 472.50, 210.00], ["TopMetal1", 562.50, 210.00], ["TopMetal1", 652.50, 210.00], ["TopMetal1", 742.50, 210.00], ["TopMetal1", 832.50, 210.00], ["TopMetal1", 922.50, 210.00], ["TopMetal1", 1012.50, 210.00], ["TopMetal1", 1102.50, 210.00], ["TopMetal1", 1192.50, 210.00], ["TopMetal1", 1282.50, 210.00], ["TopMetal1", 1372.50, 210.00], ["TopMetal1", 1462.50, 210.00], ["TopMetal1", 1552.50, 210.00], ["TopMetal1", 1642.50, 210.00], ["TopMetal1", 1732.50, 210.00], ["TopMetal1", 1822.50, 210.00], ["TopMetal1", 22.50, 330.00], ["TopMetal1", 112.50, 330.00], ["TopMetal1", 202.50, 330.00], ["TopMetal1", 292.50, 330.00], ["TopMetal1", 382.50, 330.00], ["TopMetal1", 472.50, 330.00], ["TopMetal1", 562.50, 330.00], ["TopMetal1", 652.50, 330.00], ["TopMetal1", 742.50, 330.00], ["TopMetal1", 832.50, 330.00], ["TopMetal1", 922.50, 330.00], ["TopMetal1", 1012.50, 330.00], ["TopMetal1", 1102.50, 330.00], ["TopMetal1", 1192.50, 330.00], ["TopMetal1", 1282.50, 330.00], ["TopMetal1", 1372.50, 330.00], ["TopMetal1", 1462.50, 330.00], ["TopMetal1", 1552.50, 330.00], ["TopMetal1", 1642.50, 330.00], ["TopMetal1", 1732.50, 330.00], ["TopMetal1", 1822.50, 330.00], ["TopMetal1", 22.50, 450.00], ["TopMetal1", 112.50, 450.00], ["TopMetal1", 202.50, 450.00], ["TopMetal1", 292.50, 450.00], ["TopMetal1", 382.50, 450.00], ["TopMetal1", 472.50, 450.00], ["TopMetal1", 562.50, 450.00], ["TopMetal1", 652.50, 450.00], ["TopMetal1", 742.50, 450.00], ["TopMetal1", 832.50, 450.00], ["TopMetal1", 922.50, 450.00], ["TopMetal1", 1012.50, 450.00], ["TopMetal1", 1102.50, 450.00], ["TopMetal1", 1192.50, 450.00], ["TopMetal1", 1282.50, 450.00], ["TopMetal1", 1372.50, 450.00], ["TopMetal1", 1462.50, 450.00], ["TopMetal1", 1552.50, 450.00], ["TopMetal1", 1642.50, 450.00], ["TopMetal1", 1732.50, 450.00], ["TopMetal1", 1822.50, 450.00], ["TopMetal1", 22.50, 570.00], ["TopMetal1", 112.50, 570.00], ["TopMetal1", 202.50, 570.00], ["TopMetal1", 292.50, 570.00], ["TopMetal1", 382.50, 570.00], ["TopMetal1", 472.50, 570.00], ["TopMetal1", 562.50, 570.00], ["TopMetal1", 652.50, 570.00], ["TopMetal1", 742.50, 570.00], ["TopMetal1", 832.50, 570.00], ["TopMetal1", 922.50, 570.00], ["TopMetal1", 1012.50, 570.00], ["TopMetal1", 1102.50, 570.00], ["TopMetal1", 1192.50, 570.00], ["TopMetal1", 1282.50, 570.00], ["TopMetal1", 1372.50, 570.00], ["TopMetal1", 1462.50, 570.00], ["TopMetal1", 1552.50, 570.00], ["TopMetal1", 1642.50, 570.00], ["TopMetal1", 1732.50, 570.00], ["TopMetal1", 1822.50, 570.00], ["TopMetal1", 22.50, 690.00], ["TopMetal1", 112.50, 690.00], ["TopMetal1", 202.50, 690.00], ["TopMetal1", 292.50, 690.00], ["TopMetal1", 382.50, 690.00], ["TopMetal1", 472.50, 690.00], ["TopMetal1", 562.50, 690.00], ["TopMetal1", 652.50, 690.00], ["TopMetal1", 742.50, 690.00], ["TopMetal1", 832.50, 690.00], ["TopMetal1", 922.50, 690.00], ["TopMetal1", 1012.50, 690.00], ["TopMetal1", 1102.50, 690.00], ["TopMetal1", 1192.50, 690.00], ["TopMetal1", 1282.50, 690.00], ["TopMetal1", 1372.50, 690.00], ["TopMetal1", 1462.50, 690.00], ["TopMetal1", 1552.50, 690.00], ["TopMetal1", 1642.50, 690.00], ["TopMetal1", 1732.50, 690.00], ["TopMetal1", 1822.50, 690.00], ["TopMetal1", 22.50, 810.00], ["TopMetal1", 112.50, 810.00], ["TopMetal1", 202.50, 810.00], ["TopMetal1", 292.50, 810.00], ["TopMetal1", 382.50, 810.00], ["TopMetal1", 472.50, 810.00], ["TopMetal1", 562.50, 810.00], ["TopMetal1", 652.50, 810.00], ["TopMetal1", 742.50, 810.00], ["TopMetal1", 832.50, 810.00], ["TopMetal1", 922.50, 810.00], ["TopMetal1", 1012.50, 810.00], ["TopMetal1", 1102.50, 810.00], ["TopMetal1", 1192.50, 810.00], ["TopMetal1", 1282.50, 810.00], ["TopMetal1", 1372.50, 810.00], ["TopMetal1", 1462.50, 810.00], ["TopMetal1", 1552.50, 810.00], ["TopMetal1", 1642.50, 810.00], ["TopMetal1", 1732.50, 810.00], ["TopMetal1", 1822.50, 810.00], ["TopMetal1", 22.50, 930.00], ["TopMetal1", 112.50, 930.00], ["TopMetal1", 202.50, 930.00], ["TopMetal1", 292.50, 930.00], ["TopMetal1", 382.50, 930.00], ["TopMetal1", 472.50, 930.00], ["TopMetal1", 562.50, 930.00], ["TopMetal1", 652.50, 930.00], ["TopMetal1", 742.50, 930.00], ["TopMetal1", 832.50, 930.00], ["TopMetal1", 922.50, 930.00], ["TopMetal1", 1012.50, 930.00], ["TopMetal1", 1102.50, 930.00], ["TopMetal1", 1192.50, 930.00], ["TopMetal1", 1282.50, 930.00], ["TopMetal1", 1372.50, 930.00], ["TopMetal1", 1462.50, 930.00], ["TopMetal1", 1552.50, 930.00], ["TopMetal1", 1642.50, 930.00], ["TopMetal1", 1732.50, 930.00], ["TopMetal1", 1822.50, 930.00], ["TopMetal1", 22.50, 1050.00], ["TopMetal1", 112.50, 1050.00], ["TopMetal1", 202.50, 1050.00], ["TopMetal1", 292.50, 1050.00], ["TopMetal1", 382.50, 1050.00], ["TopMetal1", 472.50, 1050.00], ["TopMetal1", 562.50, 1050.00], ["TopMetal1", 652.50, 1050.00], ["TopMetal1", 742.50, 1050.00], ["TopMetal1", 832.50, 1050.00], ["TopMetal1", 922.50, 1050.00], ["TopMetal1", 1012.50, 1050.00], ["TopMetal1", 1102.50, 1050.00], ["TopMetal1", 1192.50, 1050.00], ["TopMetal1", 1282.50, 1050.00], ["TopMetal1", 1372.50, 1050.00], ["TopMetal1", 1462.50, 1050.00], ["TopMetal1", 1552.50, 1050.00], ["TopMetal1", 1642.50, 1050.00], ["TopMetal1", 1732.50, 1050.00], ["TopMetal1", 1822.50, 1050.00], ["TopMetal1", 22.50, 1170.00], ["TopMetal1", 112.50, 1170.00], ["TopMetal1", 202.50, 1170.00], ["TopMetal1", 292.50, 1170.00], ["TopMetal1", 382.50, 1170.00], ["TopMetal1", 472.50, 1170.00], ["TopMetal1", 562.50, 1170.00], ["TopMetal1", 652.50, 1170.00], ["TopMetal1", 742.50, 1170.00], ["TopMetal1", 832.50, 1170.00], ["TopMetal1", 922.50, 1170.00], ["TopMetal1", 1012.50, 1170.00], ["TopMetal1", 1102.50, 1170.00], ["TopMetal1", 1192.50, 1170.00], ["TopMetal1", 1282.50, 1170.00], ["TopMetal1", 1372.50, 1170.00], ["TopMetal1", 1462.50, 1170.00], ["TopMetal1", 1552.50, 1170.00], ["TopMetal1", 1642.50, 1170.00], ["TopMetal1", 1732.50, 1170.00], ["TopMetal1", 1822.50, 1170.00]]
# power sources end

# AHB transfer types
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, so the slave never reads htrans[0]"

# scan is stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain tails: scan_out is read only in shift, where every flop is on clk_scan; in func the tester ignores it and the clk_adc and hclk chains end on their own tree's flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray", "u_symbol_fifo.wr_gray", "u_symbol_fifo.rd_gray"]
reason = "Gray pointers of the two asynchronous FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.req_toggle", "u_scheduler.u_slot_timer.ack_toggle"]
reason = "request and acknowledge toggles of the slot handshake between clk_core and clk_adc"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host_if.*"]
modes = ["func"]
reason = "hresetn resets the hclk flops directly and is released on an hclk edge by the AHB rule; its release is timed against hclk as an AHB input"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "hresetn"]
modes = ["func"]
reason = "domain resets, asserted asynchronously and released through a two-flop reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.adc_ready_q", "u_reset_ctrl.core_ready_q"]
modes = ["func"]
reason = "crossing resets: each half of a crossing is held while the other domain reports reset, through a reset synchronizer in its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage", "u_symbol_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.next_*", "u_scheduler.u_slot_timer.report_cut"]
reason = "next-slot parameters and the cut report, held stable from the request toggle until its acknowledge"
