diff -ruN a/model/mdu_model.py b/model/mdu_model.py
--- a/model/mdu_model.py
+++ b/model/mdu_model.py
@@ -218,12 +218,13 @@
     return np.array(rows)
 
 
-def lowest(costs, valid):
-    """First lowest valid cost in evaluation (C) order, as a tracker keeps it."""
+def lowest(costs, valid, bits):
+    """First valid candidate in evaluation (C) order with the lowest cost, and fewest bits on equal cost."""
     valid = np.broadcast_to(valid, costs.shape)
     if not valid.any():
         return ALL_ONES, None
-    index = int(np.argmin(np.where(valid, costs, np.iinfo(np.int64).max)))
+    key = costs * 64 + np.broadcast_to(bits, costs.shape)
+    index = int(np.argmin(np.where(valid, key, np.iinfo(np.int64).max)))
     return int(costs.flat[index]), np.unravel_index(index, costs.shape)
 
 
@@ -317,14 +318,14 @@
     bits_x1 = bits(vx - p1x, config.f_code_h)
     top_bits = bits_x0[None, :] + bits(field_vy - (p0y >> 1), config.f_code_v)[:, None] + 1
     bottom_bits = bits_x1[None, :] + bits(field_vy - (p1y >> 1), config.f_code_v)[:, None] + 1
-    top_cost, top = lowest(sads[0] + lambda_ * top_bits[None], field_ok[None])
-    bottom_cost, bottom = lowest(sads[1] + lambda_ * bottom_bits[None], field_ok[None])
+    top_cost, top = lowest(sads[0] + lambda_ * top_bits[None], field_ok[None], top_bits[None])
+    bottom_cost, bottom = lowest(sads[1] + lambda_ * bottom_bits[None], field_ok[None], bottom_bits[None])
 
     # frame and same-parity trackers
     frame_bits = bits_x0[None, :] + bits(frame_vy - p0y, config.f_code_v)[:, None]
-    frame_cost, frame_best = lowest(frame + lambda_ * frame_bits, frame_ok)
+    frame_cost, frame_best = lowest(frame + lambda_ * frame_bits, frame_ok, frame_bits)
     base_bits = bits_x0[None, :] + bits(base_vy - (p0y >> 1), config.f_code_v)[:, None]
-    _, same_parity = lowest(frame[8:] + lambda_ * base_bits, same_parity_ok)
+    _, same_parity = lowest(frame[8:] + lambda_ * base_bits, same_parity_ok, base_bits)
 
     decision = Decision(frame_cost=frame_cost)
     if top is not None and bottom is not None:
@@ -332,6 +333,7 @@
 
     # dual-prime tracker
     dp_best = None
+    dp_best_bits = 0
     if hint.dual_prime and same_parity is not None:
         decision.dp_evaluated = True
         bx = int(OFFSETS_X[same_parity[1]])
@@ -347,11 +349,13 @@
             prediction = dual_prime_prediction(window, hint, (bx, by), differential,
                                                hint.top_field_first)
             sad = int(np.abs(fields - prediction).sum())
-            cost = sad + base_cost + lambda_ * (differential_bits(differential[0])
-                                                + differential_bits(differential[1]))
-            if dp_best is None or cost < decision.dp_cost:
+            differential_cost_bits = differential_bits(differential[0]) + differential_bits(differential[1])
+            cost = sad + base_cost + lambda_ * differential_cost_bits
+            if (dp_best is None or cost < decision.dp_cost
+                    or (cost == decision.dp_cost and differential_cost_bits < dp_best_bits)):
                 decision.dp_cost = cost
                 dp_best = differential
+                dp_best_bits = differential_cost_bits
 
     # mode choice
     costs = (decision.frame_cost, decision.field_cost, decision.dp_cost)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,7 +4,7 @@
 import numpy as np
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, Config, Decision, Hint, bits,
+from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, Config, Decision, Hint, bits, lowest,
                        differential_valid, dual_prime_prediction, half_pel_block, search, wrap,
                        DIFFERENTIALS)
 
@@ -134,14 +134,19 @@
 def test_ties():
     flat = np.full((16, 16), 100, dtype=np.uint8)
     decision = decide(flat_window(100, 100), flat, lambda_=0)
-    check("all equal: frame wins, first odd offset", (decision.mode, decision.off0x, decision.off0y),
-          (FRAME, -16, -7))
-    check("all equal: first base at the window corner", decision.base, (-16, -4))
+    check("all equal: frame wins, fewest bits at the zero vector", (decision.mode, decision.off0x, decision.off0y),
+          (FRAME, 0, 0))
+    check("all equal: base with the fewest bits", decision.base, (0, 0))
     check("all equal: costs", (decision.frame_cost, decision.field_cost, decision.dp_cost),
-          (0, 0, ALL_ONES))
+          (0, 0, 0))
 
     decision = decide(flat_window(100, 100), flat, lambda_=0, column=0, row=0)
-    check("all equal at the corner: first valid offset", (decision.off0x, decision.off0y), (0, 1))
+    check("all equal at the corner: valid offset with the fewest bits", (decision.off0x, decision.off0y), (0, 0))
+
+    costs = np.array([[130, 124, 124, 124]])
+    candidate_bits = np.array([[1, 9, 6, 6]])
+    check("equal cost: fewer bits, then the earlier", lowest(costs, np.ones_like(costs, dtype=bool), candidate_bits),
+          (124, (0, 2)))
 
     current = np.full((16, 16), 102, dtype=np.uint8)
     decision = decide(flat_window(100, 104), current, lambda_=0, column=0, row=0)
