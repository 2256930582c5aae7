diff -ruN a/model/mdu_model.py b/model/mdu_model.py
--- a/model/mdu_model.py	2026-12-25 18:27:58.446591014 +0000
+++ b/model/mdu_model.py	2026-12-25 18:28:39.598001793 +0000
@@ -109,12 +109,13 @@
     picture_start: bool = False
     dual_prime: bool = False
     top_field_first: bool = True
+    frame_only: bool = False
 
     @property
     def word(self):
         return ((self.hx & 0x3FF) | (self.hy & 0xFF) << 10 | int(self.slice_start) << 18
                 | int(self.picture_start) << 19 | int(self.dual_prime) << 20
-                | int(self.top_field_first) << 21)
+                | int(self.top_field_first) << 21 | int(self.frame_only) << 22)
 
     @classmethod
     def from_word(cls, word):
@@ -123,7 +124,8 @@
                    slice_start=bool(word >> 18 & 1),
                    picture_start=bool(word >> 19 & 1),
                    dual_prime=bool(word >> 20 & 1),
-                   top_field_first=bool(word >> 21 & 1))
+                   top_field_first=bool(word >> 21 & 1),
+                   frame_only=bool(word >> 22 & 1))
 
 
 # PORT WORDS
@@ -366,10 +368,11 @@
                 dp_best_bits = differential_cost_bits
 
     # mode choice
+    # frame_only takes the frame candidate, or none without one, and leaves the costs as found
     costs = (decision.frame_cost, decision.field_cost, decision.dp_cost)
-    if costs == (ALL_ONES, ALL_ONES, ALL_ONES):
+    if costs == (ALL_ONES, ALL_ONES, ALL_ONES) or (hint.frame_only and frame_best is None):
         decision.mode = NONE
-    elif costs[0] <= costs[1] and costs[0] <= costs[2]:
+    elif hint.frame_only or (costs[0] <= costs[1] and costs[0] <= costs[2]):
         decision.mode = FRAME
         fy = int(FRAME_OFFSETS_Y[frame_best[0]])
         dx = int(OFFSETS_X[frame_best[1]])
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 18:27:58.446524469 +0000
+++ b/model/test_model.py	2026-12-25 18:30:49.120171940 +0000
@@ -4,7 +4,7 @@
 import numpy as np
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, Config, Decision, Hint, bits, lowest,
+from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, NONE, Config, Decision, Hint, bits, lowest,
                        differential_valid, dual_prime_prediction, half_pel_block, search, wrap,
                        DIFFERENTIALS)
 
@@ -199,6 +199,47 @@
     check("dual-prime differential (0, 0) cheapest", decision.dp_cost, 512 + 16)
 
 
+# FRAME ONLY
+
+def test_frame_only_hint():
+    check("frame_only is hint bit 22", Hint(frame_only=True).word, 1 << 22 | 1 << 21)
+    check("bit 22 read", Hint.from_word(1 << 22).frame_only, True)
+    check("bits 31:23 ignored", Hint.from_word(0xFF80_0000), Hint(top_field_first=False))
+
+
+def test_frame_only():
+    config = Config(lambda_=4, f_code_h=4, f_code_v=4, width=45, height=36)
+    current = current_block(field_with(126, 103, 104), field_with(126, 103, 104))
+    plain = search(flat_window(100, 104), current, Hint(dual_prime=True), config, 10, 10, [(0, 0), (0, 0)])
+    only = search(flat_window(100, 104), current, Hint(dual_prime=True, frame_only=True), config, 10, 10,
+                  [(0, 0), (0, 0)])
+    check("cheaper field without the bit", plain.mode, FIELD)
+    check("frame_only: frame", (only.mode, only.sel0, only.v1x, only.v1y), (FRAME, 0, 0, 0))
+    check("frame_only: costs as found", (only.frame_cost, only.field_cost, only.dp_cost),
+          (plain.frame_cost, plain.field_cost, plain.dp_cost))
+    check("frame_only: predictors follow the frame vector", only.predictors_after(),
+          [(only.v0x, only.v0y), (only.v0x, only.v0y)])
+
+    # vertical f_code 1 and hy 8 leave no frame offset valid, and field offsets from dy -1 down
+    config = Config(lambda_=4, f_code_h=4, f_code_v=1, width=45, height=36)
+    window = flat_window(100, 104)
+    window[:, 4:8] = 90
+    current = np.full((16, 16), 90, dtype=np.uint8)
+    hint = Hint(hy=8, dual_prime=True)
+    plain = search(window, current, hint, config, 10, 10, [(0, 0), (0, 0)])
+    only = search(window, current, Hint(hy=8, dual_prime=True, frame_only=True), config, 10, 10,
+                  [(0, 0), (0, 0)])
+    check("no frame candidate, field valid", (plain.frame_cost, plain.mode != NONE), (ALL_ONES, True))
+    check("no frame candidate, field offsets", plain.off0y <= -1 and plain.off1y <= -1, True)
+    check("frame_only without a frame candidate: none", only.mode, NONE)
+    check("frame_only without a frame candidate: costs as found",
+          (only.frame_cost, only.field_cost, only.dp_cost, only.dp_evaluated),
+          (plain.frame_cost, plain.field_cost, plain.dp_cost, plain.dp_evaluated))
+    check("frame_only without a frame candidate: mode and costs alone", only.pack() & ~(((1 << 51) - 1) << 56),
+          NONE)
+    check("frame_only without a frame candidate: predictors cleared", only.predictors_after(), [(0, 0), (0, 0)])
+
+
 # RECORD
 
 def test_record_packing():
