diff -ruN a/model/mdu_model.py b/model/mdu_model.py
--- a/model/mdu_model.py
+++ b/model/mdu_model.py
@@ -169,6 +169,14 @@
     dp_valid: int = 0
     base: tuple = None
 
+    def on_boundary(self):
+        """Whether an offset of the chosen mode is at the end of the search window."""
+        if self.mode == NONE:
+            return False
+        vertical_end = 8 if self.mode == FRAME else 4
+        return (abs(self.off0x) == 16 or abs(self.off1x) == 16
+                or abs(self.off0y) == vertical_end or abs(self.off1y) == 4)
+
     def pack(self):
         record = 0
         for name, low, width in RECORD_FIELDS:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -131,6 +131,17 @@
                   list(predictors))
 
 
+def test_boundary():
+    check("frame at dx 16", Decision(mode=FRAME, off0x=16).on_boundary(), True)
+    check("frame at fy -8", Decision(mode=FRAME, off0y=-8).on_boundary(), True)
+    check("frame at fy 4", Decision(mode=FRAME, off0y=4).on_boundary(), False)
+    check("field, bottom at dy -4", Decision(mode=FIELD, off1y=-4).on_boundary(), True)
+    check("field, top at dx -16", Decision(mode=FIELD, off0x=-16).on_boundary(), True)
+    check("field inside", Decision(mode=FIELD, off0x=15, off0y=3, off1x=-15, off1y=-3).on_boundary(), False)
+    check("dual-prime base at dy 4", Decision(mode=DUAL_PRIME, off0y=4).on_boundary(), True)
+    check("none", Decision().on_boundary(), False)
+
+
 def test_ties():
     flat = np.full((16, 16), 100, dtype=np.uint8)
     decision = decide(flat_window(100, 100), flat, lambda_=0)
