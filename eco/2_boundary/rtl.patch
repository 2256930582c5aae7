diff -ruN a/rtl/mdu.v b/rtl/mdu.v
--- a/rtl/mdu.v
+++ b/rtl/mdu.v
@@ -214,42 +214,44 @@
     wire        config_new;
     wire [27:0] config_data;
     wire [15:0] records_taken;
+    wire        boundary_taken;
 
     mdu_decide u_decide (
-        .clk           (clk),
-        .rst_n         (core_rst_n),
-        .mb_start      (mb_start),
-        .mb_hint       (mb_hint[19:0]),
-        .start_allowed (start_allowed),
-        .config_new    (config_new),
-        .config_data   (config_data),
-        .holds_config  (holds_config),
-        .lambda        (lambda),
-        .shift_h       (shift_h),
-        .shift_v       (shift_v),
-        .width         (width),
-        .height        (height),
-        .position_c    (position_c),
-        .position_r    (position_r),
-        .p0x           (p0x),
-        .p0y           (p0y),
-        .p1x           (p1x),
-        .p1y           (p1y),
-        .costs_final   (costs_final),
-        .top_cost      (top_cost),
-        .top_id        (top_id),
-        .bottom_cost   (bottom_cost),
-        .bottom_id     (bottom_id),
-        .frame_cost    (frame_cost),
-        .frame_id      (frame_id),
-        .dual_cost     (dual_cost),
-        .dual_id       (dual_id),
-        .base_dx       (base_dx),
-        .base_dy       (base_dy),
-        .dec_valid     (dec_valid),
-        .dec_data      (dec_data),
-        .dec_ready     (dec_ready),
-        .records_taken (records_taken)
+        .clk            (clk),
+        .rst_n          (core_rst_n),
+        .mb_start       (mb_start),
+        .mb_hint        (mb_hint[19:0]),
+        .start_allowed  (start_allowed),
+        .config_new     (config_new),
+        .config_data    (config_data),
+        .holds_config   (holds_config),
+        .lambda         (lambda),
+        .shift_h        (shift_h),
+        .shift_v        (shift_v),
+        .width          (width),
+        .height         (height),
+        .position_c     (position_c),
+        .position_r     (position_r),
+        .p0x            (p0x),
+        .p0y            (p0y),
+        .p1x            (p1x),
+        .p1y            (p1y),
+        .costs_final    (costs_final),
+        .top_cost       (top_cost),
+        .top_id         (top_id),
+        .bottom_cost    (bottom_cost),
+        .bottom_id      (bottom_id),
+        .frame_cost     (frame_cost),
+        .frame_id       (frame_id),
+        .dual_cost      (dual_cost),
+        .dual_id        (dual_id),
+        .base_dx        (base_dx),
+        .base_dy        (base_dy),
+        .dec_valid      (dec_valid),
+        .dec_data       (dec_data),
+        .dec_ready      (dec_ready),
+        .records_taken  (records_taken),
+        .boundary_taken (boundary_taken)
     );
 
     // CLOCK DOMAIN CROSSINGS
@@ -257,7 +259,7 @@
     wire [27:0] config_holding;
     wire        config_acknowledge;
     wire        status_request;
-    wire [16:0] status_holding;
+    wire [17:0] status_holding;
     wire        status_acknowledge;
     wire        core_alive;
 
@@ -271,6 +273,7 @@
         .config_data        (config_data),
         .holds_config       (holds_config),
         .records_taken      (records_taken),
+        .boundary_taken     (boundary_taken),
         .status_request     (status_request),
         .status_holding     (status_holding),
         .status_acknowledge (status_acknowledge),
diff -ruN a/rtl/mdu_apb.v b/rtl/mdu_apb.v
--- a/rtl/mdu_apb.v
+++ b/rtl/mdu_apb.v
@@ -23,7 +23,7 @@
 
     // STATUS FROM THE CORE
     input  wire        status_request,
-    input  wire [16:0] status_holding,
+    input  wire [17:0] status_holding,
     output wire        status_acknowledge,
     input  wire        core_alive
 );
@@ -48,6 +48,7 @@
     reg  [15:0] records;
     reg         holds;
     reg         update_pending;
+    reg         boundary;
     wire        alive;
 
     always @(*) begin
@@ -55,28 +56,31 @@
             2'd0:    read_data = BLOCK_ID;
             2'd1:    read_data = {17'd0, search[13:11], 1'b0, search[10:8], search[7:0]};
             2'd2:    read_data = {17'd0, picture[13:7], 1'b0, picture[6:0]};
-            default: read_data = {13'd0, update_pending, holds, alive, records};
+            default: read_data = {12'd0, boundary, update_pending, holds, alive, records};
         endcase
     end
 
     // ACCESS RESPONSE
     reg        write_search;
     reg        write_picture;
+    reg        clear_boundary;
     reg [14:0] write_data;
 
     always @(posedge pclk or negedge rst_n) begin
         if (!rst_n) begin
-            apb_pready    <= 1'b0;
-            apb_pslverr   <= 1'b0;
-            apb_prdata    <= 32'd0;
-            write_search  <= 1'b0;
-            write_picture <= 1'b0;
+            apb_pready     <= 1'b0;
+            apb_pslverr    <= 1'b0;
+            apb_prdata     <= 32'd0;
+            write_search   <= 1'b0;
+            write_picture  <= 1'b0;
+            clear_boundary <= 1'b0;
         end else begin
-            apb_pready    <= serve;
-            apb_pslverr   <= serve & ~mapped;
-            apb_prdata    <= (serve && !apb_pwrite && mapped) ? read_data : 32'd0;
-            write_search  <= serve & apb_pwrite & mapped & (index == 2'd1);
-            write_picture <= serve & apb_pwrite & mapped & (index == 2'd2);
+            apb_pready     <= serve;
+            apb_pslverr    <= serve & ~mapped;
+            apb_prdata     <= (serve && !apb_pwrite && mapped) ? read_data : 32'd0;
+            write_search   <= serve & apb_pwrite & mapped & (index == 2'd1);
+            write_picture  <= serve & apb_pwrite & mapped & (index == 2'd2);
+            clear_boundary <= serve & apb_pwrite & mapped & (index == 2'd3) & apb_pwdata[19];
         end
     end
 
@@ -181,11 +185,11 @@
     end
 
     // STATUS CAPTURE
-    wire [16:0] status_data;
+    wire [17:0] status_data;
     wire        status_commit;
 
     mdu_handshake_receive #(
-        .WIDTH (17)
+        .WIDTH (18)
     ) u_status_receive (
         .clk         (pclk),
         .rst_n       (rst_n),
@@ -206,4 +210,16 @@
         end
     end
 
+    // BOUNDARY BIT
+    // Write one to clear; a report that sets it in the same cycle wins.
+    always @(posedge pclk or negedge rst_n) begin
+        if (!rst_n) begin
+            boundary <= 1'b0;
+        end else if (status_commit && status_data[17]) begin
+            boundary <= 1'b1;
+        end else if (clear_boundary) begin
+            boundary <= 1'b0;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/mdu_config.v b/rtl/mdu_config.v
--- a/rtl/mdu_config.v
+++ b/rtl/mdu_config.v
@@ -13,8 +13,9 @@
     // STATUS TO APB
     input  wire        holds_config,
     input  wire [15:0] records_taken,
+    input  wire        boundary_taken,
     output wire        status_request,
-    output wire [16:0] status_holding,
+    output wire [17:0] status_holding,
     input  wire        status_acknowledge,
     output reg         core_alive
 );
@@ -31,16 +32,32 @@
         .acknowledge (config_acknowledge)
     );
 
+    // BOUNDARY EVENT
+    // Reports run back to back and carry only a sampled level, so an event waits here for the
+    // next report. An event in the cycle a report loads stays pending for the one after.
+    wire status_idle;
+    reg  boundary_pending;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            boundary_pending <= 1'b0;
+        end else if (boundary_taken) begin
+            boundary_pending <= 1'b1;
+        end else if (status_idle) begin
+            boundary_pending <= 1'b0;
+        end
+    end
+
     // reports run back to back, so their progress is not needed here
     /* verilator lint_off PINCONNECTEMPTY */
     mdu_handshake_send #(
-        .WIDTH (17)
+        .WIDTH (18)
     ) u_status_send (
         .clk         (clk),
         .rst_n       (rst_n),
         .start       (1'b1),
-        .data        ({holds_config, records_taken}),
-        .idle        (),
+        .data        ({boundary_pending, holds_config, records_taken}),
+        .idle        (status_idle),
         .done        (),
         .request     (status_request),
         .holding     (status_holding),
diff -ruN a/rtl/mdu_decide.v b/rtl/mdu_decide.v
--- a/rtl/mdu_decide.v
+++ b/rtl/mdu_decide.v
@@ -43,7 +43,8 @@
     output reg          dec_valid,
     output reg  [127:0] dec_data,
     input  wire         dec_ready,
-    output reg  [15:0]  records_taken
+    output reg  [15:0]  records_taken,
+    output wire         boundary_taken  // a record on the window boundary leaves in this cycle
 );
 
     localparam [16:0] NO_COST = 17'h1ffff;
@@ -310,6 +311,29 @@
         end
     end
 
+    // WINDOW BOUNDARY
+    // Read from the record on the port: an offset at the end of the search range of its mode.
+    wire       record_none;
+    wire       record_frame;
+    wire [5:0] record_off0x;
+    wire [4:0] record_off0y;
+    wire [5:0] record_off1x;
+    wire [3:0] record_off1y;
+    wire       horizontal_end;
+    wire       vertical_end;
+
+    assign record_none    = dec_data[1:0] == 2'd3;
+    assign record_frame   = dec_data[1:0] == 2'd0;
+    assign record_off0x   = dec_data[112:107];
+    assign record_off0y   = dec_data[117:113];
+    assign record_off1x   = dec_data[123:118];
+    assign record_off1y   = dec_data[127:124];
+    assign horizontal_end = (record_off0x == 6'd16) | (record_off0x == 6'h30) | (record_off1x == 6'd16) | (record_off1x == 6'h30);
+    assign vertical_end   = (record_frame ? ((record_off0y == 5'd8) | (record_off0y == 5'h18))
+                                          : ((record_off0y == 5'd4) | (record_off0y == 5'h1c)))
+                          | (record_off1y == 4'd4) | (record_off1y == 4'hc);
+    assign boundary_taken = dec_valid & dec_ready & ~record_none & (horizontal_end | vertical_end);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             records_taken <= 16'd0;
