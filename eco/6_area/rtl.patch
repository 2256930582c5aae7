diff -ruN a/rtl/mdu_apb.v b/rtl/mdu_apb.v
--- a/rtl/mdu_apb.v
+++ b/rtl/mdu_apb.v
@@ -28,7 +28,7 @@
     input  wire        core_alive
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4d445503;
+    localparam [31:0] BLOCK_ID = 32'h4d445505;
 
     // ACCESS DECODE
     // The access phase always follows with apb_pready high, including after a setup phase
