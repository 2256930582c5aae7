diff -ruN a/rtl/mdu.v b/rtl/mdu.v
--- a/rtl/mdu.v
+++ b/rtl/mdu.v
@@ -219,6 +219,7 @@
     mdu_decide u_decide (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .test_enable    (scan_en),
         .mb_start       (mb_start),
         .mb_hint        (mb_hint[19:0]),
         .start_allowed  (start_allowed),
@@ -266,6 +267,7 @@
     mdu_config u_config (
         .clk                (clk),
         .rst_n              (core_rst_n),
+        .test_enable        (scan_en),
         .config_request     (config_request),
         .config_holding     (config_holding),
         .config_acknowledge (config_acknowledge),
diff -ruN a/rtl/mdu_apb.v b/rtl/mdu_apb.v
--- a/rtl/mdu_apb.v
+++ b/rtl/mdu_apb.v
@@ -28,7 +28,7 @@
     input  wire        core_alive
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4d445501;
+    localparam [31:0] BLOCK_ID = 32'h4d445503;
 
     // ACCESS DECODE
     // The access phase always follows with apb_pready high, including after a setup phase
@@ -61,12 +61,23 @@
     end
 
     // ACCESS RESPONSE
+    // Outside an access every response register already holds the zero that it would load, so the
+    // gate opens only with apb_psel or in the cycle after a served phase. write_data is read only in
+    // the cycle after a write.
     reg        write_search;
     reg        write_picture;
     reg        clear_boundary;
     reg [14:0] write_data;
+    wire       access_clk;
 
-    always @(posedge pclk or negedge rst_n) begin
+    mdu_clock_gate u_access_gate (
+        .clk         (pclk),
+        .enable      (apb_psel | apb_pready | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (access_clk)
+    );
+
+    always @(posedge access_clk or negedge rst_n) begin
         if (!rst_n) begin
             apb_pready     <= 1'b0;
             apb_pslverr    <= 1'b0;
@@ -84,7 +95,7 @@
         end
     end
 
-    always @(posedge pclk) begin
+    always @(posedge access_clk) begin
         write_data <= apb_pwdata[14:0];
     end
 
@@ -141,6 +152,7 @@
     ) u_config_send (
         .clk         (pclk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .start       (needed),
         .data        ({picture, search}),
         .idle        (send_idle),
@@ -193,6 +205,7 @@
     ) u_status_receive (
         .clk         (pclk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .request     (status_request),
         .holding     (status_holding),
         .data        (status_data),
@@ -200,11 +213,20 @@
         .acknowledge (status_acknowledge)
     );
 
-    always @(posedge pclk or negedge rst_n) begin
+    wire status_clk;
+
+    mdu_clock_gate u_status_gate (
+        .clk         (pclk),
+        .enable      (status_commit | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (status_clk)
+    );
+
+    always @(posedge status_clk or negedge rst_n) begin
         if (!rst_n) begin
             records <= 16'd0;
             holds   <= 1'b0;
-        end else if (status_commit) begin
+        end else begin
             records <= status_data[15:0];
             holds   <= status_data[16];
         end
diff -ruN a/rtl/mdu_combine.v b/rtl/mdu_combine.v
--- a/rtl/mdu_combine.v
+++ b/rtl/mdu_combine.v
@@ -48,13 +48,21 @@
     wire                  second_word;
     wire                  second_capture;
     wire                  interface_clk;
+    wire                  index_clk;
     integer               lane;
 
     wire [7:0] fetch_index = hold_fetch_even ? even_index : odd_index;
 
     // HOLD ADDRESSES
     // Counted in words, so a group's first word is the index itself.
-    always @(posedge clk or negedge rst_n) begin
+    mdu_clock_gate u_index_gate (
+        .clk         (clk),
+        .enable      (mb_start | hold_store | hold_fetch | ~rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (index_clk)
+    );
+
+    always @(posedge index_clk or negedge rst_n) begin
         if (!rst_n) begin
             store_index <= 8'd0;
             odd_index <= ODD_FIRST;
diff -ruN a/rtl/mdu_config.v b/rtl/mdu_config.v
--- a/rtl/mdu_config.v
+++ b/rtl/mdu_config.v
@@ -2,6 +2,7 @@
 module mdu_config (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        test_enable,
 
     // CONFIGURATION FROM APB
     input  wire        config_request,
@@ -25,6 +26,7 @@
     ) u_config_receive (
         .clk         (clk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .request     (config_request),
         .holding     (config_holding),
         .data        (config_data),
@@ -55,6 +57,7 @@
     ) u_status_send (
         .clk         (clk),
         .rst_n       (rst_n),
+        .test_enable (test_enable),
         .start       (1'b1),
         .data        ({boundary_pending, holds_config, records_taken}),
         .idle        (status_idle),
diff -ruN a/rtl/mdu_cost.v b/rtl/mdu_cost.v
--- a/rtl/mdu_cost.v
+++ b/rtl/mdu_cost.v
@@ -96,8 +96,12 @@
     assign pred1_y_half  = {{2{p1y[11]}}, p1y[11:1]};
 
     // MACROBLOCK CONSTANTS, FIRST LEVEL
-    // These registers follow the hint, position, configuration and predictors freely. All of
-    // them are stable from the cycle after mb_start, well ahead of the first candidate.
+    // The hint, position, configuration and predictors are all final in the cycle after mb_start.
+    // The first level loads in that cycle and the second level in the next, both well ahead of the
+    // first candidate, and they hold until the next macroblock.
+    reg               mb_start_1;
+    reg               mb_start_2;
+    wire              constants_clk;
     reg signed [13:0] range_h;           // 8 f, in pels
     reg signed [13:0] range_v;
     reg signed [13:0] column;            // 16c + hx
@@ -114,7 +118,24 @@
     reg        [12:0] vbase_bottom;      // 2hy - (P1y >>> 1)
     reg        [12:0] vbase_frame;       // 4hy - P0y
 
-    always @(posedge clk) begin
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mb_start_1 <= 1'b0;
+            mb_start_2 <= 1'b0;
+        end else begin
+            mb_start_1 <= mb_start;
+            mb_start_2 <= mb_start_1;
+        end
+    end
+
+    mdu_clock_gate u_constants_gate (
+        .clk         (clk),
+        .enable      (mb_start_1 | mb_start_2),
+        .test_enable (test_enable),
+        .gated_clk   (constants_clk)
+    );
+
+    always @(posedge constants_clk) begin
         range_h      <= 14'sd8 <<< shift_h;
         range_v      <= 14'sd8 <<< shift_v;
         column       <= {3'b000, position_c, 4'b0000} + hint_x;
@@ -192,7 +213,7 @@
     reg signed [13:0] dual_y_low;
     reg signed [13:0] dual_y_high;
 
-    always @(posedge clk) begin
+    always @(posedge constants_clk) begin
         x_low       <= (x_low_range > x_low_picture) ? x_low_range : x_low_picture;
         x_high      <= (x_high_range < x_high_picture) ? x_high_range : x_high_picture;
         dy_low      <= (dy_low_range > dy_low_picture) ? dy_low_range : dy_low_picture;
@@ -260,6 +281,7 @@
     wire signed [13:0] field_dy_wide;
     wire [12:0]        field_vdiff;
     wire [4:0]         field_vbits;
+    wire               field_1_clk;
 
     assign field_dy_wide = {{10{field_dy[3]}}, field_dy};
     assign field_vdiff   = (field_bottom ? vbase_bottom : vbase_top) + {field_dy_wide[11:0], 1'b0};
@@ -270,7 +292,15 @@
         .bits  (field_vbits)
     );
 
-    always @(posedge clk) begin
+    // Each group stage loads only with its own valid, which is all the trackers read.
+    mdu_clock_gate u_field_1_gate (
+        .clk         (clk),
+        .enable      (field_valid),
+        .test_enable (test_enable),
+        .gated_clk   (field_1_clk)
+    );
+
+    always @(posedge field_1_clk) begin
         field_bottom_1 <= field_bottom;
         field_ref_1    <= field_ref;
         field_dx0_1    <= field_dx0;
@@ -285,8 +315,16 @@
     reg  [5:0]         field_dx0_2;
     reg  [3:0]         field_dy_2;
     reg  [12:0]        field_vproduct_2;
+    wire               field_2_clk;
+
+    mdu_clock_gate u_field_2_gate (
+        .clk         (clk),
+        .enable      (field_valid_1),
+        .test_enable (test_enable),
+        .gated_clk   (field_2_clk)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge field_2_clk) begin
         field_bottom_2   <= field_bottom_1;
         field_ref_2      <= field_ref_1;
         field_dx0_2      <= field_dx0_1;
@@ -307,6 +345,7 @@
     wire [12:0]        parity_vdiff;
     wire [4:0]         frame_vbits;
     wire [4:0]         parity_vbits;
+    wire               frame_1_clk;
 
     assign frame_fy_wide = {{9{frame_fy[4]}}, frame_fy};
     assign frame_vdiff   = vbase_frame + {frame_fy_wide[11:0], 1'b0};
@@ -324,7 +363,14 @@
         .bits  (parity_vbits)
     );
 
-    always @(posedge clk) begin
+    mdu_clock_gate u_frame_1_gate (
+        .clk         (clk),
+        .enable      (frame_valid),
+        .test_enable (test_enable),
+        .gated_clk   (frame_1_clk)
+    );
+
+    always @(posedge frame_1_clk) begin
         frame_even_1    <= ~frame_fy[0];
         frame_dx0_1     <= frame_dx0;
         frame_fy_1      <= frame_fy;
@@ -340,8 +386,16 @@
     reg  [4:0]         frame_fy_2;
     reg  [12:0]        frame_vproduct_2;
     reg  [12:0]        parity_vproduct_2;
+    wire               frame_2_clk;
+
+    mdu_clock_gate u_frame_2_gate (
+        .clk         (clk),
+        .enable      (frame_valid_1),
+        .test_enable (test_enable),
+        .gated_clk   (frame_2_clk)
+    );
 
-    always @(posedge clk) begin
+    always @(posedge frame_2_clk) begin
         frame_even_2      <= frame_even_1;
         frame_dx0_2       <= frame_dx0_1;
         frame_fy_2        <= frame_fy_1;
@@ -406,21 +460,27 @@
                 .bits  (frame_hbits)
             );
 
-            always @(posedge clk) begin
+            always @(posedge field_1_clk) begin
                 field_ok_1    <= field_lane_valid[lane] && (field_x >= x_low) && (field_x <= x_high);
                 field_hbits_1 <= field_hbits;
                 field_sad_1   <= field_sad[16*lane +: 16];
+            end
+
+            always @(posedge frame_1_clk) begin
                 frame_ok_1    <= frame_lane_valid[lane] && (frame_x >= x_low) && (frame_x <= x_high);
                 frame_hbits_1 <= frame_hbits;
                 frame_sad_1   <= frame_sad[16*lane +: 16];
             end
 
             // stage 2: times lambda
-            always @(posedge clk) begin
+            always @(posedge field_2_clk) begin
                 field_ok_2       <= field_ok_1 & field_row_ok_1;
                 field_hproduct_2 <= lambda * field_hbits_1;
                 field_bits_2     <= field_hbits_1 + field_vbits_1;
                 field_sad_2      <= field_sad_1;
+            end
+
+            always @(posedge frame_2_clk) begin
                 frame_ok_2       <= frame_ok_1 & frame_row_ok_1;
                 parity_ok_2      <= frame_ok_1 & parity_row_ok_1;
                 frame_hproduct_2 <= lambda * frame_hbits_1;
@@ -547,8 +607,9 @@
     end
 
     // DUAL-PRIME PREPARATION
-    // Follows the same-parity tracker freely; final two cycles after base_valid rises,
-    // long before the search can deliver its first differential.
+    // The same-parity tracker is final with frame_last_4. The base loads then and the products
+    // and positions with base_valid, long before the search can deliver its first differential.
+    wire              dual_clk;
     reg signed [13:0] base_x;            // hx + bx
     reg signed [13:0] base_y;            // hy + by
     reg signed [13:0] dual_x_top;
@@ -568,14 +629,21 @@
     wire       [2:0]  y_top_in_bounds;
     wire       [2:0]  y_bottom_in_bounds;
 
-    always @(posedge clk) begin
+    mdu_clock_gate u_dual_gate (
+        .clk         (clk),
+        .enable      (frame_last_4 | base_valid),
+        .test_enable (test_enable),
+        .gated_clk   (dual_clk)
+    );
+
+    always @(posedge dual_clk) begin
         base_x       <= prep_hint_x + {{8{parity_id[5]}}, parity_id[5:0]};
         base_y       <= prep_hint_y + {{10{parity_id[9]}}, parity_id[9:6]};
         base_product <= lambda * parity_id[15:10];
     end
 
     // the field whose opposite vector uses the scale 3/2
-    always @(posedge clk) begin
+    always @(posedge dual_clk) begin
         if (hint_top_field_first) begin
             dual_x_top    <= base_x;
             dual_x_bottom <= base_x + (base_x <<< 1);
diff -ruN a/rtl/mdu_current.v b/rtl/mdu_current.v
--- a/rtl/mdu_current.v
+++ b/rtl/mdu_current.v
@@ -26,6 +26,7 @@
 
     reg  [1:0]    enable;
     reg  [1:0]    write;
+    reg  [1:0]    read_done;        // the macro was read in the cycle before
     reg  [4:0]    address0;
     reg  [4:0]    address1;
     reg  [63:0]   write_data;
@@ -45,18 +46,30 @@
         if (!rst_n) begin
             enable <= 2'b00;
             write <= 2'b00;
+            read_done <= 2'b00;
         end else begin
             enable <= {read1 | store1, read0 | store0};
             write <= {store1, store0};
+            read_done <= enable & ~write;
         end
     end
 
     always @(posedge clk) begin
         address0 <= read0 ? load_address : store_address;
         address1 <= read1 ? load_address : store_address;
-        if (store_write) begin
-            write_data <= store_data;
-        end
+    end
+
+    wire write_clk;
+
+    mdu_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (store_write),
+        .test_enable (scan_en),
+        .gated_clk   (write_clk)
+    );
+
+    always @(posedge write_clk) begin
+        write_data <= store_data;
     end
 
     // MACROS
@@ -79,8 +92,29 @@
     );
 
     // READ REGISTERS
-    always @(posedge clk) begin
+    // A macro output changes only after a read, so each register loads in the cycle after one.
+    wire read0_clk;
+    wire read1_clk;
+
+    mdu_clock_gate u_read0_gate (
+        .clk         (clk),
+        .enable      (read_done[0]),
+        .test_enable (scan_en),
+        .gated_clk   (read0_clk)
+    );
+
+    mdu_clock_gate u_read1_gate (
+        .clk         (clk),
+        .enable      (read_done[1]),
+        .test_enable (scan_en),
+        .gated_clk   (read1_clk)
+    );
+
+    always @(posedge read0_clk) begin
         read_data0 <= macro_data0;
+    end
+
+    always @(posedge read1_clk) begin
         read_data1 <= macro_data1;
     end
 
diff -ruN a/rtl/mdu_decide.v b/rtl/mdu_decide.v
--- a/rtl/mdu_decide.v
+++ b/rtl/mdu_decide.v
@@ -2,6 +2,7 @@
 module mdu_decide (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         test_enable,
 
     // SEARCH
     input  wire         mb_start,
@@ -49,6 +50,7 @@
 
     localparam [16:0] NO_COST = 17'h1ffff;
 
+    reg         decide_1;
     wire        slice_start;
     wire        picture_start;
     wire [10:0] hint_x;
@@ -65,20 +67,38 @@
     reg  [27:0] pending_config;
     reg         config_pending;
     wire        apply_pending;
+    wire        config_clk;
 
     assign apply_pending = mb_start & picture_start & config_pending;
 
+    mdu_clock_gate u_config_gate (
+        .clk         (clk),
+        .enable      (config_new | apply_pending | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (config_clk)
+    );
+
+    always @(posedge config_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            active_config <= 28'd0;
+        end else if (config_new && !holds_config) begin
+            active_config <= config_data;
+        end else if (apply_pending) begin
+            active_config <= pending_config;
+        end
+    end
+
+    always @(posedge config_clk) begin
+        if (config_new && holds_config) begin
+            pending_config <= config_data;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            active_config  <= 28'd0;
             config_pending <= 1'b0;
             holds_config   <= 1'b0;
         end else begin
-            if (config_new && !holds_config) begin
-                active_config <= config_data;
-            end else if (apply_pending) begin
-                active_config <= pending_config;
-            end
             if (config_new && holds_config) begin
                 config_pending <= 1'b1;
             end else if (apply_pending) begin
@@ -90,12 +110,6 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (config_new && holds_config) begin
-            pending_config <= config_data;
-        end
-    end
-
     assign lambda  = active_config[7:0];
     assign shift_h = active_config[10:8];
     assign shift_v = active_config[13:11];
@@ -103,12 +117,21 @@
     assign height  = active_config[27:21];
 
     // MACROBLOCK POSITION
+    // The position and the predictors share a gate, open at a macroblock start and at a decision.
     reg        position_known;
     wire [7:0] next_c;
+    wire       position_clk;
 
     assign next_c = {1'b0, position_c} + 8'd1;
 
-    always @(posedge clk or negedge rst_n) begin
+    mdu_clock_gate u_position_gate (
+        .clk         (clk),
+        .enable      (mb_start | decide_1 | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (position_clk)
+    );
+
+    always @(posedge position_clk or negedge rst_n) begin
         if (!rst_n) begin
             position_known <= 1'b0;
             position_c     <= 7'd0;
@@ -128,7 +151,7 @@
     end
 
     // DECISION, STAGE 1
-    reg         decide_1;
+    // The stage is read only while decide_1 is high, so it loads with costs_final alone.
     reg  [16:0] frame_cost_1;
     reg  [16:0] field_cost_1;
     reg  [16:0] dual_cost_1;
@@ -155,6 +178,7 @@
     wire [10:0] base_x;
     wire [10:0] base_y;
     wire        field_found;
+    wire        stage_clk;
 
     assign frame_x     = hint_x + {{5{frame_id[5]}}, frame_id[5:0]};
     assign frame_y     = {hint_y[9:0], 1'b0} + {{6{frame_id[10]}}, frame_id[10:6]};
@@ -174,7 +198,14 @@
         end
     end
 
-    always @(posedge clk) begin
+    mdu_clock_gate u_stage_gate (
+        .clk         (clk),
+        .enable      (costs_final),
+        .test_enable (test_enable),
+        .gated_clk   (stage_clk)
+    );
+
+    always @(posedge stage_clk) begin
         frame_cost_1 <= frame_cost;
         field_cost_1 <= field_found ? top_cost + bottom_cost : NO_COST;
         dual_cost_1  <= dual_cost;
@@ -261,7 +292,7 @@
     end
 
     // PREDICTORS
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge position_clk or negedge rst_n) begin
         if (!rst_n) begin
             p0x <= 12'd0;
             p0y <= 12'd0;
@@ -285,6 +316,8 @@
     reg          spare_valid;
     reg  [127:0] spare_data;
     wire         output_enable;
+    wire         output_clk;
+    wire         spare_clk;
 
     assign output_enable = ~dec_valid | dec_ready;
 
@@ -300,13 +333,30 @@
         end
     end
 
-    always @(posedge clk) begin
+    mdu_clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (spare_valid | decide_1),
+        .test_enable (test_enable),
+        .gated_clk   (output_clk)
+    );
+
+    mdu_clock_gate u_spare_gate (
+        .clk         (clk),
+        .enable      (decide_1),
+        .test_enable (test_enable),
+        .gated_clk   (spare_clk)
+    );
+
+    always @(posedge output_clk) begin
         if (output_enable && spare_valid) begin
             dec_data <= spare_data;
         end else if (output_enable && decide_1) begin
             dec_data <= record;
         end
-        if (decide_1 && (spare_valid || !output_enable)) begin
+    end
+
+    always @(posedge spare_clk) begin
+        if (spare_valid || !output_enable) begin
             spare_data <= record;
         end
     end
@@ -334,10 +384,19 @@
                           | (record_off1y == 4'd4) | (record_off1y == 4'hc);
     assign boundary_taken = dec_valid & dec_ready & ~record_none & (horizontal_end | vertical_end);
 
-    always @(posedge clk or negedge rst_n) begin
+    wire count_clk;
+
+    mdu_clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      ((dec_valid & dec_ready) | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (count_clk)
+    );
+
+    always @(posedge count_clk or negedge rst_n) begin
         if (!rst_n) begin
             records_taken <= 16'd0;
-        end else if (dec_valid && dec_ready) begin
+        end else begin
             records_taken <= records_taken + 16'd1;
         end
     end
diff -ruN a/rtl/mdu_dual_prime.v b/rtl/mdu_dual_prime.v
--- a/rtl/mdu_dual_prime.v
+++ b/rtl/mdu_dual_prime.v
@@ -61,8 +61,13 @@
     integer      lane;
 
     // OPPOSITE-FIELD PEL SHIFTER
+    // The ring is held at zero outside the opposite reads, so that the shifter does not follow
+    // every search read. Only lines of opposite reads reach a valid lane.
+    wire top_opposite = opposite_load & ~opposite_field;
+    wire bottom_opposite = opposite_load & opposite_field;
+
     always @(*) begin
-        ring = opposite_field ? bottom_data : top_data;
+        ring = (top_data & {256{top_opposite}}) | (bottom_data & {256{bottom_opposite}});
         for (pel = 0; pel < 32; pel = pel + 1) begin
             rotate16[pel*8 +: 8] = opposite_shift[4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
         end
diff -ruN a/rtl/mdu_handshake_receive.v b/rtl/mdu_handshake_receive.v
--- a/rtl/mdu_handshake_receive.v
+++ b/rtl/mdu_handshake_receive.v
@@ -4,6 +4,7 @@
 ) (
     input  wire             clk,
     input  wire             rst_n,
+    input  wire             test_enable,
     input  wire             request,      // from the other domain
     input  wire [WIDTH-1:0] holding,      // from the other domain, stable under the request
     output reg  [WIDTH-1:0] data,
@@ -68,10 +69,17 @@
     end
 
     // STAGING
-    always @(posedge clk) begin
-        if (request_sync && open && !busy && !acknowledge) begin
-            data <= holding;
-        end
+    wire staging_clk;
+
+    mdu_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (request_sync & open & ~busy & ~acknowledge),
+        .test_enable (test_enable),
+        .gated_clk   (staging_clk)
+    );
+
+    always @(posedge staging_clk) begin
+        data <= holding;
     end
 
 endmodule
diff -ruN a/rtl/mdu_handshake_send.v b/rtl/mdu_handshake_send.v
--- a/rtl/mdu_handshake_send.v
+++ b/rtl/mdu_handshake_send.v
@@ -4,6 +4,7 @@
 ) (
     input  wire             clk,
     input  wire             rst_n,
+    input  wire             test_enable,
     input  wire             start,        // taken while idle
     input  wire [WIDTH-1:0] data,
     output wire             idle,
@@ -30,10 +31,8 @@
         if (!rst_n) begin
             request   <= 1'b0;
             releasing <= 1'b0;
-            holding   <= {WIDTH{1'b0}};
         end else if (idle && start) begin
             request <= 1'b1;
-            holding <= data;
         end else if (request && acknowledge_sync) begin
             request   <= 1'b0;
             releasing <= 1'b1;
@@ -42,4 +41,23 @@
         end
     end
 
+    // HOLDING REGISTER
+    // The gate also opens in reset, so that the reset value loads on clock edges as well.
+    wire holding_clk;
+
+    mdu_clock_gate u_gate (
+        .clk         (clk),
+        .enable      ((idle & start) | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (holding_clk)
+    );
+
+    always @(posedge holding_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            holding <= {WIDTH{1'b0}};
+        end else begin
+            holding <= data;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/mdu_loader.v b/rtl/mdu_loader.v
--- a/rtl/mdu_loader.v
+++ b/rtl/mdu_loader.v
@@ -2,6 +2,7 @@
 module mdu_loader (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_en,
 
     // input ports
     input  wire        win_valid,
@@ -55,6 +56,7 @@
     ) u_window_skid (
         .clk       (clk),
         .rst_n     (rst_n),
+        .scan_en   (scan_en),
         .in_valid  (win_valid),
         .in_data   (win_data),
         .in_ready  (win_ready),
@@ -68,6 +70,7 @@
     ) u_current_skid (
         .clk       (clk),
         .rst_n     (rst_n),
+        .scan_en   (scan_en),
         .in_valid  (cur_valid),
         .in_data   (cur_data),
         .in_ready  (cur_ready),
@@ -81,6 +84,7 @@
     ) u_hint_skid (
         .clk       (clk),
         .rst_n     (rst_n),
+        .scan_en   (scan_en),
         .in_valid  (hint_valid),
         .in_data   (hint_data),
         .in_ready  (hint_ready),
diff -ruN a/rtl/mdu_search.v b/rtl/mdu_search.v
--- a/rtl/mdu_search.v
+++ b/rtl/mdu_search.v
@@ -55,8 +55,11 @@
     wire             read_bottom;
     wire [3:0]       top_line;
     wire [3:0]       top_word;
+    wire             top_fourth;
     wire [3:0]       bottom_line;
     wire [3:0]       bottom_word;
+    wire             bottom_fourth;
+    wire             read_repeat;
     wire             window_full;
     wire             window_buffer;
     wire             current_full;
@@ -110,6 +113,7 @@
     mdu_loader u_loader (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .win_valid       (win_valid),
         .win_data        (win_data),
         .win_ready       (win_ready),
@@ -147,6 +151,7 @@
     ) u_sequencer (
         .clk              (clk),
         .rst_n            (rst_n),
+        .scan_en          (scan_en),
         .start_allowed    (start_allowed),
         .base_valid       (base_valid),
         .base_run         (base_run),
@@ -163,9 +168,12 @@
         .top_read         (read_top),
         .top_line         (top_line),
         .top_word         (top_word),
+        .top_fourth       (top_fourth),
         .bottom_read      (read_bottom),
         .bottom_line      (bottom_line),
         .bottom_word      (bottom_word),
+        .bottom_fourth    (bottom_fourth),
+        .read_repeat      (read_repeat),
         .load_read        (load_read),
         .load_address     (load_address),
         .cache_fill       (cache_fill),
@@ -203,22 +211,28 @@
 
     // STORES
     mdu_window u_window (
-        .clk           (clk),
-        .rst_n         (rst_n),
-        .read_buffer   (window_buffer),
-        .top_read      (read_top),
-        .top_line      (top_line),
-        .top_word      (top_word),
-        .bottom_read   (read_bottom),
-        .bottom_line   (bottom_line),
-        .bottom_word   (bottom_word),
-        .fill_write    (fill_write),
-        .fill_field    (fill_field),
-        .fill_bank     (fill_bank),
-        .fill_address  (fill_address),
-        .fill_data     (fill_data),
-        .top_data      (top_data),
-        .bottom_data   (bottom_data)
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .scan_en        (scan_en),
+        .read_buffer    (window_buffer),
+        .top_read       (read_top),
+        .top_line       (top_line),
+        .top_word       (top_word),
+        .top_fourth     (top_fourth),
+        .bottom_read    (read_bottom),
+        .bottom_line    (bottom_line),
+        .bottom_word    (bottom_word),
+        .bottom_fourth  (bottom_fourth),
+        .read_repeat    (read_repeat),
+        .fill_write     (fill_write),
+        .fill_field     (fill_field),
+        .fill_bank      (fill_bank),
+        .fill_address   (fill_address),
+        .fill_data      (fill_data),
+        .window_full    (window_full),
+        .window_release (mb_end),
+        .top_data       (top_data),
+        .bottom_data    (bottom_data)
     );
 
     mdu_current u_current (
diff -ruN a/rtl/mdu_sequencer.v b/rtl/mdu_sequencer.v
--- a/rtl/mdu_sequencer.v
+++ b/rtl/mdu_sequencer.v
@@ -4,6 +4,7 @@
 ) (
     input  wire             clk,
     input  wire             rst_n,
+    input  wire             scan_en,
 
     // control side
     input  wire             start_allowed,
@@ -26,9 +27,12 @@
     output wire             top_read,
     output wire [3:0]       top_line,
     output wire [3:0]       top_word,
+    output wire             top_fourth,
     output wire             bottom_read,
     output wire [3:0]       bottom_line,
     output wire [3:0]       bottom_word,
+    output wire             bottom_fourth,
+    output wire             read_repeat,      // next cycle reads the same field
 
     // current store and cache
     output wire             load_read,
@@ -77,6 +81,7 @@
 );
 
     localparam [5:0] COLUMN_STEP = LANES[5:0];
+    localparam [3:0] LAST_START = 4'd9 - LANES[3:0];    // last start pel in a word whose group fits three words
 
     localparam [2:0] IDLE   = 3'd0;
     localparam [2:0] CACHE  = 3'd1;
@@ -116,6 +121,7 @@
     reg  [1:0]       late_sweep;
     reg  [3:0]       late_step;
 
+    reg              last_line;        // next cycle is a group's last line
     reg              frame_held;
     reg              store_held;
     reg  [LANES-1:0] row_lanes;
@@ -168,10 +174,25 @@
     assign bottom_line = read_bottom ? read_line : opposite_line;
     assign bottom_word = read_bottom ? read_column[6:3] : opposite_column[6:3];
 
+    // SPAN WORDS
+    // A group takes 15 + LANES pels and an opposite line 18, so only a group or an opposite line
+    // that starts late in its word reaches the fourth word of the span. A same-parity row uses
+    // 16 pels. Its aligned pels past those may come from a bank that was not read, and they
+    // go only to the lanes from 3 up, which are idle in the sweeps.
+    wire read_fourth = searching & ({1'b0, column[2:0]} > LAST_START);
+    wire opposite_fourth = (opposite_column[2:0] == 3'd7);
+
+    assign top_fourth = read_top ? read_fourth : opposite_fourth;
+    assign bottom_fourth = read_bottom ? read_fourth : opposite_fourth;
+
     assign load_read = (state == CACHE);
     assign load_address = {cache_count[3:1], cache_field, cache_count[0]};
 
     wire       last_group = (column + COLUMN_STEP) > 6'd32;
+
+    // A search read is followed by one of the same field, except at the end of a pass.
+    assign read_repeat = searching & ~((line == 3'd7) & last_group & (offset == 4'd8));
+
     wire       row_valid = searching | late_read;
     wire [2:0] row_line = searching ? line : late_row;
 
@@ -201,7 +222,6 @@
         if (!rst_n) begin
             state <= IDLE;
             mb_start <= 1'b0;
-            mb_hint <= 22'd0;
             mb_end <= 1'b0;
             cache_count <= 4'd0;
             cache_field <= 1'b0;
@@ -212,13 +232,6 @@
             line <= 3'd0;
             phase <= 1'b0;
             setup_step <= 1'b0;
-            base_x <= 11'd0;
-            base_y <= 5'd0;
-            same_base_line <= 4'd0;
-            same_column <= 7'd0;
-            scaled_x <= 13'd0;
-            opposite_column <= 7'd0;
-            opposite_parity <= 1'b0;
             opposite_y <= 5'd0;
             sweep <= 2'd0;
             step <= 4'd0;
@@ -229,7 +242,6 @@
                 IDLE: begin
                     if (start) begin
                         mb_start <= 1'b1;
-                        mb_hint <= hint;
                         dual_prime <= 1'b0;
                         cache_field <= 1'b0;
                         cache_count <= 4'd0;
@@ -276,10 +288,6 @@
                 BASE: begin
                     if (base_valid) begin
                         if (base_run) begin
-                            base_x <= {hint_x[9], hint_x} + {{5{base_dx[5]}}, base_dx};
-                            base_y <= hint_y + {base_dy[3], base_dy};
-                            same_base_line <= 4'd4 + base_dy;
-                            same_column <= 7'd16 + {base_dx[5], base_dx};
                             dual_prime <= 1'b1;
                             phase <= 1'b0;
                             setup_step <= 1'b0;
@@ -294,17 +302,8 @@
                 SETUP: begin
                     setup_step <= ~setup_step;
                     if (!setup_step) begin
-                        scaled_x <= triple ? (extended_x + {extended_x[11:0], 1'b0}) : extended_x;
                         opposite_y <= scaled_y - {3'b000, phase, 1'b0};
                     end else begin
-                        if (left_below) begin
-                            opposite_column <= 7'b1100000;
-                        end else if (left_above) begin
-                            opposite_column <= 7'b0111111;
-                        end else begin
-                            opposite_column <= left_column[6:0];
-                        end
-                        opposite_parity <= x_before[0];
                         sweep <= 2'd0;
                         step <= 4'd0;
                         state <= SWEEP;
@@ -340,6 +339,79 @@
         end
     end
 
+    // MACROBLOCK HINT
+    // The start condition is too deep for a gate's latch, so the gate is open through IDLE and
+    // the register keeps its enable.
+    wire hint_clk;
+
+    mdu_clock_gate u_hint_gate (
+        .clk         (clk),
+        .enable      (state == IDLE),
+        .test_enable (scan_en),
+        .gated_clk   (hint_clk)
+    );
+
+    always @(posedge hint_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mb_hint <= 22'd0;
+        end else if (hint_take) begin
+            mb_hint <= hint;
+        end
+    end
+
+    // DUAL-PRIME BASE
+    wire base_clk;
+
+    mdu_clock_gate u_base_gate (
+        .clk         (clk),
+        .enable      ((state == BASE) & base_valid & base_run),
+        .test_enable (scan_en),
+        .gated_clk   (base_clk)
+    );
+
+    always @(posedge base_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            base_x <= 11'd0;
+            base_y <= 5'd0;
+            same_base_line <= 4'd0;
+            same_column <= 7'd0;
+        end else begin
+            base_x <= {hint_x[9], hint_x} + {{5{base_dx[5]}}, base_dx};
+            base_y <= hint_y + {base_dy[3], base_dy};
+            same_base_line <= 4'd4 + base_dy;
+            same_column <= 7'd16 + {base_dx[5], base_dx};
+        end
+    end
+
+    // SWEEP SETUP
+    wire setup_clk;
+
+    mdu_clock_gate u_setup_gate (
+        .clk         (clk),
+        .enable      (state == SETUP),
+        .test_enable (scan_en),
+        .gated_clk   (setup_clk)
+    );
+
+    always @(posedge setup_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            scaled_x <= 13'd0;
+            opposite_column <= 7'd0;
+            opposite_parity <= 1'b0;
+        end else if (!setup_step) begin
+            scaled_x <= triple ? (extended_x + {extended_x[11:0], 1'b0}) : extended_x;
+        end else begin
+            if (left_below) begin
+                opposite_column <= 7'b1100000;
+            end else if (left_above) begin
+                opposite_column <= 7'b0111111;
+            end else begin
+                opposite_column <= left_column[6:0];
+            end
+            opposite_parity <= x_before[0];
+        end
+    end
+
     // DUAL-PRIME ROW STREAMS
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -365,8 +437,18 @@
 
     // GROUP TAGS
     // Taken with the last line of a group and held until its result leaves the pipeline,
-    // which is always before the next group's last line.
-    always @(posedge clk or negedge rst_n) begin
+    // which is always before the next group's last line. The line count advances only in
+    // SEARCH, so line 6 there is always followed by line 7, and the gate's enable is a flop.
+    wire tag_clk;
+
+    mdu_clock_gate u_tag_gate (
+        .clk         (clk),
+        .enable      (last_line),
+        .test_enable (scan_en),
+        .gated_clk   (tag_clk)
+    );
+
+    always @(posedge tag_clk or negedge rst_n) begin
         if (!rst_n) begin
             field_bottom <= 1'b0;
             field_ref <= 1'b0;
@@ -377,22 +459,28 @@
             frame_final <= 1'b0;
             frame_held <= 1'b0;
             store_held <= 1'b0;
+        end else begin
+            field_bottom <= pass[1];
+            field_ref <= pass[0];
+            field_dx0 <= column - 6'd16;
+            field_dy <= offset - 4'd4;
+            field_lane_valid <= row_lanes;
+            frame_fy <= {offset, 1'b0} - (pass[0] ? 5'd8 : 5'd9);
+            frame_final <= (pass == 2'd3) & (offset == 4'd8) & last_group;
+            frame_held <= pass[1] & (pass[0] | (offset != 4'd0));
+            store_held <= ~pass[1];
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_line <= 1'b0;
             sweep_top <= 1'b0;
             sweep_index <= 2'd0;
             hold_fetch <= 1'b0;
             hold_fetch_even <= 1'b0;
         end else begin
-            if (searching & (line == 3'd7)) begin
-                field_bottom <= pass[1];
-                field_ref <= pass[0];
-                field_dx0 <= column - 6'd16;
-                field_dy <= offset - 4'd4;
-                field_lane_valid <= row_lanes;
-                frame_fy <= {offset, 1'b0} - (pass[0] ? 5'd8 : 5'd9);
-                frame_final <= (pass == 2'd3) & (offset == 4'd8) & last_group;
-                frame_held <= pass[1] & (pass[0] | (offset != 4'd0));
-                store_held <= ~pass[1];
-            end
+            last_line <= searching & (line == 3'd6);
             if (late_read & (late_row == 3'd7)) begin
                 sweep_top <= late_phase;
                 sweep_index <= late_sweep;
diff -ruN a/rtl/mdu_skid.v b/rtl/mdu_skid.v
--- a/rtl/mdu_skid.v
+++ b/rtl/mdu_skid.v
@@ -4,6 +4,7 @@
 ) (
     input  wire             clk,
     input  wire             rst_n,
+    input  wire             scan_en,
     input  wire             in_valid,
     input  wire [WIDTH-1:0] in_data,
     output reg              in_ready,
@@ -42,13 +43,29 @@
     end
 
     // ENTRIES
-    always @(posedge clk) begin
-        if (push & ~write_pointer) begin
-            entry0 <= in_data;
-        end
-        if (push & write_pointer) begin
-            entry1 <= in_data;
-        end
+    wire entry0_clk;
+    wire entry1_clk;
+
+    mdu_clock_gate u_entry0_gate (
+        .clk         (clk),
+        .enable      (push & ~write_pointer),
+        .test_enable (scan_en),
+        .gated_clk   (entry0_clk)
+    );
+
+    mdu_clock_gate u_entry1_gate (
+        .clk         (clk),
+        .enable      (push & write_pointer),
+        .test_enable (scan_en),
+        .gated_clk   (entry1_clk)
+    );
+
+    always @(posedge entry0_clk) begin
+        entry0 <= in_data;
+    end
+
+    always @(posedge entry1_clk) begin
+        entry1 <= in_data;
     end
 
     assign out_valid = |count;
diff -ruN a/rtl/mdu_tracker.v b/rtl/mdu_tracker.v
--- a/rtl/mdu_tracker.v
+++ b/rtl/mdu_tracker.v
@@ -21,6 +21,7 @@
     reg  [ID_WIDTH*LANES-1:0] input_id;
 
     wire                     gated_clk;
+    wire                     input_clk;
     reg  [LANES-1:0]         lane_wins;
     reg  [LANES-1:0]         lane_below_best;
     reg                      replace;
@@ -33,7 +34,7 @@
     integer                  i;
     integer                  j;
 
-    // CLOCK GATE
+    // CLOCK GATES
     // Open in reset as well, for a reset held low from time zero in two-state simulation.
     mdu_clock_gate u_gate (
         .clk         (clk),
@@ -42,6 +43,14 @@
         .gated_clk   (gated_clk)
     );
 
+    // The input data is read only while input_valid is high.
+    mdu_clock_gate u_input_gate (
+        .clk         (clk),
+        .enable      (group_valid),
+        .test_enable (test_enable),
+        .gated_clk   (input_clk)
+    );
+
     // INPUT REGISTER
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -51,7 +60,7 @@
         end
     end
 
-    always @(posedge gated_clk) begin
+    always @(posedge input_clk) begin
         input_cost <= group_cost;
         input_id   <= group_id;
     end
diff -ruN a/rtl/mdu_window.v b/rtl/mdu_window.v
--- a/rtl/mdu_window.v
+++ b/rtl/mdu_window.v
@@ -2,15 +2,19 @@
 module mdu_window (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
 
     // search reads
     input  wire         read_buffer,
     input  wire         top_read,
     input  wire [3:0]   top_line,
     input  wire [3:0]   top_word,         // signed first word of a 32-pel span
+    input  wire         top_fourth,       // the read needs the span's fourth word
     input  wire         bottom_read,
     input  wire [3:0]   bottom_line,
     input  wire [3:0]   bottom_word,
+    input  wire         bottom_fourth,
+    input  wire         read_repeat,
 
     // fill
     input  wire         fill_write,
@@ -18,21 +22,28 @@
     input  wire [1:0]   fill_bank,
     input  wire [5:0]   fill_address,
     input  wire [63:0]  fill_data,
+    input  wire         window_full,
+    input  wire         window_release,
 
     // read registers, bank b in bits 64b+63:64b
-    output reg  [255:0] top_data,
-    output reg  [255:0] bottom_data
+    output wire [255:0] top_data,
+    output wire [255:0] bottom_data
 );
 
     // Word of a bank inside a span, as {read enable, upper address bit}. Words outside 0 to 5
     // are not read, so the macro keeps its last output and no undefined data enters the pipeline.
+    // The fourth word of the span is read only on request, because a group's pels lie in the
+    // first three unless an opposite line starts on the last pel of a word.
     function [1:0] bank_word;
         input [3:0] first_word;
         input [1:0] bank;
+        input       fourth;
+        reg   [1:0] position;
         reg   [4:0] word;
         begin
-            word = {first_word[3], first_word} + {3'b000, bank - first_word[1:0]};
-            bank_word = {~word[4] & (word[3:0] < 4'd6), word[2]};
+            position = bank - first_word[1:0];
+            word = {first_word[3], first_word} + {3'b000, position};
+            bank_word = {~word[4] & (word[3:0] < 4'd6) & (fourth | (position != 2'd3)), word[2]};
         end
     endfunction
 
@@ -42,7 +53,7 @@
     reg  [3:0]   bottom_enable;
     reg  [3:0]   bottom_write;
     reg  [23:0]  bottom_address;
-    reg  [255:0] write_data;
+    wire [255:0] write_data;
     wire [255:0] top_macro_data;
     wire [255:0] bottom_macro_data;
     reg  [3:0]   top_hit;
@@ -52,13 +63,16 @@
     reg  [3:0]   top_fill;
     reg  [3:0]   bottom_fill;
     reg  [3:0]   bank_fill;
+    reg  [3:0]   top_macro_read;   // macro output changed at the last edge
+    reg  [3:0]   bottom_macro_read;
+    reg          fill_open;
     integer      bank;
 
     // BANK DECODE
     always @(*) begin
         for (bank = 0; bank < 4; bank = bank + 1) begin
-            {top_hit[bank], top_upper[bank]} = bank_word(top_word, bank[1:0]);
-            {bottom_hit[bank], bottom_upper[bank]} = bank_word(bottom_word, bank[1:0]);
+            {top_hit[bank], top_upper[bank]} = bank_word(top_word, bank[1:0], top_fourth);
+            {bottom_hit[bank], bottom_upper[bank]} = bank_word(bottom_word, bank[1:0], bottom_fourth);
             bank_fill[bank] = fill_write & (fill_bank == bank[1:0]);
             top_fill[bank] = bank_fill[bank] & ~fill_field;
             bottom_fill[bank] = bank_fill[bank] & fill_field;
@@ -72,22 +86,37 @@
             top_write <= 4'd0;
             bottom_enable <= 4'd0;
             bottom_write <= 4'd0;
+            top_macro_read <= 4'd0;
+            bottom_macro_read <= 4'd0;
         end else begin
             top_enable <= (top_hit & {4{top_read}}) | top_fill;
             top_write <= top_fill;
             bottom_enable <= (bottom_hit & {4{bottom_read}}) | bottom_fill;
             bottom_write <= bottom_fill;
+            top_macro_read <= top_enable & ~top_write;
+            bottom_macro_read <= bottom_enable & ~bottom_write;
         end
     end
 
-    // MACRO ADDRESSES AND WRITE DATA
+    // MACRO ADDRESSES
     always @(posedge clk) begin
         for (bank = 0; bank < 4; bank = bank + 1) begin
             top_address[bank*6 +: 6] <= top_read ? {read_buffer, top_line, top_upper[bank]} : fill_address;
             bottom_address[bank*6 +: 6] <= bottom_read ? {read_buffer, bottom_line, bottom_upper[bank]} : fill_address;
-            if (bank_fill[bank]) begin
-                write_data[bank*64 +: 64] <= fill_data;
-            end
+        end
+    end
+
+    // FILL WAIT
+    // The loader holds a fill while its buffer is loaded, which can only be the buffer under
+    // search until its release, and while the search reads the fill's field, which goes on to
+    // the end of a pass. The flag shuts the write gates through both waits, one cycle ahead.
+    wire fill_busy = fill_field ? bottom_read : top_read;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            fill_open <= 1'b1;
+        end else begin
+            fill_open <= window_release | ~((window_full & (fill_address[5] == read_buffer)) | (read_repeat & fill_busy));
         end
     end
 
@@ -164,10 +193,59 @@
         .read_data  (bottom_macro_data[255:192])
     );
 
-    // READ REGISTERS
-    always @(posedge clk) begin
-        top_data <= top_macro_data;
-        bottom_data <= bottom_macro_data;
-    end
+    // READ AND WRITE REGISTERS
+    // A macro output changes only at a read, so each read register loads in the cycle after one.
+    // The write register keeps its enable, because its gate is also open while a fill of its
+    // bank waits for the search to leave the field.
+    genvar slice;
+    generate
+        for (slice = 0; slice < 4; slice = slice + 1) begin : g_bank
+            wire       top_clk;
+            wire       bottom_clk;
+            wire       write_clk;
+            reg [63:0] top_word_data;
+            reg [63:0] bottom_word_data;
+            reg [63:0] write_word_data;
+
+            mdu_clock_gate u_top_gate (
+                .clk         (clk),
+                .enable      (top_macro_read[slice]),
+                .test_enable (scan_en),
+                .gated_clk   (top_clk)
+            );
+
+            mdu_clock_gate u_bottom_gate (
+                .clk         (clk),
+                .enable      (bottom_macro_read[slice]),
+                .test_enable (scan_en),
+                .gated_clk   (bottom_clk)
+            );
+
+            mdu_clock_gate u_write_gate (
+                .clk         (clk),
+                .enable      (fill_open & (fill_bank == slice)),
+                .test_enable (scan_en),
+                .gated_clk   (write_clk)
+            );
+
+            always @(posedge top_clk) begin
+                top_word_data <= top_macro_data[slice*64 +: 64];
+            end
+
+            always @(posedge bottom_clk) begin
+                bottom_word_data <= bottom_macro_data[slice*64 +: 64];
+            end
+
+            always @(posedge write_clk) begin
+                if (bank_fill[slice]) begin
+                    write_word_data <= fill_data;
+                end
+            end
+
+            assign top_data[slice*64 +: 64] = top_word_data;
+            assign bottom_data[slice*64 +: 64] = bottom_word_data;
+            assign write_data[slice*64 +: 64] = write_word_data;
+        end
+    endgenerate
 
 endmodule
