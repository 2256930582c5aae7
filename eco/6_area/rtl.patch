diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -504,10 +504,10 @@
      - ID
      - 31:0
      - RO
-     - 0x4D445501, 0x4D445502 or 0x4D445503
-     - block identity and revision. Bits 1:0 are the revision field, 1 in
-       the base revision, 2 in the second stepping from release 1.1 and 3
-       in the third stepping
+     - 0x4D445501, 0x4D445502, 0x4D445503 or 0x4D445505
+     - block identity and revision. Bits 2:0 are the revision field, 1 in
+       the base revision, 2 in the second stepping from release 1.1, 3 in
+       the third stepping and 5 in the fifth (area recovery) stepping
    * - 0x004
      - SEARCH
      - 7:0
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
