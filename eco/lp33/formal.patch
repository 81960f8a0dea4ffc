diff -ruN a/formal/gates/mdm_arq_lp.json b/formal/gates/mdm_arq_lp.json
--- a/formal/gates/mdm_arq_lp.json	2026-12-25 00:29:40.860744868 +0000
+++ b/formal/gates/mdm_arq_lp.json	2026-12-25 00:38:45.473182433 +0000
@@ -11,8 +11,8 @@
     {
       "instance": "u_state_gate",
       "enable": "state_enable",
-      "bank": "entry states other than done, retry counts, post order, slot count and its base after a core reset, hits, winners, encoder start, release report and sent count",
-      "flops": 584,
+      "bank": "entry states other than done, retry counts, post order, slot count and its base after a core reset, hits, winners, encoder start and sent count",
+      "flops": 552,
       "reason": "The entries move only on a post, a slot start, an ack, a sent frame or a release read, a few cycles in each slot."
     }
   ]
