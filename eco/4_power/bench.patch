diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_SEARCH = 12'h004;
   localparam logic [11:0] ADDR_PICTURE = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h4d44_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4d44_5503;
   localparam logic [15:0] SEARCH_RESET = 16'h3304;
   localparam logic [15:0] PICTURE_RESET = 16'h242d;
   localparam logic [15:0] SEARCH_MASK = 16'h77ff;
@@ -1460,6 +1460,37 @@
     expect_status(records_taken, "status after swept APB resets");
   endtask
 
+  // Core reset swept in pclk steps across two status report periods, counted from the release of the reset
+  // before it, with no record in flight. The reset drops a report that has not committed, so STATUS read while
+  // rst_n is still low must give the last whole report: its count and bit 17, with bit 16 clear.
+  task automatic sweep_core_reset_on_report(input int points);
+    logic [31:0] status;
+    real         sampled;
+    real         release_ns;
+    expect_status(records_taken, "status before core resets swept across a report");
+    core_reset_begin();
+    release_ns = reset_start + 60.0;
+    core_reset_end(60.0);
+    for (int point = 0; point < points; point++) begin
+      wait_until(release_ns + 60.0 * pclk_period_ns);
+      status_read(status, sampled);
+      if ((status & ~32'h0008_0000) !== 32'h0003_0000)
+        fatal($sformatf("STATUS 0x%08h, expected 0x00030000 before a core reset swept across a report", status));
+      check_boundary(status, sampled, "STATUS before a core reset swept across a report");
+      wait_until(release_ns + (80 + point) * pclk_period_ns);
+      core_reset_begin();
+      wait_until(reset_start + 300.0);
+      status_read(status, sampled);
+      if ((status & ~32'h0008_0000) !== 32'h0002_0000)
+        error($sformatf("STATUS 0x%08h during a core reset %0d pclk into the report sweep, expected 0x00020000",
+                        status, point));
+      check_boundary(status, sampled, "STATUS during a core reset swept across a report");
+      release_ns = $realtime;
+      core_reset_end(60.0);
+    end
+    expect_status(0, "status after core resets swept across a report");
+  endtask
+
   task automatic test_cdc();
     set_rates(100, 100, 100);
     set_dec(DEC_ALWAYS, 100);
@@ -1467,6 +1498,7 @@
     sweep_core_reset_on_restart("reset_b", 20, 3);
     sweep_apb_reset_on_write("reset_b", 15, 3);
     sweep_apb_reset_on_report("workload", 15, 3);
+    sweep_core_reset_on_report(26);
   endtask
 
   // TEST: CONFIG
