diff -ruN a/constraints/mdm_top_func.sdc b/constraints/mdm_top_func.sdc
--- a/constraints/mdm_top_func.sdc	2026-12-24 17:21:37.423967104 +0000
+++ b/constraints/mdm_top_func.sdc	2026-12-24 17:23:56.724344425 +0000
@@ -63,8 +63,8 @@
 
 # asynchronous resets
 # rst_core_n and rst_adc_n assert at any time. rst_core_n enters the clk_core
-# reset synchronizers and the clk_adc one that stretches a core reset for the
-# converter crossing, and rst_adc_n enters only clk_adc reset synchronizers.
+# reset synchronizers and rst_adc_n the clk_adc ones, and together they reset
+# the clk_core sequencer of the converter crossing's reset when both are low.
 # Each pin gets a zero input delay on its own domain's clock. Every path from
 # them is bounded to 8.4 ns (one clk_core period less the setup uncertainty)
 # so assertion reaches every stage within a core cycle, and hold is dropped,
