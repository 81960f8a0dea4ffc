diff --git a/constraints/mdm_top_func.sdc b/constraints/mdm_top_func.sdc
index 7bb3ecb..94804cd 100644
--- a/constraints/mdm_top_func.sdc
+++ b/constraints/mdm_top_func.sdc
@@ -53,16 +53,6 @@ set ahb_outputs [get_ports {hrdata[*] hreadyout hresp host_irq}]
 set_output_delay {*}$host_clock -max 8.7 $ahb_outputs
 set_output_delay {*}$host_clock -min 0.0 $ahb_outputs
 
-# hresetn into the core
-# hresetn is also sampled, with rst_core_n, by the two-flop synchronizer on
-# clk_core that resets the host-to-core crossing. Its assertion is
-# asynchronous by the AHB rule and its first flop is a synchronizer stage, so
-# the path is an asynchronous input to clk_core: it is bounded to two clk_core
-# periods less the setup uncertainty, counted with the AHB input delay, and
-# hold is dropped.
-set_max_delay 17.1 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
-set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
-
 # east, control-frame stream, against the mean clk_core register clock
 set core_clock [at_mean_arrival clk_core]
 set_input_delay {*}$core_clock -max 3.9 [get_ports cf_ready]
@@ -72,11 +62,14 @@ set_output_delay {*}$core_clock -max 3.9 $cf_outputs
 set_output_delay {*}$core_clock -min 0.0 $cf_outputs
 
 # asynchronous resets
-# rst_core_n and rst_adc_n assert at any time and are sampled only by the
-# synchronizers of their own domain, so each gets a zero input delay on that
-# clock. Every path from them is bounded to 8.4 ns (one clk_core period less
-# the setup uncertainty) so assertion reaches every stage within a core cycle,
-# and hold is dropped, which has no meaning for an asynchronous edge.
+# rst_core_n and rst_adc_n assert at any time. rst_core_n enters the clk_core
+# reset synchronizers and the clk_adc one that stretches a core reset for the
+# converter crossing, and rst_adc_n enters only clk_adc reset synchronizers.
+# Each pin gets a zero input delay on its own domain's clock. Every path from
+# them is bounded to 8.4 ns (one clk_core period less the setup uncertainty)
+# so assertion reaches every stage within a core cycle, and hold is dropped,
+# which has no meaning for an asynchronous edge. hresetn reaches only hclk
+# flops and is timed as an AHB input.
 set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
 set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
 set_max_delay 8.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
diff --git a/flow/merged.sdc b/flow/merged.sdc
index 3c4e34e..d2b9e28 100644
--- a/flow/merged.sdc
+++ b/flow/merged.sdc
@@ -3,7 +3,16 @@
 # The back-end stages time both modes in one session, so that repair and the
 # clock-tree tuning see the functional clocks and clk_scan together. Sign-off
 # reads each mode's own file instead.
-source $::env(MDM_ROOT)/constraints/mdm_top_func.sdc
+source $::env(MDM_BUILD)/src/constraints/mdm_top_func.sdc
+
+# hresetn through the test muxes
+# With test_mode free, hresetn reaches clk_core flops through the muxes that
+# give the host crossing's resets the pins in scan shift, where those flops run
+# on clk_scan. The functional constraints hold test_mode at 0 and have no such
+# path, so bound these as release 3.0's constraints did, to two clk_core
+# periods less the setup uncertainty, and drop hold.
+set_max_delay 17.1 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
+set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
 
 # free the mode pins
 # With test_mode free, every register sees its functional clock and clk_scan.
