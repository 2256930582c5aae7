diff -ruN a/rtl/mdu_cost.v b/rtl/mdu_cost.v
--- a/rtl/mdu_cost.v
+++ b/rtl/mdu_cost.v
@@ -351,9 +351,9 @@
 
     // LANES
     wire [17*LANES-1:0] field_group_cost;
-    wire [11*LANES-1:0] field_group_id;
+    wire [17*LANES-1:0] field_group_id;
     wire [17*LANES-1:0] frame_group_cost;
-    wire [11*LANES-1:0] frame_group_id;
+    wire [17*LANES-1:0] frame_group_id;
     wire [17*LANES-1:0] parity_group_cost;
     wire [16*LANES-1:0] parity_group_id;
 
@@ -374,10 +374,12 @@
             reg  [15:0]        frame_sad_1;
             reg                field_ok_2;
             reg  [12:0]        field_hproduct_2;
+            reg  [5:0]         field_bits_2;
             reg  [15:0]        field_sad_2;
             reg                frame_ok_2;
             reg                parity_ok_2;
             reg  [12:0]        frame_hproduct_2;
+            reg  [5:0]         frame_bits_2;
             reg  [5:0]         parity_bits_2;
             reg  [15:0]        frame_sad_2;
             wire [5:0]         field_dx_2;
@@ -417,10 +419,12 @@
             always @(posedge clk) begin
                 field_ok_2       <= field_ok_1 & field_row_ok_1;
                 field_hproduct_2 <= lambda * field_hbits_1;
+                field_bits_2     <= field_hbits_1 + field_vbits_1;
                 field_sad_2      <= field_sad_1;
                 frame_ok_2       <= frame_ok_1 & frame_row_ok_1;
                 parity_ok_2      <= frame_ok_1 & parity_row_ok_1;
                 frame_hproduct_2 <= lambda * frame_hbits_1;
+                frame_bits_2     <= frame_hbits_1 + frame_vbits_1;
                 parity_bits_2    <= frame_hbits_1 + parity_vbits_1;
                 frame_sad_2      <= frame_sad_1;
             end
@@ -433,21 +437,35 @@
             assign parity_sum = {1'b0, frame_sad_2} + {4'b0000, frame_hproduct_2} + {4'b0000, parity_vproduct_2};
 
             assign field_group_cost[17*lane +: 17]  = field_ok_2 ? field_sum : NO_COST;
-            assign field_group_id[11*lane +: 11]    = {field_ref_2, field_dy_2, field_dx_2};
+            assign field_group_id[17*lane +: 17]    = {field_bits_2, field_ref_2, field_dy_2, field_dx_2};
             assign frame_group_cost[17*lane +: 17]  = frame_ok_2 ? frame_sum : NO_COST;
-            assign frame_group_id[11*lane +: 11]    = {frame_fy_2, frame_dx_2};
+            assign frame_group_id[17*lane +: 17]    = {frame_bits_2, frame_fy_2, frame_dx_2};
             assign parity_group_cost[17*lane +: 17] = parity_ok_2 ? parity_sum : NO_COST;
             assign parity_group_id[16*lane +: 16]   = {parity_bits_2, frame_fy_2[4:1], frame_dx_2};
         end
     endgenerate
 
     // FIELD, FRAME AND SAME-PARITY TRACKERS
+    // The field and frame ids carry the candidate's vector bits above the offsets.
     wire [16:0] parity_cost;
     wire [15:0] parity_id;
+    /* verilator lint_off UNUSEDSIGNAL */
+    wire [16:0] top_tracked;
+    wire [16:0] bottom_tracked;
+    wire [16:0] frame_tracked;
+    wire [6:0]  dual_tracked;
+    /* verilator lint_on UNUSEDSIGNAL */
+
+    assign top_id    = top_tracked[10:0];
+    assign bottom_id = bottom_tracked[10:0];
+    assign frame_id  = frame_tracked[10:0];
+    assign dual_id   = dual_tracked[3:0];
 
     mdu_tracker #(
-        .LANES    (LANES),
-        .ID_WIDTH (11)
+        .LANES      (LANES),
+        .ID_WIDTH   (17),
+        .BITS_LOW   (11),
+        .BITS_WIDTH (6)
     ) u_top_tracker (
         .clk         (clk),
         .rst_n       (rst_n),
@@ -457,12 +475,14 @@
         .group_cost  (field_group_cost),
         .group_id    (field_group_id),
         .best_cost   (top_cost),
-        .best_id     (top_id)
+        .best_id     (top_tracked)
     );
 
     mdu_tracker #(
-        .LANES    (LANES),
-        .ID_WIDTH (11)
+        .LANES      (LANES),
+        .ID_WIDTH   (17),
+        .BITS_LOW   (11),
+        .BITS_WIDTH (6)
     ) u_bottom_tracker (
         .clk         (clk),
         .rst_n       (rst_n),
@@ -472,12 +492,14 @@
         .group_cost  (field_group_cost),
         .group_id    (field_group_id),
         .best_cost   (bottom_cost),
-        .best_id     (bottom_id)
+        .best_id     (bottom_tracked)
     );
 
     mdu_tracker #(
-        .LANES    (LANES),
-        .ID_WIDTH (11)
+        .LANES      (LANES),
+        .ID_WIDTH   (17),
+        .BITS_LOW   (11),
+        .BITS_WIDTH (6)
     ) u_frame_tracker (
         .clk         (clk),
         .rst_n       (rst_n),
@@ -487,12 +509,14 @@
         .group_cost  (frame_group_cost),
         .group_id    (frame_group_id),
         .best_cost   (frame_cost),
-        .best_id     (frame_id)
+        .best_id     (frame_tracked)
     );
 
     mdu_tracker #(
-        .LANES    (LANES),
-        .ID_WIDTH (16)
+        .LANES      (LANES),
+        .ID_WIDTH   (16),
+        .BITS_LOW   (10),
+        .BITS_WIDTH (6)
     ) u_parity_tracker (
         .clk         (clk),
         .rst_n       (rst_n),
@@ -613,7 +637,9 @@
     wire [16:0] dual_sum_1;
     wire [16:0] dual_sum_2;
     wire [50:0] dual_group_cost;
-    wire [11:0] dual_group_id;
+    wire [2:0]  dual_center_bits;
+    wire [2:0]  dual_side_bits;
+    wire [20:0] dual_group_id;
 
     assign dual_row            = dp_dmy[1] ? 2'd0 : (dp_dmy[0] ? 2'd2 : 2'd1);
     assign dual_row_ok         = y_top_ok[dual_row] & y_bottom_ok[dual_row];
@@ -627,11 +653,16 @@
     assign dual_group_cost = {dual_lane_ok[2] ? dual_sum_2 : NO_COST,
                               dual_lane_ok[1] ? dual_sum_1 : NO_COST,
                               dual_lane_ok[0] ? dual_sum_0 : NO_COST};
-    assign dual_group_id   = {dp_dmy, 2'b01, dp_dmy, 2'b00, dp_dmy, 2'b11};
+    // b(dmx) + b(dmy) of each lane, dmy being nonzero where dp_dmy[0] is set
+    assign dual_center_bits = 3'd2 + {2'b00, dp_dmy[0]};
+    assign dual_side_bits   = 3'd3 + {2'b00, dp_dmy[0]};
+    assign dual_group_id    = {dual_side_bits, dp_dmy, 2'b01, dual_center_bits, dp_dmy, 2'b00, dual_side_bits, dp_dmy, 2'b11};
 
     mdu_tracker #(
-        .LANES    (3),
-        .ID_WIDTH (4)
+        .LANES      (3),
+        .ID_WIDTH   (7),
+        .BITS_LOW   (4),
+        .BITS_WIDTH (3)
     ) u_dual_tracker (
         .clk         (clk),
         .rst_n       (rst_n),
@@ -641,7 +672,7 @@
         .group_cost  (dual_group_cost),
         .group_id    (dual_group_id),
         .best_cost   (dual_cost),
-        .best_id     (dual_id)
+        .best_id     (dual_tracked)
     );
 
 endmodule
diff -ruN a/rtl/mdu_tracker.v b/rtl/mdu_tracker.v
--- a/rtl/mdu_tracker.v
+++ b/rtl/mdu_tracker.v
@@ -1,7 +1,9 @@
-// Running minimum of candidate costs over one macroblock.
+// Running minimum of candidate costs over one macroblock, fewer vector bits first on equal cost.
 module mdu_tracker #(
-    parameter LANES    = 4,
-    parameter ID_WIDTH = 11
+    parameter LANES      = 4,
+    parameter ID_WIDTH   = 11,
+    parameter BITS_LOW   = 0,     // the candidate's vector bits within its id
+    parameter BITS_WIDTH = 6
 ) (
     input  wire                      clk,
     input  wire                      rst_n,
@@ -22,6 +24,10 @@
     reg  [LANES-1:0]         lane_wins;
     reg  [LANES-1:0]         lane_below_best;
     reg                      replace;
+    reg  [16:0]              lane_cost;
+    reg  [16:0]              other_cost;
+    reg  [BITS_WIDTH-1:0]    lane_bits;
+    reg  [BITS_WIDTH-1:0]    other_bits;
     reg  [16:0]              winner_cost;
     reg  [ID_WIDTH-1:0]      winner_id;
     integer                  i;
@@ -51,16 +57,25 @@
     end
 
     // LANE SELECTION
-    // All lane pairs are compared at once so that the fold stays one comparator deep.
+    // All lane pairs are compared at once so that the fold stays one comparator deep. Cost
+    // decides first and the vector bits only on equal cost.
+    wire [BITS_WIDTH-1:0] best_bits;
+
+    assign best_bits = best_id[BITS_LOW +: BITS_WIDTH];
+
     always @(*) begin
         for (i = 0; i < LANES; i = i + 1) begin
+            lane_cost          = input_cost[17*i +: 17];
+            lane_bits          = input_id[ID_WIDTH*i + BITS_LOW +: BITS_WIDTH];
             lane_wins[i]       = 1'b1;
-            lane_below_best[i] = input_cost[17*i +: 17] < best_cost;
+            lane_below_best[i] = (lane_cost < best_cost) | ((lane_cost == best_cost) & (lane_bits < best_bits));
             for (j = 0; j < LANES; j = j + 1) begin
-                if (j < i && !(input_cost[17*i +: 17] < input_cost[17*j +: 17])) begin
+                other_cost = input_cost[17*j +: 17];
+                other_bits = input_id[ID_WIDTH*j + BITS_LOW +: BITS_WIDTH];
+                if (j < i && !((lane_cost < other_cost) | ((lane_cost == other_cost) & (lane_bits < other_bits)))) begin
                     lane_wins[i] = 1'b0;
                 end
-                if (j > i && input_cost[17*j +: 17] < input_cost[17*i +: 17]) begin
+                if (j > i && ((other_cost < lane_cost) | ((other_cost == lane_cost) & (other_bits < lane_bits)))) begin
                     lane_wins[i] = 1'b0;
                 end
             end
