diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_SEARCH = 12'h004;
   localparam logic [11:0] ADDR_PICTURE = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h4d44_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4d44_5502;
   localparam logic [15:0] SEARCH_RESET = 16'h3304;
   localparam logic [15:0] PICTURE_RESET = 16'h242d;
   localparam logic [15:0] SEARCH_MASK = 16'h77ff;
@@ -627,6 +627,22 @@
     end
   end
 
+  // apb_prdata must be 0 after every rising pclk edge that served no read: idle cycles, writes and the edge
+  // that ends a read. apb_pready is taken at the falling edge before, where it is settled.
+  logic apb_pready_seen;
+  bit   apb_read_served;
+
+  always @(posedge pclk) begin
+    apb_read_served = apb_psel === 1'b1 && apb_pwrite === 1'b0
+                      && !(apb_penable === 1'b1 && apb_pready_seen === 1'b1);
+  end
+
+  always @(negedge pclk) begin : apb_read_data_rule
+    if (apb_checks_on && !apb_read_served && apb_prdata !== 32'h0)
+      error($sformatf("apb_prdata is 0x%08h after a pclk edge that served no read", apb_prdata));
+    apb_pready_seen = apb_pready;
+  end
+
   // CLOCKS
   task automatic core_clock();
     forever
@@ -1465,10 +1481,44 @@
       error($sformatf("read of unmapped 0x%03h returns 0x%08h", address, data));
   endtask
 
+  // One access of a back-to-back train, checked in full. Writes go only to ID and unmapped addresses, so the
+  // shadows stay valid.
+  task automatic bus_expect(input bit write, input logic [11:0] address, input logic [31:0] expected,
+                            input string what);
+    bit slverr;
+    slverr = address[11:4] != 8'h0;
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = step(rng_junk);
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    if (apb_pready !== 1'b1)
+      error($sformatf("%s: no apb_pready in the access to 0x%03h", what, address));
+    else if (apb_pslverr !== slverr)
+      error($sformatf("%s: apb_pslverr %b on the access to 0x%03h, expected %b", what, apb_pslverr, address,
+                      slverr));
+    else if (apb_prdata !== expected)
+      error($sformatf("%s: apb_prdata 0x%08h at 0x%03h, expected 0x%08h", what, apb_prdata, address, expected));
+  endtask
+
+  task automatic bus_idle(input bit write, input logic [11:0] address);
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+  endtask
+
   task automatic test_registers();
     logic [31:0] status;
     logic [31:0] pattern;
     logic [11:0] unmapped [14];
+    logic [11:0] lookalikes [16];
+    logic [31:0] search;
+    logic [31:0] picture;
 
     reg_expect(ADDR_ID, ID_VALUE, "ID");
     reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
@@ -1523,6 +1573,50 @@
     reg_read(ADDR_STATUS, status);
     if (status[18] !== 1'b0)
       error($sformatf("STATUS 0x%08h: bit 18 set by writes that changed no register", status));
+
+    // The revision bits must follow the full ID decode. Unmapped addresses with paddr[3:2] = 0 are read
+    // straight after ID reads and writes, and writes with paddr[3:2] = 0 are followed by reads of the other
+    // registers, back to back, with idle cycles that hold the ID address in between.
+    lookalikes[0] = 12'h010;
+    lookalikes[1] = 12'h020;
+    lookalikes[2] = 12'h040;
+    lookalikes[3] = 12'h080;
+    lookalikes[4] = 12'h100;
+    lookalikes[5] = 12'h200;
+    lookalikes[6] = 12'h400;
+    lookalikes[7] = 12'h800;
+    for (int i = 8; i < 16; i++)
+      lookalikes[i] = 12'(pick(1, 255) * 16 + pick(0, 3));
+    search = {16'h0, shadow_search};
+    picture = {16'h0, shadow_picture};
+    bus_hold();
+    foreach (lookalikes[i]) begin
+      bus_expect(1'b0, ADDR_ID, ID_VALUE, "ID before an unmapped read");
+      bus_expect(1'b0, lookalikes[i], 32'h0, "unmapped read after an ID read");
+      bus_expect(1'b1, ADDR_ID | 12'(i % 4), 32'h0, "ID write");
+      bus_expect(1'b0, lookalikes[i], 32'h0, "unmapped read after an ID write");
+      bus_expect(1'b0, ADDR_SEARCH, search, "SEARCH after an unmapped read");
+      bus_expect(1'b1, ADDR_ID, 32'h0, "ID write");
+      bus_expect(1'b0, ADDR_PICTURE, picture, "PICTURE after an ID write");
+      bus_expect(1'b1, ADDR_ID, 32'h0, "ID write");
+      bus_expect(1'b0, ADDR_STATUS, status, "STATUS after an ID write");
+      bus_expect(1'b1, lookalikes[i], 32'h0, "unmapped write");
+      bus_expect(1'b0, ADDR_SEARCH, search, "SEARCH after an unmapped write");
+      bus_expect(1'b1, lookalikes[i], 32'h0, "unmapped write");
+      bus_expect(1'b0, ADDR_PICTURE, picture, "PICTURE after an unmapped write");
+      bus_expect(1'b1, lookalikes[i], 32'h0, "unmapped write");
+      bus_expect(1'b0, ADDR_STATUS, status, "STATUS after an unmapped write");
+      bus_expect(1'b1, lookalikes[i], 32'h0, "unmapped write");
+      bus_expect(1'b0, ADDR_ID, ID_VALUE, "ID after an unmapped write");
+      bus_idle(1'b0, ADDR_ID);
+      bus_idle(1'b1, ADDR_ID);
+      bus_idle(1'b0, lookalikes[i]);
+    end
+    bus_release();
+    reg_expect(ADDR_ID, ID_VALUE, "ID after the unmapped trains");
+    reg_expect(ADDR_SEARCH, search, "SEARCH after the unmapped trains");
+    reg_expect(ADDR_PICTURE, picture, "PICTURE after the unmapped trains");
+    reg_expect(ADDR_STATUS, status, "STATUS after the unmapped trains");
   endtask
 
   // A starved window stream makes the core idle between macroblocks, and the configuration writes land in
