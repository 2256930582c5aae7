diff --git a/rtl/mdu.v b/rtl/mdu.v
index 6fe8e35..3fc21c0 100644
--- a/rtl/mdu.v
+++ b/rtl/mdu.v
@@ -45,10 +45,14 @@ module mdu #(
     assign scan_out = 9'd0;
 
     // RESETS
-    wire core_rst_n;
-    wire apb_rst_n;
+    // Core regions: loader and current store, window, sequencer with aligner and dual-prime datapath, lanes with
+    // combiner, cost unit, decision unit and configuration receiver.
+    wire [6:0] core_rst_n;
+    wire       apb_rst_n;
 
-    mdu_reset_sync u_core_reset (
+    mdu_reset_sync #(
+        .REGIONS (7)
+    ) u_core_reset (
         .clk        (clk),
         .rst_n      (rst_n),
         .test_mode  (test_mode),
@@ -94,7 +98,7 @@ module mdu #(
         .LANES (LANES)
     ) u_search (
         .clk              (clk),
-        .rst_n            (core_rst_n),
+        .rst_n            (core_rst_n[3:0]),
         .scan_en          (scan_en),
         .win_valid        (win_valid),
         .win_data         (win_data),
@@ -160,7 +164,7 @@ module mdu #(
         .LANES (LANES)
     ) u_cost (
         .clk                  (clk),
-        .rst_n                (core_rst_n),
+        .rst_n                (core_rst_n[4]),
         .test_enable          (scan_en),
         .mb_start             (mb_start),
         .hint_hx              (mb_hint[9:0]),
@@ -218,7 +222,7 @@ module mdu #(
 
     mdu_decide u_decide (
         .clk            (clk),
-        .rst_n          (core_rst_n),
+        .rst_n          (core_rst_n[5]),
         .test_enable    (scan_en),
         .mb_start       (mb_start),
         .mb_hint        (mb_hint[19:0]),
@@ -266,7 +270,7 @@ module mdu #(
 
     mdu_config u_config (
         .clk                (clk),
-        .rst_n              (core_rst_n),
+        .rst_n              (core_rst_n[6]),
         .test_enable        (scan_en),
         .config_request     (config_request),
         .config_holding     (config_holding),
diff --git a/rtl/mdu_align.v b/rtl/mdu_align.v
index d43c7cf..ddfdf46 100644
--- a/rtl/mdu_align.v
+++ b/rtl/mdu_align.v
@@ -7,8 +7,8 @@ module mdu_align #(
 
     // span
     input  wire                    window_load,
-    input  wire                    window_field,
-    input  wire [4:0]              window_shift,    // start column modulo 32
+    input  wire [7:0]              window_field,    // one copy for each 32-bit slice
+    input  wire [19:0]             window_shift,    // start column modulo 32, four copies
     input  wire [255:0]            top_data,
     input  wire [255:0]            bottom_data,
 
@@ -36,21 +36,23 @@ module mdu_align #(
     // Bank b holds the window words w with w mod 4 = b, so pel x of the window sits at ring
     // position x mod 32 and the span is a rotation of the ring by the start column.
     always @(*) begin
-        ring = window_field ? bottom_data : top_data;
         for (pel = 0; pel < 32; pel = pel + 1) begin
-            rotate16[pel*8 +: 8] = window_shift[4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
+            ring[pel*8 +: 8] = window_field[pel / 4] ? bottom_data[pel*8 +: 8] : top_data[pel*8 +: 8];
+        end
+        for (pel = 0; pel < 32; pel = pel + 1) begin
+            rotate16[pel*8 +: 8] = window_shift[(pel / 8)*5 + 4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
         end
         for (pel = 0; pel < PELS + 7; pel = pel + 1) begin
-            rotate8[pel*8 +: 8] = window_shift[3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
+            rotate8[pel*8 +: 8] = window_shift[(pel / 8)*5 + 3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
         end
         for (pel = 0; pel < PELS + 3; pel = pel + 1) begin
-            rotate4[pel*8 +: 8] = window_shift[2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
+            rotate4[pel*8 +: 8] = window_shift[(pel / 8)*5 + 2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
         end
         for (pel = 0; pel < PELS + 1; pel = pel + 1) begin
-            rotate2[pel*8 +: 8] = window_shift[1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
+            rotate2[pel*8 +: 8] = window_shift[(pel / 8)*5 + 1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
         end
         for (pel = 0; pel < PELS; pel = pel + 1) begin
-            rotate1[pel*8 +: 8] = window_shift[0] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
+            rotate1[pel*8 +: 8] = window_shift[(pel / 8)*5] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
         end
     end
 
diff --git a/rtl/mdu_apb.v b/rtl/mdu_apb.v
index 708cf17..dbe0a69 100644
--- a/rtl/mdu_apb.v
+++ b/rtl/mdu_apb.v
@@ -28,7 +28,7 @@ module mdu_apb (
     input  wire        core_alive
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4d445503;
+    localparam [31:0] BLOCK_ID = 32'h4d445504;
 
     // ACCESS DECODE
     // The access phase always follows with apb_pready high, including after a setup phase
diff --git a/rtl/mdu_combine.v b/rtl/mdu_combine.v
index 8ff6c27..bce28a0 100644
--- a/rtl/mdu_combine.v
+++ b/rtl/mdu_combine.v
@@ -46,9 +46,9 @@ module mdu_combine #(
     reg                   capture;
     reg  [16*LANES-1:0]   hold_sad;
     wire                  second_word;
-    wire                  second_capture;
     wire                  interface_clk;
     wire                  index_clk;
+    wire                  hold_clk;
     integer               lane;
 
     wire [7:0] fetch_index = hold_fetch_even ? even_index : odd_index;
@@ -103,11 +103,24 @@ module mdu_combine #(
 
     mdu_clock_gate u_gate (
         .clk         (clk),
-        .enable      (hold_store | hold_fetch | second_word | capture | second_capture | frame_group),
+        .enable      (hold_store | hold_fetch | second_word | frame_group),
         .test_enable (scan_en),
         .gated_clk   (interface_clk)
     );
 
+    // HOLD READ REGISTERS
+    // The macro's data out goes straight to plain flops, clocked only when a read is captured.
+    mdu_clock_gate u_hold_gate (
+        .clk         (clk),
+        .enable      (capture),
+        .test_enable (scan_en),
+        .gated_clk   (hold_clk)
+    );
+
+    always @(posedge hold_clk) begin
+        hold_low <= read_data;
+    end
+
     // HOLD MEMORY
     mdu_sram_256x64 u_hold (
         .clk        (clk),
@@ -122,7 +135,6 @@ module mdu_combine #(
         if (WORDS == 1) begin : g_one_word
 
             assign second_word = 1'b0;
-            assign second_capture = 1'b0;
 
             always @(posedge interface_clk) begin
                 if (hold_store | hold_fetch) begin
@@ -131,9 +143,6 @@ module mdu_combine #(
                 if (hold_store) begin
                     memory_data <= field_sad;
                 end
-                if (capture) begin
-                    hold_low <= read_data;
-                end
             end
 
             always @(*) begin
@@ -148,9 +157,9 @@ module mdu_combine #(
             reg  [16*LANES-65:0]    staging;
             reg  [16*LANES-65:0]    hold_high;
             reg                     capture_high;
+            wire                    hold_high_clk;
 
             assign second_word = word_pending;
-            assign second_capture = capture_high;
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
@@ -176,12 +185,17 @@ module mdu_combine #(
                 if (word_pending) begin
                     memory_data <= {{128-16*LANES{1'b0}}, staging};
                 end
-                if (capture) begin
-                    hold_low <= read_data;
-                end
-                if (capture_high) begin
-                    hold_high <= read_data[16*LANES-65:0];
-                end
+            end
+
+            mdu_clock_gate u_hold_high_gate (
+                .clk         (clk),
+                .enable      (capture_high),
+                .test_enable (scan_en),
+                .gated_clk   (hold_high_clk)
+            );
+
+            always @(posedge hold_high_clk) begin
+                hold_high <= read_data[16*LANES-65:0];
             end
 
             always @(*) begin
diff --git a/rtl/mdu_cost.v b/rtl/mdu_cost.v
index 673ae37..bab99aa 100644
--- a/rtl/mdu_cost.v
+++ b/rtl/mdu_cost.v
@@ -229,6 +229,12 @@ module mdu_cost #(
     end
 
     // GROUP CONTROL PIPELINE
+    // Stage 0 registers each group's differences, so every delay line below carries one cycle more.
+    reg        field_valid_0;
+    reg        frame_valid_0;
+    reg        frame_last_0;
+    reg        frame_last_6;
+    reg        mb_end_5;
     reg        field_valid_1;
     reg        field_valid_2;
     reg        frame_valid_1;
@@ -237,12 +243,19 @@ module mdu_cost #(
     reg        frame_last_2;
     reg        frame_last_3;
     reg        frame_last_4;
+    reg        frame_last_5;
     reg        mb_end_1;
     reg        mb_end_2;
     reg        mb_end_3;
+    reg        mb_end_4;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            field_valid_0 <= 1'b0;
+            frame_valid_0 <= 1'b0;
+            frame_last_0  <= 1'b0;
+            frame_last_6  <= 1'b0;
+            mb_end_5      <= 1'b0;
             field_valid_1 <= 1'b0;
             field_valid_2 <= 1'b0;
             frame_valid_1 <= 1'b0;
@@ -251,26 +264,61 @@ module mdu_cost #(
             frame_last_2  <= 1'b0;
             frame_last_3  <= 1'b0;
             frame_last_4  <= 1'b0;
+            frame_last_5  <= 1'b0;
             mb_end_1      <= 1'b0;
             mb_end_2      <= 1'b0;
             mb_end_3      <= 1'b0;
+            mb_end_4      <= 1'b0;
             costs_final   <= 1'b0;
         end else begin
-            field_valid_1 <= field_valid;
+            field_valid_0 <= field_valid;
+            frame_valid_0 <= frame_valid;
+            frame_last_0  <= frame_valid & frame_last;
+            field_valid_1 <= field_valid_0;
             field_valid_2 <= field_valid_1;
-            frame_valid_1 <= frame_valid;
+            frame_valid_1 <= frame_valid_0;
             frame_valid_2 <= frame_valid_1;
-            frame_last_1  <= frame_valid & frame_last;
+            frame_last_1  <= frame_last_0;
             frame_last_2  <= frame_last_1;
             frame_last_3  <= frame_last_2;
             frame_last_4  <= frame_last_3;
+            frame_last_5  <= frame_last_4;
+            frame_last_6  <= frame_last_5;
             mb_end_1      <= mb_end;
             mb_end_2      <= mb_end_1;
             mb_end_3      <= mb_end_2;
-            costs_final   <= mb_end_3;
+            mb_end_4      <= mb_end_3;
+            mb_end_5      <= mb_end_4;
+            costs_final   <= mb_end_5;
         end
     end
 
+    // FIELD GROUP, STAGE 0
+    reg                field_bottom_0;
+    reg                field_ref_0;
+    reg  [5:0]         field_dx0_0;
+    reg  [3:0]         field_dy_0;
+    reg  [12:0]        field_vdiff_0;
+    wire [11:0]        field_dy_input;
+    wire               field_0_clk;
+
+    assign field_dy_input = {{8{field_dy[3]}}, field_dy};
+
+    mdu_clock_gate u_field_0_gate (
+        .clk         (clk),
+        .enable      (field_valid),
+        .test_enable (test_enable),
+        .gated_clk   (field_0_clk)
+    );
+
+    always @(posedge field_0_clk) begin
+        field_bottom_0 <= field_bottom;
+        field_ref_0    <= field_ref;
+        field_dx0_0    <= field_dx0;
+        field_dy_0     <= field_dy;
+        field_vdiff_0  <= (field_bottom ? vbase_bottom : vbase_top) + {field_dy_input, 1'b0};
+    end
+
     // FIELD GROUP, STAGE 1
     reg                field_bottom_1;
     reg                field_ref_1;
@@ -279,15 +327,13 @@ module mdu_cost #(
     reg                field_row_ok_1;
     reg  [4:0]         field_vbits_1;
     wire signed [13:0] field_dy_wide;
-    wire [12:0]        field_vdiff;
     wire [4:0]         field_vbits;
     wire               field_1_clk;
 
-    assign field_dy_wide = {{10{field_dy[3]}}, field_dy};
-    assign field_vdiff   = (field_bottom ? vbase_bottom : vbase_top) + {field_dy_wide[11:0], 1'b0};
+    assign field_dy_wide = {{10{field_dy_0[3]}}, field_dy_0};
 
     mdu_bits u_field_vbits (
-        .diff  (field_vdiff),
+        .diff  (field_vdiff_0),
         .shift (shift_v),
         .bits  (field_vbits)
     );
@@ -295,16 +341,16 @@ module mdu_cost #(
     // Each group stage loads only with its own valid, which is all the trackers read.
     mdu_clock_gate u_field_1_gate (
         .clk         (clk),
-        .enable      (field_valid),
+        .enable      (field_valid_0),
         .test_enable (test_enable),
         .gated_clk   (field_1_clk)
     );
 
     always @(posedge field_1_clk) begin
-        field_bottom_1 <= field_bottom;
-        field_ref_1    <= field_ref;
-        field_dx0_1    <= field_dx0;
-        field_dy_1     <= field_dy;
+        field_bottom_1 <= field_bottom_0;
+        field_ref_1    <= field_ref_0;
+        field_dx0_1    <= field_dx0_0;
+        field_dy_1     <= field_dy_0;
         field_row_ok_1 <= (field_dy_wide >= dy_low) && (field_dy_wide <= dy_high);
         field_vbits_1  <= field_vbits + 5'd1;
     end
@@ -332,6 +378,30 @@ module mdu_cost #(
         field_vproduct_2 <= lambda * field_vbits_1;
     end
 
+    // FRAME GROUP, STAGE 0
+    reg  [5:0]         frame_dx0_0;
+    reg  [4:0]         frame_fy_0;
+    reg  [12:0]        frame_vdiff_0;
+    reg  [12:0]        parity_vdiff_0;
+    wire [12:0]        frame_fy_input;
+    wire               frame_0_clk;
+
+    assign frame_fy_input = {{8{frame_fy[4]}}, frame_fy};
+
+    mdu_clock_gate u_frame_0_gate (
+        .clk         (clk),
+        .enable      (frame_valid),
+        .test_enable (test_enable),
+        .gated_clk   (frame_0_clk)
+    );
+
+    always @(posedge frame_0_clk) begin
+        frame_dx0_0    <= frame_dx0;
+        frame_fy_0     <= frame_fy;
+        frame_vdiff_0  <= vbase_frame + {frame_fy_input[11:0], 1'b0};
+        parity_vdiff_0 <= vbase_top + frame_fy_input;
+    end
+
     // FRAME GROUP, STAGE 1
     reg                frame_even_1;
     reg  [5:0]         frame_dx0_1;
@@ -341,41 +411,37 @@ module mdu_cost #(
     reg  [4:0]         frame_vbits_1;
     reg  [4:0]         parity_vbits_1;
     wire signed [13:0] frame_fy_wide;
-    wire [12:0]        frame_vdiff;
-    wire [12:0]        parity_vdiff;
     wire [4:0]         frame_vbits;
     wire [4:0]         parity_vbits;
     wire               frame_1_clk;
 
-    assign frame_fy_wide = {{9{frame_fy[4]}}, frame_fy};
-    assign frame_vdiff   = vbase_frame + {frame_fy_wide[11:0], 1'b0};
-    assign parity_vdiff  = vbase_top + frame_fy_wide[12:0];
+    assign frame_fy_wide = {{9{frame_fy_0[4]}}, frame_fy_0};
 
     mdu_bits u_frame_vbits (
-        .diff  (frame_vdiff),
+        .diff  (frame_vdiff_0),
         .shift (shift_v),
         .bits  (frame_vbits)
     );
 
     mdu_bits u_parity_vbits (
-        .diff  (parity_vdiff),
+        .diff  (parity_vdiff_0),
         .shift (shift_v),
         .bits  (parity_vbits)
     );
 
     mdu_clock_gate u_frame_1_gate (
         .clk         (clk),
-        .enable      (frame_valid),
+        .enable      (frame_valid_0),
         .test_enable (test_enable),
         .gated_clk   (frame_1_clk)
     );
 
     always @(posedge frame_1_clk) begin
-        frame_even_1    <= ~frame_fy[0];
-        frame_dx0_1     <= frame_dx0;
-        frame_fy_1      <= frame_fy;
+        frame_even_1    <= ~frame_fy_0[0];
+        frame_dx0_1     <= frame_dx0_0;
+        frame_fy_1      <= frame_fy_0;
         frame_row_ok_1  <= (frame_fy_wide >= fy_low) && (frame_fy_wide <= fy_high);
-        parity_row_ok_1 <= ~frame_fy[0] && (frame_fy_wide >= ky_low) && (frame_fy_wide <= ky_high);
+        parity_row_ok_1 <= ~frame_fy_0[0] && (frame_fy_wide >= ky_low) && (frame_fy_wide <= ky_high);
         frame_vbits_1   <= frame_vbits;
         parity_vbits_1  <= parity_vbits;
     end
@@ -416,8 +482,12 @@ module mdu_cost #(
         for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
             wire signed [13:0] field_x;
             wire signed [13:0] frame_x;
-            wire [12:0]        field_hdiff;
-            wire [12:0]        frame_hdiff;
+            reg                field_in_0;
+            reg  [12:0]        field_hdiff_0;
+            reg  [15:0]        field_sad_0;
+            reg                frame_in_0;
+            reg  [12:0]        frame_hdiff_0;
+            reg  [15:0]        frame_sad_0;
             wire [4:0]         field_hbits;
             wire [4:0]         frame_hbits;
             reg                field_ok_1;
@@ -442,34 +512,45 @@ module mdu_cost #(
             wire [16:0]        frame_sum;
             wire [16:0]        parity_sum;
 
-            // stage 1: offsets, horizontal validity and motion-code bits
-            assign field_x     = {{8{field_dx0[5]}}, field_dx0} + lane;
-            assign frame_x     = {{8{frame_dx0[5]}}, frame_dx0} + lane;
-            assign field_hdiff = (field_bottom ? hbase_bottom : hbase_top) + {field_x[11:0], 1'b0};
-            assign frame_hdiff = hbase_top + {frame_x[11:0], 1'b0};
+            // stage 0: offsets, horizontal validity and differences
+            assign field_x = {{8{field_dx0[5]}}, field_dx0} + lane;
+            assign frame_x = {{8{frame_dx0[5]}}, frame_dx0} + lane;
+
+            always @(posedge field_0_clk) begin
+                field_in_0    <= field_lane_valid[lane] && (field_x >= x_low) && (field_x <= x_high);
+                field_hdiff_0 <= (field_bottom ? hbase_bottom : hbase_top) + {field_x[11:0], 1'b0};
+                field_sad_0   <= field_sad[16*lane +: 16];
+            end
+
+            always @(posedge frame_0_clk) begin
+                frame_in_0    <= frame_lane_valid[lane] && (frame_x >= x_low) && (frame_x <= x_high);
+                frame_hdiff_0 <= hbase_top + {frame_x[11:0], 1'b0};
+                frame_sad_0   <= frame_sad[16*lane +: 16];
+            end
 
+            // stage 1: motion-code bits
             mdu_bits u_field_hbits (
-                .diff  (field_hdiff),
+                .diff  (field_hdiff_0),
                 .shift (shift_h),
                 .bits  (field_hbits)
             );
 
             mdu_bits u_frame_hbits (
-                .diff  (frame_hdiff),
+                .diff  (frame_hdiff_0),
                 .shift (shift_h),
                 .bits  (frame_hbits)
             );
 
             always @(posedge field_1_clk) begin
-                field_ok_1    <= field_lane_valid[lane] && (field_x >= x_low) && (field_x <= x_high);
+                field_ok_1    <= field_in_0;
                 field_hbits_1 <= field_hbits;
-                field_sad_1   <= field_sad[16*lane +: 16];
+                field_sad_1   <= field_sad_0;
             end
 
             always @(posedge frame_1_clk) begin
-                frame_ok_1    <= frame_lane_valid[lane] && (frame_x >= x_low) && (frame_x <= x_high);
+                frame_ok_1    <= frame_in_0;
                 frame_hbits_1 <= frame_hbits;
-                frame_sad_1   <= frame_sad[16*lane +: 16];
+                frame_sad_1   <= frame_sad_0;
             end
 
             // stage 2: times lambda
@@ -597,8 +678,8 @@ module mdu_cost #(
             base_dx    <= 6'd0;
             base_dy    <= 4'd0;
         end else begin
-            base_valid <= frame_last_4;
-            if (frame_last_4) begin
+            base_valid <= frame_last_6;
+            if (frame_last_6) begin
                 base_run <= hint_dual_prime & (parity_cost != NO_COST);
                 base_dx  <= parity_id[5:0];
                 base_dy  <= parity_id[9:6];
@@ -607,7 +688,7 @@ module mdu_cost #(
     end
 
     // DUAL-PRIME PREPARATION
-    // The same-parity tracker is final with frame_last_4. The base loads then and the products
+    // The same-parity tracker is final with frame_last_6. The base loads then and the products
     // and positions with base_valid, long before the search can deliver its first differential.
     wire              dual_clk;
     reg signed [13:0] base_x;            // hx + bx
@@ -631,7 +712,7 @@ module mdu_cost #(
 
     mdu_clock_gate u_dual_gate (
         .clk         (clk),
-        .enable      (frame_last_4 | base_valid),
+        .enable      (frame_last_6 | base_valid),
         .test_enable (test_enable),
         .gated_clk   (dual_clk)
     );
diff --git a/rtl/mdu_decide.v b/rtl/mdu_decide.v
index d7faeb6..200d560 100644
--- a/rtl/mdu_decide.v
+++ b/rtl/mdu_decide.v
@@ -45,7 +45,7 @@ module mdu_decide (
     output reg  [127:0] dec_data,
     input  wire         dec_ready,
     output reg  [15:0]  records_taken,
-    output wire         boundary_taken  // a record on the window boundary leaves in this cycle
+    output wire         boundary_taken  // a record on the window boundary left in the cycle before
 );
 
     localparam [16:0] NO_COST = 17'h1ffff;
@@ -382,13 +382,29 @@ module mdu_decide (
     assign vertical_end   = (record_frame ? ((record_off0y == 5'd8) | (record_off0y == 5'h18))
                                           : ((record_off0y == 5'd4) | (record_off0y == 5'h1c)))
                           | (record_off1y == 4'd4) | (record_off1y == 4'hc);
-    assign boundary_taken = dec_valid & dec_ready & ~record_none & (horizontal_end | vertical_end);
+    // RECORD COUNTERS
+    // A flop at the port captures each taken record, so dec_ready reaches no counter or gate enable. The counts
+    // and the boundary flag follow one cycle late, which only the status reports see.
+    reg taken;
+    reg taken_boundary;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            taken          <= 1'b0;
+            taken_boundary <= 1'b0;
+        end else begin
+            taken          <= dec_valid & dec_ready;
+            taken_boundary <= dec_valid & dec_ready & ~record_none & (horizontal_end | vertical_end);
+        end
+    end
+
+    assign boundary_taken = taken_boundary;
 
     wire count_clk;
 
     mdu_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      ((dec_valid & dec_ready) | ~rst_n),
+        .enable      (taken | ~rst_n),
         .test_enable (test_enable),
         .gated_clk   (count_clk)
     );
diff --git a/rtl/mdu_dual_prime.v b/rtl/mdu_dual_prime.v
index 41ce8ef..75be3ba 100644
--- a/rtl/mdu_dual_prime.v
+++ b/rtl/mdu_dual_prime.v
@@ -6,8 +6,9 @@ module mdu_dual_prime (
 
     // opposite-parity line
     input  wire         opposite_load,
-    input  wire         opposite_field,
-    input  wire [4:0]   opposite_shift,    // start column modulo 32
+    input  wire [7:0]   opposite_top,      // opposite read of the top field, one copy for each slice
+    input  wire [7:0]   opposite_bottom,
+    input  wire [19:0]  opposite_shift,    // start column modulo 32, four copies
     input  wire         opposite_odd,      // vertical half-line
     input  wire         opposite_parity,   // horizontal half-pel of lane 0
     input  wire [255:0] top_data,
@@ -63,25 +64,25 @@ module mdu_dual_prime (
     // OPPOSITE-FIELD PEL SHIFTER
     // The ring is held at zero outside the opposite reads, so that the shifter does not follow
     // every search read. Only lines of opposite reads reach a valid lane.
-    wire top_opposite = opposite_load & ~opposite_field;
-    wire bottom_opposite = opposite_load & opposite_field;
-
     always @(*) begin
-        ring = (top_data & {256{top_opposite}}) | (bottom_data & {256{bottom_opposite}});
         for (pel = 0; pel < 32; pel = pel + 1) begin
-            rotate16[pel*8 +: 8] = opposite_shift[4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
+            ring[pel*8 +: 8] = (top_data[pel*8 +: 8] & {8{opposite_top[pel / 4]}})
+                             | (bottom_data[pel*8 +: 8] & {8{opposite_bottom[pel / 4]}});
+        end
+        for (pel = 0; pel < 32; pel = pel + 1) begin
+            rotate16[pel*8 +: 8] = opposite_shift[(pel / 8)*5 + 4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
         end
         for (pel = 0; pel < 25; pel = pel + 1) begin
-            rotate8[pel*8 +: 8] = opposite_shift[3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
+            rotate8[pel*8 +: 8] = opposite_shift[(pel / 8)*5 + 3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
         end
         for (pel = 0; pel < 21; pel = pel + 1) begin
-            rotate4[pel*8 +: 8] = opposite_shift[2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
+            rotate4[pel*8 +: 8] = opposite_shift[(pel / 8)*5 + 2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
         end
         for (pel = 0; pel < 19; pel = pel + 1) begin
-            rotate2[pel*8 +: 8] = opposite_shift[1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
+            rotate2[pel*8 +: 8] = opposite_shift[(pel / 8)*5 + 1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
         end
         for (pel = 0; pel < 18; pel = pel + 1) begin
-            rotate1[pel*8 +: 8] = opposite_shift[0] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
+            rotate1[pel*8 +: 8] = opposite_shift[(pel / 8)*5] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
         end
     end
 
diff --git a/rtl/mdu_reset_sync.v b/rtl/mdu_reset_sync.v
index 241f790..92014fb 100644
--- a/rtl/mdu_reset_sync.v
+++ b/rtl/mdu_reset_sync.v
@@ -1,9 +1,11 @@
-// Reset synchronizer with asynchronous assertion and two-stage release.
-module mdu_reset_sync (
-    input  wire clk,
-    input  wire rst_n,
-    input  wire test_mode,
-    output wire sync_rst_n
+// Reset synchronizer with asynchronous assertion, two-stage release and optional regional reset flops.
+module mdu_reset_sync #(
+    parameter REGIONS = 0    // 0 drives the synchronizer's output directly
+) (
+    input  wire                                  clk,
+    input  wire                                  rst_n,
+    input  wire                                  test_mode,
+    output wire [(REGIONS > 0 ? REGIONS : 1)-1:0] sync_rst_n
 );
 
     reg stage1;
@@ -20,6 +22,25 @@ module mdu_reset_sync (
     end
 
     // scan controls the reset directly from the pin
-    assign sync_rst_n = test_mode ? rst_n : stage2;
+    generate
+        if (REGIONS == 0) begin : g_direct
+            assign sync_rst_n = test_mode ? rst_n : stage2;
+        end else begin : g_regions
+            // REGIONAL RESET FLOPS
+            // One flop per region takes the release a cycle later, so that each region's reset net starts from
+            // a flop placed among its loads. Test mode bypasses each of them, as it does the synchronizer.
+            reg [REGIONS-1:0] region;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    region <= {REGIONS{1'b0}};
+                end else begin
+                    region <= {REGIONS{stage2}};
+                end
+            end
+
+            assign sync_rst_n = test_mode ? {REGIONS{rst_n}} : region;
+        end
+    endgenerate
 
 endmodule
diff --git a/rtl/mdu_search.v b/rtl/mdu_search.v
index c1cf846..afd9dbe 100644
--- a/rtl/mdu_search.v
+++ b/rtl/mdu_search.v
@@ -3,7 +3,7 @@ module mdu_search #(
     parameter LANES = 4
 ) (
     input  wire                clk,
-    input  wire                rst_n,
+    input  wire [3:0]          rst_n,           // loader and current store, window, sequencer, lanes
     input  wire                scan_en,
 
     // input streams
@@ -85,17 +85,18 @@ module mdu_search #(
     wire [2:0]       current_line;
     wire [127:0]     current_row;
     wire             window_load;
-    wire             window_field;
-    wire [4:0]       window_shift;
+    wire [7:0]       window_field;
+    wire [19:0]      window_shift;
     wire             current_load;
     wire [PELS*8-1:0] aligned;
     wire [127:0]     current;
     wire [LANES-1:0] lane_valid;
     wire             lane_first;
-    wire             lane_dual_prime;
+    wire [2:0]       lane_select;
     wire             opposite_load;
-    wire             opposite_field;
-    wire [4:0]       opposite_shift;
+    wire [7:0]       opposite_top;
+    wire [7:0]       opposite_bottom;
+    wire [19:0]      opposite_shift;
     wire             opposite_odd;
     wire             opposite_parity;
     wire [383:0]     prediction;
@@ -112,7 +113,7 @@ module mdu_search #(
     // INPUTS
     mdu_loader u_loader (
         .clk             (clk),
-        .rst_n           (rst_n),
+        .rst_n           (rst_n[0]),
         .scan_en         (scan_en),
         .win_valid       (win_valid),
         .win_data        (win_data),
@@ -150,7 +151,7 @@ module mdu_search #(
         .LANES (LANES)
     ) u_sequencer (
         .clk              (clk),
-        .rst_n            (rst_n),
+        .rst_n            (rst_n[2]),
         .scan_en          (scan_en),
         .start_allowed    (start_allowed),
         .base_valid       (base_valid),
@@ -185,9 +186,10 @@ module mdu_search #(
         .current_line     (current_line),
         .lane_valid       (lane_valid),
         .lane_first       (lane_first),
-        .lane_dual_prime  (lane_dual_prime),
+        .lane_select      (lane_select),
         .opposite_load    (opposite_load),
-        .opposite_field   (opposite_field),
+        .opposite_top     (opposite_top),
+        .opposite_bottom  (opposite_bottom),
         .opposite_shift   (opposite_shift),
         .opposite_odd     (opposite_odd),
         .opposite_parity  (opposite_parity),
@@ -212,7 +214,7 @@ module mdu_search #(
     // STORES
     mdu_window u_window (
         .clk            (clk),
-        .rst_n          (rst_n),
+        .rst_n          (rst_n[1]),
         .scan_en        (scan_en),
         .read_buffer    (window_buffer),
         .top_read       (read_top),
@@ -237,7 +239,7 @@ module mdu_search #(
 
     mdu_current u_current (
         .clk           (clk),
-        .rst_n         (rst_n),
+        .rst_n         (rst_n[0]),
         .scan_en       (scan_en),
         .store_write   (store_write),
         .store_buffer  (store_buffer),
@@ -277,14 +279,14 @@ module mdu_search #(
             wire [127:0] window_row;
 
             if (lane < 3) begin : g_shared
-                assign window_row = lane_dual_prime ? prediction[lane*128 +: 128] : aligned[lane*8 +: 128];
+                assign window_row = lane_select[lane] ? prediction[lane*128 +: 128] : aligned[lane*8 +: 128];
             end else begin : g_search
                 assign window_row = aligned[lane*8 +: 128];
             end
 
             mdu_lane u_lane (
                 .clk         (clk),
-                .rst_n       (rst_n),
+                .rst_n       (rst_n[3]),
                 .scan_en     (scan_en),
                 .row_valid   (lane_valid[lane]),
                 .row_first   (lane_first),
@@ -300,7 +302,7 @@ module mdu_search #(
         .LANES (LANES)
     ) u_combine (
         .clk              (clk),
-        .rst_n            (rst_n),
+        .rst_n            (rst_n[3]),
         .scan_en          (scan_en),
         .mb_start         (mb_start),
         .hold_store       (hold_store),
@@ -323,10 +325,11 @@ module mdu_search #(
     // DUAL-PRIME
     mdu_dual_prime u_dual_prime (
         .clk             (clk),
-        .rst_n           (rst_n),
+        .rst_n           (rst_n[2]),
         .scan_en         (scan_en),
         .opposite_load   (opposite_load),
-        .opposite_field  (opposite_field),
+        .opposite_top    (opposite_top),
+        .opposite_bottom (opposite_bottom),
         .opposite_shift  (opposite_shift),
         .opposite_odd    (opposite_odd),
         .opposite_parity (opposite_parity),
diff --git a/rtl/mdu_sequencer.v b/rtl/mdu_sequencer.v
index 93723ff..b883dbf 100644
--- a/rtl/mdu_sequencer.v
+++ b/rtl/mdu_sequencer.v
@@ -42,20 +42,21 @@ module mdu_sequencer #(
 
     // alignment network
     output wire             window_load,
-    output wire             window_field,
-    output wire [4:0]       window_shift,
+    output reg  [7:0]       window_field,     // one copy for each 32-bit slice of the ring
+    output reg  [19:0]      window_shift,     // four copies of the start column
     output wire             current_load,
     output wire [2:0]       current_line,
 
     // lanes
     output reg  [LANES-1:0] lane_valid,
     output reg              lane_first,
-    output reg              lane_dual_prime,
+    output reg  [2:0]       lane_select,      // dual-prime rows, one copy for each of lanes 0 to 2
 
     // dual-prime
     output wire             opposite_load,
-    output wire             opposite_field,
-    output wire [4:0]       opposite_shift,
+    output reg  [7:0]       opposite_top,     // opposite read of the top field, one copy for each slice
+    output reg  [7:0]       opposite_bottom,
+    output reg  [19:0]      opposite_shift,   // four copies
     output wire             opposite_odd,
     output reg              opposite_parity,
     output reg              sweep_done,
@@ -126,13 +127,14 @@ module mdu_sequencer #(
     reg              store_held;
     reg  [LANES-1:0] row_lanes;
 
+    reg              lane_dual_prime;
     reg  [2:0]       read_valid_pipe;
-    reg  [2:0]       read_field_pipe;
-    reg  [14:0]      read_shift_pipe;
+    reg  [1:0]       read_field_pipe;
+    reg  [9:0]       read_shift_pipe;
     reg  [2:0]       opposite_valid_pipe;
-    reg  [2:0]       opposite_field_pipe;
+    reg  [1:0]       opposite_field_pipe;
     reg  [2:0]       opposite_odd_pipe;
-    reg  [14:0]      opposite_shift_pipe;
+    reg  [9:0]       opposite_shift_pipe;
     reg  [2:0]       load_valid_pipe;
     reg  [11:0]      load_slot_pipe;
     reg  [2:0]       row_valid_pipe;
@@ -494,12 +496,17 @@ module mdu_sequencer #(
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             read_valid_pipe <= 3'd0;
-            read_field_pipe <= 3'd0;
-            read_shift_pipe <= 15'd0;
+            read_field_pipe <= 2'd0;
+            read_shift_pipe <= 10'd0;
+            window_field <= 8'd0;
+            window_shift <= 20'd0;
             opposite_valid_pipe <= 3'd0;
-            opposite_field_pipe <= 3'd0;
+            opposite_field_pipe <= 2'd0;
+            opposite_top <= 8'd0;
+            opposite_bottom <= 8'd0;
             opposite_odd_pipe <= 3'd0;
-            opposite_shift_pipe <= 15'd0;
+            opposite_shift_pipe <= 10'd0;
+            opposite_shift <= 20'd0;
             load_valid_pipe <= 3'd0;
             load_slot_pipe <= 12'd0;
             row_valid_pipe <= 3'd0;
@@ -509,6 +516,7 @@ module mdu_sequencer #(
             lane_valid <= {LANES{1'b0}};
             lane_first <= 1'b0;
             lane_dual_prime <= 1'b0;
+            lane_select <= 3'd0;
             final4 <= 1'b0;
             final_pipe <= 2'd0;
             dp_pipe <= 2'd0;
@@ -518,12 +526,17 @@ module mdu_sequencer #(
             frame_group <= 1'b0;
         end else begin
             read_valid_pipe <= {read_valid_pipe[1:0], read_valid};
-            read_field_pipe <= {read_field_pipe[1:0], read_field};
-            read_shift_pipe <= {read_shift_pipe[9:0], read_column[4:0]};
+            read_field_pipe <= {read_field_pipe[0], read_field};
+            read_shift_pipe <= {read_shift_pipe[4:0], read_column[4:0]};
+            window_field <= {8{read_field_pipe[1]}};
+            window_shift <= {4{read_shift_pipe[9:5]}};
             opposite_valid_pipe <= {opposite_valid_pipe[1:0], sweeping};
-            opposite_field_pipe <= {opposite_field_pipe[1:0], phase};
+            opposite_field_pipe <= {opposite_field_pipe[0], phase};
+            opposite_top <= {8{opposite_valid_pipe[1] & ~opposite_field_pipe[1]}};
+            opposite_bottom <= {8{opposite_valid_pipe[1] & opposite_field_pipe[1]}};
             opposite_odd_pipe <= {opposite_odd_pipe[1:0], opposite_y[0]};
-            opposite_shift_pipe <= {opposite_shift_pipe[9:0], opposite_column[4:0]};
+            opposite_shift_pipe <= {opposite_shift_pipe[4:0], opposite_column[4:0]};
+            opposite_shift <= {4{opposite_shift_pipe[9:5]}};
             load_valid_pipe <= {load_valid_pipe[1:0], load_read};
             load_slot_pipe <= {load_slot_pipe[7:0], cache_count};
             row_valid_pipe <= {row_valid_pipe[1:0], row_valid};
@@ -534,6 +547,7 @@ module mdu_sequencer #(
             lane_valid <= row_valid_pipe[2] ? row_lanes_pipe[3*LANES-1 -: LANES] : {LANES{1'b0}};
             lane_first <= (row_line_pipe[8:6] == 3'd0);
             lane_dual_prime <= row_dp_pipe[2];
+            lane_select <= {3{row_dp_pipe[2]}};
             final4 <= row_valid_pipe[2] & (row_line_pipe[8:6] == 3'd7);
 
             final_pipe <= {final_pipe[0], final4};
@@ -547,14 +561,10 @@ module mdu_sequencer #(
     end
 
     assign window_load = read_valid_pipe[2];
-    assign window_field = read_field_pipe[2];
-    assign window_shift = read_shift_pipe[14:10];
     assign current_load = row_valid_pipe[2];
     assign current_line = row_line_pipe[8:6];
     assign opposite_load = opposite_valid_pipe[2];
-    assign opposite_field = opposite_field_pipe[2];
     assign opposite_odd = opposite_odd_pipe[2];
-    assign opposite_shift = opposite_shift_pipe[14:10];
     assign cache_fill = load_valid_pipe[2];
     assign cache_slot = load_slot_pipe[11:8];
 
diff --git a/rtl/mdu_tracker.v b/rtl/mdu_tracker.v
index 653fa7b..01e1c93 100644
--- a/rtl/mdu_tracker.v
+++ b/rtl/mdu_tracker.v
@@ -19,12 +19,15 @@ module mdu_tracker #(
     reg                      input_valid;
     reg  [17*LANES-1:0]      input_cost;
     reg  [ID_WIDTH*LANES-1:0] input_id;
+    reg                      pick_valid;
+    reg  [16:0]              pick_cost;
+    reg  [ID_WIDTH-1:0]      pick_id;
 
     wire                     gated_clk;
     wire                     input_clk;
+    wire                     pick_clk;
     reg  [LANES-1:0]         lane_wins;
-    reg  [LANES-1:0]         lane_below_best;
-    reg                      replace;
+    wire                     replace;
     reg  [16:0]              lane_cost;
     reg  [16:0]              other_cost;
     reg  [BITS_WIDTH-1:0]    lane_bits;
@@ -38,7 +41,7 @@ module mdu_tracker #(
     // Open in reset as well, for a reset held low from time zero in two-state simulation.
     mdu_clock_gate u_gate (
         .clk         (clk),
-        .enable      (clear | group_valid | input_valid | ~rst_n),
+        .enable      (clear | group_valid | input_valid | pick_valid | ~rst_n),
         .test_enable (test_enable),
         .gated_clk   (gated_clk)
     );
@@ -51,12 +54,22 @@ module mdu_tracker #(
         .gated_clk   (input_clk)
     );
 
+    // The lane winner is read only while pick_valid is high.
+    mdu_clock_gate u_pick_gate (
+        .clk         (clk),
+        .enable      (input_valid),
+        .test_enable (test_enable),
+        .gated_clk   (pick_clk)
+    );
+
     // INPUT REGISTER
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             input_valid <= 1'b0;
+            pick_valid  <= 1'b0;
         end else begin
             input_valid <= group_valid;
+            pick_valid  <= input_valid;
         end
     end
 
@@ -66,18 +79,14 @@ module mdu_tracker #(
     end
 
     // LANE SELECTION
-    // All lane pairs are compared at once so that the fold stays one comparator deep. Cost
-    // decides first and the vector bits only on equal cost.
-    wire [BITS_WIDTH-1:0] best_bits;
-
-    assign best_bits = best_id[BITS_LOW +: BITS_WIDTH];
-
+    // All lane pairs are compared at once so that the pick stays one comparator deep. Cost
+    // decides first and the vector bits only on equal cost. The pick is registered and meets
+    // the running minimum a cycle later, so best_cost and best_id lag the group by two cycles.
     always @(*) begin
         for (i = 0; i < LANES; i = i + 1) begin
-            lane_cost          = input_cost[17*i +: 17];
-            lane_bits          = input_id[ID_WIDTH*i + BITS_LOW +: BITS_WIDTH];
-            lane_wins[i]       = 1'b1;
-            lane_below_best[i] = (lane_cost < best_cost) | ((lane_cost == best_cost) & (lane_bits < best_bits));
+            lane_cost    = input_cost[17*i +: 17];
+            lane_bits    = input_id[ID_WIDTH*i + BITS_LOW +: BITS_WIDTH];
+            lane_wins[i] = 1'b1;
             for (j = 0; j < LANES; j = j + 1) begin
                 other_cost = input_cost[17*j +: 17];
                 other_bits = input_id[ID_WIDTH*j + BITS_LOW +: BITS_WIDTH];
@@ -92,16 +101,24 @@ module mdu_tracker #(
     end
 
     always @(*) begin
-        replace     = 1'b0;
         winner_cost = 17'd0;
         winner_id   = {ID_WIDTH{1'b0}};
         for (i = 0; i < LANES; i = i + 1) begin
-            replace     = replace | (lane_wins[i] & lane_below_best[i]);
             winner_cost = winner_cost | (input_cost[17*i +: 17] & {17{lane_wins[i]}});
             winner_id   = winner_id | (input_id[ID_WIDTH*i +: ID_WIDTH] & {ID_WIDTH{lane_wins[i]}});
         end
     end
 
+    always @(posedge pick_clk) begin
+        pick_cost <= winner_cost;
+        pick_id   <= winner_id;
+    end
+
+    wire [BITS_WIDTH-1:0] best_bits = best_id[BITS_LOW +: BITS_WIDTH];
+    wire [BITS_WIDTH-1:0] pick_bits = pick_id[BITS_LOW +: BITS_WIDTH];
+
+    assign replace = (pick_cost < best_cost) | ((pick_cost == best_cost) & (pick_bits < best_bits));
+
     // RUNNING MINIMUM
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -110,9 +127,9 @@ module mdu_tracker #(
         end else if (clear) begin
             best_cost <= 17'h1ffff;
             best_id   <= {ID_WIDTH{1'b0}};
-        end else if (input_valid && replace) begin
-            best_cost <= winner_cost;
-            best_id   <= winner_id;
+        end else if (pick_valid && replace) begin
+            best_cost <= pick_cost;
+            best_id   <= pick_id;
         end
     end
 
