diff --git a/model/coding.py b/model/coding.py
index d8d9ff6..e46dcc9 100644
--- a/model/coding.py
+++ b/model/coding.py
@@ -266,12 +266,20 @@ class RxLog:
     def free(self):
         return 256 - ((self.wptr - self.rptr) & 0x1FF)
 
+    def drop(self):
+        self.drops = min(self.drops + 1, 0xFFFF)
+
     def log(self, words, crc_ok, slot):
         if len(words) + 1 > self.free():
-            self.drops += 1
+            self.drop()
             return False
         for k, word in enumerate(words):
             self.memory[(self.wptr + 1 + k) & 0xFF] = word
         self.memory[self.wptr & 0xFF] = log_header(crc_ok, slot, len(words))
         self.wptr = (self.wptr + len(words) + 1) & 0x1FF
         return True
+
+    def abort(self, length_taken):
+        """Frame cut by an abort: never logged, and a drop once its length block was taken."""
+        if length_taken:
+            self.drop()
diff --git a/tests/test_model.py b/tests/test_model.py
index 8b65611..8cdbf0b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -99,6 +99,35 @@ for sf, words, start, (gain0, gain1) in cases:
     check(f"SF{sf} end-to-end receive of {len(words)} words from start {start}", good,
           f"{len(frames)} frames")
 
+# count a frame cut by an abort once the decoder has taken its length block
+words = [0x0000_4B31, 0x0000_4B32]
+data = coding.data_symbols(coding.control_frame_bytes(words), 6)
+cut_at = {"before the length block": 7, "after the length block": 8, "one symbol before its end": len(data) - 1}
+expected = {"before the length block": 0, "after the length block": 1, "one symbol before its end": 1}
+if BAD:
+    cut_at["after the length block"] = 7
+for name, taken in cut_at.items():
+    decoder = coding.ControlDecoder(6)
+    finished = any([decoder.symbol(s) for s in data[:taken]])
+    log = coding.RxLog()
+    log.abort(decoder.length is not None)
+    unchanged = log.wptr == 0 and all(word is None for word in log.memory)
+    check(f"abort {name} ({taken} of {len(data)} symbols) adds {expected[name]} to RX_DROPS",
+          not finished and log.drops == expected[name] and unchanged, f"drops {log.drops}")
+
+# count an abort with rx_log full once, and saturate the count
+log = coding.RxLog()
+log.rptr = (log.wptr - 255) & 0x1FF
+log.log([0x1234_5678], True, 3)
+log.abort(True)
+check("abort with rx_log full after a dropped frame", log.drops == (1 if BAD else 2) and log.wptr == 0,
+      f"drops {log.drops}")
+log.drops = 0xFFFE
+log.abort(True)
+log.abort(True)
+log.log([0x1234_5678], True, 3)
+check("drop count saturates at 0xFFFF", log.drops == 0xFFFF, hex(log.drops))
+
 # ARQ scenarios on the model
 scenario_file = os.path.join(ROOT, "tests", "cases", "arq_scenarios.txt")
 if os.path.exists(scenario_file):
