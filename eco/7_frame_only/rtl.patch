diff -ruN a/rtl/mdu.v b/rtl/mdu.v
--- a/rtl/mdu.v	2026-12-25 18:06:18.986035199 +0000
+++ b/rtl/mdu.v	2026-12-25 18:09:12.791386443 +0000
@@ -70,6 +70,7 @@
     wire [3:0]          base_dy;
     wire                mb_start;
     wire [21:0]         mb_hint;
+    wire                mb_frame_only;
     wire                field_valid;
     wire                field_bottom;
     wire                field_ref;
@@ -112,6 +113,7 @@
         .base_dy          (base_dy),
         .mb_start         (mb_start),
         .mb_hint          (mb_hint),
+        .mb_frame_only    (mb_frame_only),
         .field_valid      (field_valid),
         .field_bottom     (field_bottom),
         .field_ref        (field_ref),
@@ -222,6 +224,7 @@
         .test_enable    (scan_en),
         .mb_start       (mb_start),
         .mb_hint        (mb_hint[19:0]),
+        .frame_only     (mb_frame_only),
         .start_allowed  (start_allowed),
         .config_new     (config_new),
         .config_data    (config_data),
diff -ruN a/rtl/mdu_apb.v b/rtl/mdu_apb.v
--- a/rtl/mdu_apb.v	2026-12-25 18:06:18.986319501 +0000
+++ b/rtl/mdu_apb.v	2026-12-25 18:09:12.792296256 +0000
@@ -28,7 +28,7 @@
     input  wire        core_alive
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4d445505;
+    localparam [31:0] BLOCK_ID = 32'h4d445506;
 
     // ACCESS DECODE
     // The access phase always follows with apb_pready high, including after a setup phase
diff -ruN a/rtl/mdu_decide.v b/rtl/mdu_decide.v
--- a/rtl/mdu_decide.v	2026-12-25 18:06:18.984129710 +0000
+++ b/rtl/mdu_decide.v	2026-12-25 18:09:12.792088968 +0000
@@ -7,6 +7,7 @@
     // SEARCH
     input  wire         mb_start,
     input  wire [19:0]  mb_hint,
+    input  wire         frame_only,    // hint bit 22 of the macroblock (change 4)
     output reg          start_allowed,
 
     // CONFIGURATION
@@ -235,9 +236,17 @@
     reg  [11:0]  next_p1x;
     reg  [11:0]  next_p1y;
 
-    assign frame_wins = (frame_cost_1 <= field_cost_1) && (frame_cost_1 <= dual_cost_1);
+    // FRAME ONLY
+    // With frame_only set, frame wins whenever the frame tracker holds a valid candidate, and the macroblock has
+    // none (mode 3) otherwise, whatever the field and dual-prime costs; the cost fields stay as found. A valid frame
+    // cost is at most 256 x 255 + 255 x 36 = 74,460, below 98,304, so bits 16 and 15 are both set only by NO_COST.
+    // The bench asserts that bound on the frame cost of every record.
+    wire frame_valid = ~(frame_cost_1[16] & frame_cost_1[15]);
+
+    assign frame_wins = ((frame_cost_1 <= field_cost_1) && (frame_cost_1 <= dual_cost_1)) || frame_only;
     assign field_wins = field_cost_1 <= dual_cost_1;
-    assign none_found = (frame_cost_1 == NO_COST) && (field_cost_1 == NO_COST) && (dual_cost_1 == NO_COST);
+    assign none_found = ((frame_cost_1 == NO_COST) && (field_cost_1 == NO_COST) && (dual_cost_1 == NO_COST))
+                        || (frame_only && !frame_valid);
 
     always @(*) begin
         record          = 128'd0;
diff -ruN a/rtl/mdu_loader.v b/rtl/mdu_loader.v
--- a/rtl/mdu_loader.v	2026-12-25 18:06:18.984600783 +0000
+++ b/rtl/mdu_loader.v	2026-12-25 18:09:08.156318201 +0000
@@ -13,6 +13,7 @@
     output wire        cur_ready,
     input  wire        hint_valid,
     input  wire [21:0] hint_data,
+    input  wire        hint_frame_only,   // hint bit 22 (change 4)
     output wire        hint_ready,
 
     // sequencer
@@ -27,6 +28,7 @@
     output reg         current_buffer,
     output wire        hint_available,
     output wire [21:0] hint,
+    output wire        frame_only,
 
     // window store
     output wire        fill_write,
@@ -62,7 +64,9 @@
         .in_ready  (win_ready),
         .out_valid (window_word_valid),
         .out_data  (fill_data),
-        .out_ready (fill_write)
+        .out_ready (fill_write),
+        .in_side   (1'b0),
+        .out_side  ()
     );
 
     mdu_skid #(
@@ -76,11 +80,14 @@
         .in_ready  (cur_ready),
         .out_valid (current_word_valid),
         .out_data  (store_data),
-        .out_ready (store_write)
+        .out_ready (store_write),
+        .in_side   (1'b0),
+        .out_side  ()
     );
 
     mdu_skid #(
-        .WIDTH (22)
+        .WIDTH (22),
+        .SIDE  (1)
     ) u_hint_skid (
         .clk       (clk),
         .rst_n     (rst_n),
@@ -90,7 +97,9 @@
         .in_ready  (hint_ready),
         .out_valid (hint_available),
         .out_data  (hint),
-        .out_ready (hint_take)
+        .out_ready (hint_take),
+        .in_side   (hint_frame_only),
+        .out_side  (frame_only)
     );
 
     // WINDOW FILL
diff -ruN a/rtl/mdu_search.v b/rtl/mdu_search.v
--- a/rtl/mdu_search.v	2026-12-25 18:06:18.984852183 +0000
+++ b/rtl/mdu_search.v	2026-12-25 18:09:08.159092115 +0000
@@ -15,7 +15,7 @@
     output wire                cur_ready,
     input  wire                hint_valid,
     /* verilator lint_off UNUSEDSIGNAL */
-    input  wire [31:0]         hint_data,         // bits 31:22 are reserved
+    input  wire [31:0]         hint_data,         // bit 22 is frame_only (change 4), bits 31:23 are reserved
     /* verilator lint_on UNUSEDSIGNAL */
     output wire                hint_ready,
 
@@ -29,6 +29,7 @@
     // to control
     output wire                mb_start,
     output wire [21:0]         mb_hint,
+    output wire                mb_frame_only,
     output wire                field_valid,
     output wire                field_bottom,
     output wire                field_ref,
@@ -66,6 +67,7 @@
     wire             current_buffer;
     wire             hint_available;
     wire [21:0]      hint;
+    wire             hint_frame_only;
     wire             hint_take;
     wire             fill_write;
     wire             fill_field;
@@ -122,6 +124,7 @@
         .cur_ready       (cur_ready),
         .hint_valid      (hint_valid),
         .hint_data       (hint_data[21:0]),
+        .hint_frame_only (hint_data[22]),
         .hint_ready      (hint_ready),
         .read_top        (read_top),
         .read_bottom     (read_bottom),
@@ -134,6 +137,7 @@
         .current_buffer  (current_buffer),
         .hint_available  (hint_available),
         .hint            (hint),
+        .frame_only      (hint_frame_only),
         .fill_write      (fill_write),
         .fill_field      (fill_field),
         .fill_bank       (fill_bank),
@@ -159,11 +163,13 @@
         .base_dy          (base_dy),
         .mb_start         (mb_start),
         .mb_hint          (mb_hint),
+        .mb_frame_only    (mb_frame_only),
         .mb_end           (mb_end),
         .window_full      (window_full),
         .current_full     (current_full),
         .hint_available   (hint_available),
         .hint             (hint),
+        .hint_frame_only  (hint_frame_only),
         .hint_take        (hint_take),
         .top_read         (read_top),
         .top_line         (top_line),
diff -ruN a/rtl/mdu_sequencer.v b/rtl/mdu_sequencer.v
--- a/rtl/mdu_sequencer.v	2026-12-25 18:06:18.985180689 +0000
+++ b/rtl/mdu_sequencer.v	2026-12-25 18:09:08.160301370 +0000
@@ -14,6 +14,7 @@
     input  wire [3:0]       base_dy,
     output reg              mb_start,
     output reg  [21:0]      mb_hint,
+    output reg              mb_frame_only,    // hint bit 22 of the running macroblock (change 4)
     output reg              mb_end,
 
     // loader
@@ -21,6 +22,7 @@
     input  wire             current_full,
     input  wire             hint_available,
     input  wire [21:0]      hint,
+    input  wire             hint_frame_only,
     output wire             hint_take,
 
     // window reads
@@ -359,6 +361,15 @@
         end
     end
 
+    // Hint bit 22 of change 4 is a spare flop joined to a free leaf of the free-running clock, held on hint_take.
+    // It has no reset: the decision reads it only for a macroblock whose hint was taken, so it is loaded before
+    // it is read.
+    always @(posedge clk) begin
+        if (hint_take) begin
+            mb_frame_only <= hint_frame_only;
+        end
+    end
+
     // DUAL-PRIME BASE
     wire base_clk;
 
diff -ruN a/rtl/mdu_skid.v b/rtl/mdu_skid.v
--- a/rtl/mdu_skid.v	2026-12-25 18:06:18.985318347 +0000
+++ b/rtl/mdu_skid.v	2026-12-25 18:06:24.233383824 +0000
@@ -1,6 +1,7 @@
 // Two-entry skid buffer with a registered ready.
 module mdu_skid #(
-    parameter WIDTH = 64
+    parameter WIDTH = 64,
+    parameter SIDE = 0
 ) (
     input  wire             clk,
     input  wire             rst_n,
@@ -10,7 +11,9 @@
     output reg              in_ready,
     output wire             out_valid,
     output wire [WIDTH-1:0] out_data,
-    input  wire             out_ready
+    input  wire             out_ready,
+    input  wire             in_side,
+    output wire             out_side
 );
 
     reg [WIDTH-1:0] entry0;
@@ -71,4 +74,28 @@
     assign out_valid = |count;
     assign out_data = read_pointer ? entry1 : entry0;
 
+    // SIDE BIT
+    // Change 4 keeps hint bit 22 beside the entries in two registers of the free-running clock, each held on its
+    // entry's load enable, since its flops are spares joined to free leaves after the layout was made. They have no
+    // reset, like the entries, and are read through the same pointer.
+    generate
+        if (SIDE) begin : g_side
+            reg side0;
+            reg side1;
+
+            always @(posedge clk) begin
+                if (push & ~write_pointer) begin
+                    side0 <= in_side;
+                end
+                if (push & write_pointer) begin
+                    side1 <= in_side;
+                end
+            end
+
+            assign out_side = read_pointer ? side1 : side0;
+        end else begin : g_no_side
+            assign out_side = 1'b0;
+        end
+    endgenerate
+
 endmodule
