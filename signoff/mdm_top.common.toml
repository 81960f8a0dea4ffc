# mdm_top sign-off settings of every release and speed grade

# hclk is clk_core divided by two upstream, with rising edges aligned, and
# every path between the two is timed in the SDC.
related_clocks = [["clk_core", "hclk"]]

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
sources.VDD = [["TopMetal1", 71.34, 30.00], ["TopMetal1", 161.34, 30.00], ["TopMetal1", 251.34, 30.00], ["TopMetal1", 341.34, 30.00], ["TopMetal1", 431.34, 30.00], ["TopMetal1", 521.34, 30.00], ["TopMetal1", 611.34, 30.00], ["TopMetal1", 701.34, 30.00], ["TopMetal1", 791.34, 30.00], ["TopMetal1", 881.34, 30.00], ["TopMetal1", 971.34, 30.00], ["TopMetal1", 1061.34, 30.00], ["TopMetal1", 1151.34, 30.00], ["TopMetal1", 1241.34, 30.00], ["TopMetal1", 1331.34, 30.00], ["TopMetal1", 1421.34, 30.00], ["TopMetal1", 1511.34, 30.00], ["TopMetal1", 1601.34, 30.00], ["TopMetal1", 1691.34, 30.00], ["TopMetal1", 1781.34, 30.00], ["TopMetal1", 1871.34, 30.00], ["TopMetal1", 71.34, 150.00], ["TopMetal1", 161.34, 150.00], ["TopMetal1", 251.34, 150.00], ["TopMetal1", 341.34, 150.00], ["TopMetal1", 431.34, 150.00], ["TopMetal1", 521.34, 150.00], ["TopMetal1", 611.34, 150.00], ["TopMetal1", 701.34, 150.00], ["TopMetal1", 791.34, 150.00], ["TopMetal1", 881.34, 150.00], ["TopMetal1", 971.34, 150.00], ["TopMetal1", 1061.34, 150.00], ["TopMetal1", 1151.34, 150.00], ["TopMetal1", 1241.34, 150.00], ["TopMetal1", 1331.34, 150.00], ["TopMetal1", 1421.34, 150.00], ["TopMetal1", 1511.34, 150.00], ["TopMetal1", 1601.34, 150.00], ["TopMetal1", 1691.34, 150.00], ["TopMetal1", 1781.34, 150.00], ["TopMetal1", 1871.34, 150.00], ["TopMetal1", 71.34, 270.00], ["TopMetal1", 161.34, 270.00], ["TopMetal1", 251.34, 270.00], ["TopMetal1", 341.34, 270.00], ["TopMetal1", 431.34, 270.00], ["TopMetal1", 521.34, 270.00], ["TopMetal1", 611.34, 270.00], ["TopMetal1", 701.34, 270.00], ["TopMetal1", 791.34, 270.00], ["TopMetal1", 881.34, 270.00], ["TopMetal1", 971.34, 270.00], ["TopMetal1", 1061.34, 270.00], ["TopMetal1", 1151.34, 270.00], ["TopMetal1", 1241.34, 270.00], ["TopMetal1", 1331.34, 270.00], ["TopMetal1", 1421.34, 270.00], ["TopMetal1", 1511.34, 270.00], ["TopMetal1", 1601.34, 270.00], ["TopMetal1", 1691.34, 270.00], ["TopMetal1", 1781.34, 270.00], ["TopMetal1", 1871.34, 270.00], ["TopMetal1", 71.34, 390.00], ["TopMetal1", 161.34, 390.00], ["TopMetal1", 251.34, 390.00], ["TopMetal1", 341.34, 390.00], ["TopMetal1", 431.34, 390.00], ["TopMetal1", 521.34, 390.00], ["TopMetal1", 611.34, 390.00], ["TopMetal1", 701.34, 390.00], ["TopMetal1", 791.34, 390.00], ["TopMetal1", 881.34, 390.00], ["TopMetal1", 971.34, 390.00], ["TopMetal1", 1061.34, 390.00], ["TopMetal1", 1151.34, 390.00], ["TopMetal1", 1241.34, 390.00], ["TopMetal1", 1331.34, 390.00], ["TopMetal1", 1421.34, 390.00], ["TopMetal1", 1511.34, 390.00], ["TopMetal1", 1601.34, 390.00], ["TopMetal1", 1691.34, 390.00], ["TopMetal1", 1781.34, 390.00], ["TopMetal1", 1871.34, 390.00], ["TopMetal1", 71.34, 510.00], ["TopMetal1", 161.34, 510.00], ["TopMetal1", 251.34, 510.00], ["TopMetal1", 341.34, 510.00], ["TopMetal1", 431.34, 510.00], ["TopMetal1", 521.34, 510.00], ["TopMetal1", 611.34, 510.00], ["TopMetal1", 701.34, 510.00], ["TopMetal1", 791.34, 510.00], ["TopMetal1", 881.34, 510.00], ["TopMetal1", 971.34, 510.00], ["TopMetal1", 1061.34, 510.00], ["TopMetal1", 1151.34, 510.00], ["TopMetal1", 1241.34, 510.00], ["TopMetal1", 1331.34, 510.00], ["TopMetal1", 1421.34, 510.00], ["TopMetal1", 1511.34, 510.00], ["TopMetal1", 1601.34, 510.00], ["TopMetal1", 1691.34, 510.00], ["TopMetal1", 1781.34, 510.00], ["TopMetal1", 1871.34, 510.00], ["TopMetal1", 71.34, 630.00], ["TopMetal1", 161.34, 630.00], ["TopMetal1", 251.34, 630.00], ["TopMetal1", 341.34, 630.00], ["TopMetal1", 431.34, 630.00], ["TopMetal1", 521.34, 630.00], ["TopMetal1", 611.34, 630.00], ["TopMetal1", 701.34, 630.00], ["TopMetal1", 791.34, 630.00], ["TopMetal1", 881.34, 630.00], ["TopMetal1", 971.34, 630.00], ["TopMetal1", 1061.34, 630.00], ["TopMetal1", 1151.34, 630.00], ["TopMetal1", 1241.34, 630.00], ["TopMetal1", 1331.34, 630.00], ["TopMetal1", 1421.34, 630.00], ["TopMetal1", 1511.34, 630.00], ["TopMetal1", 1601.34, 630.00], ["TopMetal1", 1691.34, 630.00], ["TopMetal1", 1781.34, 630.00], ["TopMetal1", 1871.34, 630.00], ["TopMetal1", 71.34, 750.00], ["TopMetal1", 161.34, 750.00], ["TopMetal1", 251.34, 750.00], ["TopMetal1", 341.34, 750.00], ["TopMetal1", 431.34, 750.00], ["TopMetal1", 521.34, 750.00], ["TopMetal1", 611.34, 750.00], ["TopMetal1", 701.34, 750.00], ["TopMetal1", 791.34, 750.00], ["TopMetal1", 881.34, 750.00], ["TopMetal1", 971.34, 750.00], ["TopMetal1", 1061.34, 750.00], ["TopMetal1", 1151.34, 750.00], ["TopMetal1", 1241.34, 750.00], ["TopMetal1", 1331.34, 750.00], ["TopMetal1", 1421.34, 750.00], ["TopMetal1", 1511.34, 750.00], ["TopMetal1", 1601.34, 750.00], ["TopMetal1", 1691.34, 750.00], ["TopMetal1", 1781.34, 750.00], ["TopMetal1", 1871.34, 750.00], ["TopMetal1", 71.34, 870.00], ["TopMetal1", 161.34, 870.00], ["TopMetal1", 251.34, 870.00], ["TopMetal1", 341.34, 870.00], ["TopMetal1", 431.34, 870.00], ["TopMetal1", 521.34, 870.00], ["TopMetal1", 611.34, 870.00], ["TopMetal1", 701.34, 870.00], ["TopMetal1", 791.34, 870.00], ["TopMetal1", 881.34, 870.00], ["TopMetal1", 971.34, 870.00], ["TopMetal1", 1061.34, 870.00], ["TopMetal1", 1151.34, 870.00], ["TopMetal1", 1241.34, 870.00], ["TopMetal1", 1331.34, 870.00], ["TopMetal1", 1421.34, 870.00], ["TopMetal1", 1511.34, 870.00], ["TopMetal1", 1601.34, 870.00], ["TopMetal1", 1691.34, 870.00], ["TopMetal1", 1781.34, 870.00], ["TopMetal1", 1871.34, 870.00], ["TopMetal1", 71.34, 990.00], ["TopMetal1", 161.34, 990.00], ["TopMetal1", 251.34, 990.00], ["TopMetal1", 341.34, 990.00], ["TopMetal1", 431.34, 990.00], ["TopMetal1", 521.34, 990.00], ["TopMetal1", 611.34, 990.00], ["TopMetal1", 701.34, 990.00], ["TopMetal1", 791.34, 990.00], ["TopMetal1", 881.34, 990.00], ["TopMetal1", 971.34, 990.00], ["TopMetal1", 1061.34, 990.00], ["TopMetal1", 1151.34, 990.00], ["TopMetal1", 1241.34, 990.00], ["TopMetal1", 1331.34, 990.00], ["TopMetal1", 1421.34, 990.00], ["TopMetal1", 1511.34, 990.00], ["TopMetal1", 1601.34, 990.00], ["TopMetal1", 1691.34, 990.00], ["TopMetal1", 1781.34, 990.00], ["TopMetal1", 1871.34, 990.00], ["TopMetal1", 71.34, 1110.00], ["TopMetal1", 161.34, 1110.00], ["TopMetal1", 251.34, 1110.00], ["TopMetal1", 341.34, 1110.00], ["TopMetal1", 431.34, 1110.00], ["TopMetal1", 521.34, 1110.00], ["TopMetal1", 611.34, 1110.00], ["TopMetal1", 701.34, 1110.00], ["TopMetal1", 791.34, 1110.00], ["TopMetal1", 881.34, 1110.00], ["TopMetal1", 971.34, 1110.00], ["TopMetal1", 1061.34, 1110.00], ["TopMetal1", 1151.34, 1110.00], ["TopMetal1", 1241.34, 1110.00], ["TopMetal1", 1331.34, 1110.00], ["TopMetal1", 1421.34, 1110.00], ["TopMetal1", 1511.34, 1110.00], ["TopMetal1", 1601.34, 1110.00], ["TopMetal1", 1691.34, 1110.00], ["TopMetal1", 1781.34, 1110.00], ["TopMetal1", 1871.34, 1110.00], ["TopMetal1", 71.34, 1230.00], ["TopMetal1", 161.34, 1230.00], ["TopMetal1", 251.34, 1230.00], ["TopMetal1", 341.34, 1230.00], ["TopMetal1", 431.34, 1230.00], ["TopMetal1", 521.34, 1230.00], ["TopMetal1", 611.34, 1230.00], ["TopMetal1", 701.34, 1230.00], ["TopMetal1", 791.34, 1230.00], ["TopMetal1", 881.34, 1230.00], ["TopMetal1", 971.34, 1230.00], ["TopMetal1", 1061.34, 1230.00], ["TopMetal1", 1151.34, 1230.00], ["TopMetal1", 1241.34, 1230.00], ["TopMetal1", 1331.34, 1230.00], ["TopMetal1", 1421.34, 1230.00], ["TopMetal1", 1511.34, 1230.00], ["TopMetal1", 1601.34, 1230.00], ["TopMetal1", 1691.34, 1230.00], ["TopMetal1", 1781.34, 1230.00], ["TopMetal1", 1871.34, 1230.00]]
sources.VSS = [["TopMetal1", 26.34, 90.00], ["TopMetal1", 116.34, 90.00], ["TopMetal1", 206.34, 90.00], ["TopMetal1", 296.34, 90.00], ["TopMetal1", 386.34, 90.00], ["TopMetal1", 476.34, 90.00], ["TopMetal1", 566.34, 90.00], ["TopMetal1", 656.34, 90.00], ["TopMetal1", 746.34, 90.00], ["TopMetal1", 836.34, 90.00], ["TopMetal1", 926.34, 90.00], ["TopMetal1", 1016.34, 90.00], ["TopMetal1", 1106.34, 90.00], ["TopMetal1", 1196.34, 90.00], ["TopMetal1", 1286.34, 90.00], ["TopMetal1", 1376.34, 90.00], ["TopMetal1", 1466.34, 90.00], ["TopMetal1", 1556.34, 90.00], ["TopMetal1", 1646.34, 90.00], ["TopMetal1", 1736.34, 90.00], ["TopMetal1", 1826.34, 90.00], ["TopMetal1", 26.34, 210.00], ["TopMetal1", 116.34, 210.00], ["TopMetal1", 206.34, 210.00], ["TopMetal1", 296.34, 210.00], ["TopMetal1", 386.34, 210.00], ["TopMetal1", 476.34, 210.00], ["TopMetal1", 566.34, 210.00], ["TopMetal1", 656.34, 210.00], ["TopMetal1", 746.34, 210.00], ["TopMetal1", 836.34, 210.00], ["TopMetal1", 926.34, 210.00], ["TopMetal1", 1016.34, 210.00], ["TopMetal1", 1106.34, 210.00], ["TopMetal1", 1196.34, 210.00], ["TopMetal1", 1286.34, 210.00], ["TopMetal1", 1376.34, 210.00], ["TopMetal1", 1466.34, 210.00], ["TopMetal1", 1556.34, 210.00], ["TopMetal1", 1646.34, 210.00], ["TopMetal1", 1736.34, 210.00], ["TopMetal1", 1826.34, 210.00], ["TopMetal1", 26.34, 330.00], ["TopMetal1", 116.34, 330.00], ["TopMetal1", 206.34, 330.00], ["TopMetal1", 296.34, 330.00], ["TopMetal1", 386.34, 330.00], ["TopMetal1", 476.34, 330.00], ["TopMetal1", 566.34, 330.00], ["TopMetal1", 656.34, 330.00], ["TopMetal1", 746.34, 330.00], ["TopMetal1", 836.34, 330.00], ["TopMetal1", 926.34, 330.00], ["TopMetal1", 1016.34, 330.00], ["TopMetal1", 1106.34, 330.00], ["TopMetal1", 1196.34, 330.00], ["TopMetal1", 1286.34, 330.00], ["TopMetal1", 1376.34, 330.00], ["TopMetal1", 1466.34, 330.00], ["TopMetal1", 1556.34, 330.00], ["TopMetal1", 1646.34, 330.00], ["TopMetal1", 1736.34, 330.00], ["TopMetal1", 1826.34, 330.00], ["TopMetal1", 26.34, 450.00], ["TopMetal1", 116.34, 450.00], ["TopMetal1", 206.34, 450.00], ["TopMetal1", 296.34, 450.00], ["TopMetal1", 386.34, 450.00], ["TopMetal1", 476.34, 450.00], ["TopMetal1", 566.34, 450.00], ["TopMetal1", 656.34, 450.00], ["TopMetal1", 746.34, 450.00], ["TopMetal1", 836.34, 450.00], ["TopMetal1", 926.34, 450.00], ["TopMetal1", 1016.34, 450.00], ["TopMetal1", 1106.34, 450.00], ["TopMetal1", 1196.34, 450.00], ["TopMetal1", 1286.34, 450.00], ["TopMetal1", 1376.34, 450.00], ["TopMetal1", 1466.34, 450.00], ["TopMetal1", 1556.34, 450.00], ["TopMetal1", 1646.34, 450.00], ["TopMetal1", 1736.34, 450.00], ["TopMetal1", 1826.34, 450.00], ["TopMetal1", 26.34, 570.00], ["TopMetal1", 116.34, 570.00], ["TopMetal1", 206.34, 570.00], ["TopMetal1", 296.34, 570.00], ["TopMetal1", 386.34, 570.00], ["TopMetal1", 476.34, 570.00], ["TopMetal1", 566.34, 570.00], ["TopMetal1", 656.34, 570.00], ["TopMetal1", 746.34, 570.00], ["TopMetal1", 836.34, 570.00], ["TopMetal1", 926.34, 570.00], ["TopMetal1", 1016.34, 570.00], ["TopMetal1", 1106.34, 570.00], ["TopMetal1", 1196.34, 570.00], ["TopMetal1", 1286.34, 570.00], ["TopMetal1", 1376.34, 570.00], ["TopMetal1", 1466.34, 570.00], ["TopMetal1", 1556.34, 570.00], ["TopMetal1", 1646.34, 570.00], ["TopMetal1", 1736.34, 570.00], ["TopMetal1", 1826.34, 570.00], ["TopMetal1", 26.34, 690.00], ["TopMetal1", 116.34, 690.00], ["TopMetal1", 206.34, 690.00], ["TopMetal1", 296.34, 690.00], ["TopMetal1", 386.34, 690.00], ["TopMetal1", 476.34, 690.00], ["TopMetal1", 566.34, 690.00], ["TopMetal1", 656.34, 690.00], ["TopMetal1", 746.34, 690.00], ["TopMetal1", 836.34, 690.00], ["TopMetal1", 926.34, 690.00], ["TopMetal1", 1016.34, 690.00], ["TopMetal1", 1106.34, 690.00], ["TopMetal1", 1196.34, 690.00], ["TopMetal1", 1286.34, 690.00], ["TopMetal1", 1376.34, 690.00], ["TopMetal1", 1466.34, 690.00], ["TopMetal1", 1556.34, 690.00], ["TopMetal1", 1646.34, 690.00], ["TopMetal1", 1736.34, 690.00], ["TopMetal1", 1826.34, 690.00], ["TopMetal1", 26.34, 810.00], ["TopMetal1", 116.34, 810.00], ["TopMetal1", 206.34, 810.00], ["TopMetal1", 296.34, 810.00], ["TopMetal1", 386.34, 810.00], ["TopMetal1", 476.34, 810.00], ["TopMetal1", 566.34, 810.00], ["TopMetal1", 656.34, 810.00], ["TopMetal1", 746.34, 810.00], ["TopMetal1", 836.34, 810.00], ["TopMetal1", 926.34, 810.00], ["TopMetal1", 1016.34, 810.00], ["TopMetal1", 1106.34, 810.00], ["TopMetal1", 1196.34, 810.00], ["TopMetal1", 1286.34, 810.00], ["TopMetal1", 1376.34, 810.00], ["TopMetal1", 1466.34, 810.00], ["TopMetal1", 1556.34, 810.00], ["TopMetal1", 1646.34, 810.00], ["TopMetal1", 1736.34, 810.00], ["TopMetal1", 1826.34, 810.00], ["TopMetal1", 26.34, 930.00], ["TopMetal1", 116.34, 930.00], ["TopMetal1", 206.34, 930.00], ["TopMetal1", 296.34, 930.00], ["TopMetal1", 386.34, 930.00], ["TopMetal1", 476.34, 930.00], ["TopMetal1", 566.34, 930.00], ["TopMetal1", 656.34, 930.00], ["TopMetal1", 746.34, 930.00], ["TopMetal1", 836.34, 930.00], ["TopMetal1", 926.34, 930.00], ["TopMetal1", 1016.34, 930.00], ["TopMetal1", 1106.34, 930.00], ["TopMetal1", 1196.34, 930.00], ["TopMetal1", 1286.34, 930.00], ["TopMetal1", 1376.34, 930.00], ["TopMetal1", 1466.34, 930.00], ["TopMetal1", 1556.34, 930.00], ["TopMetal1", 1646.34, 930.00], ["TopMetal1", 1736.34, 930.00], ["TopMetal1", 1826.34, 930.00], ["TopMetal1", 26.34, 1050.00], ["TopMetal1", 116.34, 1050.00], ["TopMetal1", 206.34, 1050.00], ["TopMetal1", 296.34, 1050.00], ["TopMetal1", 386.34, 1050.00], ["TopMetal1", 476.34, 1050.00], ["TopMetal1", 566.34, 1050.00], ["TopMetal1", 656.34, 1050.00], ["TopMetal1", 746.34, 1050.00], ["TopMetal1", 836.34, 1050.00], ["TopMetal1", 926.34, 1050.00], ["TopMetal1", 1016.34, 1050.00], ["TopMetal1", 1106.34, 1050.00], ["TopMetal1", 1196.34, 1050.00], ["TopMetal1", 1286.34, 1050.00], ["TopMetal1", 1376.34, 1050.00], ["TopMetal1", 1466.34, 1050.00], ["TopMetal1", 1556.34, 1050.00], ["TopMetal1", 1646.34, 1050.00], ["TopMetal1", 1736.34, 1050.00], ["TopMetal1", 1826.34, 1050.00], ["TopMetal1", 26.34, 1170.00], ["TopMetal1", 116.34, 1170.00], ["TopMetal1", 206.34, 1170.00], ["TopMetal1", 296.34, 1170.00], ["TopMetal1", 386.34, 1170.00], ["TopMetal1", 476.34, 1170.00], ["TopMetal1", 566.34, 1170.00], ["TopMetal1", 656.34, 1170.00], ["TopMetal1", 746.34, 1170.00], ["TopMetal1", 836.34, 1170.00], ["TopMetal1", 926.34, 1170.00], ["TopMetal1", 1016.34, 1170.00], ["TopMetal1", 1106.34, 1170.00], ["TopMetal1", 1196.34, 1170.00], ["TopMetal1", 1286.34, 1170.00], ["TopMetal1", 1376.34, 1170.00], ["TopMetal1", 1466.34, 1170.00], ["TopMetal1", 1556.34, 1170.00], ["TopMetal1", 1646.34, 1170.00], ["TopMetal1", 1736.34, 1170.00], ["TopMetal1", 1826.34, 1170.00]]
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
to = ["u_host_if.state_q", "u_host_if.hreadyout", "u_host_if.hresp", "u_host_if.data_q", "u_host_if.source_q",
      "u_host_if.core_issue_q", "u_host_if.core_send_q", "u_host_if.telem_a_we", "u_host_if.host_irq",
      "u_reset_ctrl.u_adc_up_host.*"]
modes = ["func"]
reason = "the AHB slave's own flops, which only hclk logic reads: hresetn clears them directly and is released on an hclk edge by the AHB rule, timed against hclk as an AHB input"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "hresetn"]
to = ["u_reset_ctrl.u_core_sync.*", "u_reset_ctrl.u_adc_sync.*", "u_reset_ctrl.u_host_clocked.*"]
modes = ["func"]
reason = "the reset pins' own synchronizers: two-flop reset synchronizers that assert at once and release on the second edge, and the plain two-flop sampler of hresetn"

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
