diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_SEARCH = 12'h004;
   localparam logic [11:0] ADDR_PICTURE = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h4d44_5503;
+  localparam logic [31:0] ID_VALUE = 32'h4d44_5505;
   localparam logic [15:0] SEARCH_RESET = 16'h3304;
   localparam logic [15:0] PICTURE_RESET = 16'h242d;
   localparam logic [15:0] SEARCH_MASK = 16'h77ff;
