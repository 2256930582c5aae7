`timescale 1ns/1ps

module mdu_xcheck_tb;

  // PORTS
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         win_valid;
  logic [63:0]  win_data;
  wire          win_ready;
  logic         cur_valid;
  logic [63:0]  cur_data;
  wire          cur_ready;
  logic         hint_valid;
  logic [31:0]  hint_data;
  wire          hint_ready;
  wire          dec_valid;
  wire  [127:0] dec_data;
  logic         dec_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  mdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_ready   (win_ready),
    .cur_valid   (cur_valid),
    .cur_data    (cur_data),
    .cur_ready   (cur_ready),
    .hint_valid  (hint_valid),
    .hint_data   (hint_data),
    .hint_ready  (hint_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever
      #3.5714 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever
      #10 pclk = ~pclk;
  end

  // CHECKS
  bit core_checks_on;
  bit apb_checks_on;
  int faults;
  int edges_checked;

  function automatic void fault(input string message);
    faults++;
    if (faults <= 10)
      $display("XCHECK ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk or negedge clk) begin : core_outputs
    if (core_checks_on) begin
      edges_checked++;
      if ($isunknown({win_ready, cur_ready, hint_ready, dec_valid}))
        fault($sformatf("win_ready %b cur_ready %b hint_ready %b dec_valid %b", win_ready, cur_ready, hint_ready,
                        dec_valid));
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        fault($sformatf("dec_data %h with dec_valid high", dec_data));
    end
  end

  always @(posedge pclk or negedge pclk) begin : apb_outputs
    if (apb_checks_on && $isunknown({apb_pready, apb_pslverr}))
      fault($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  // STIMULUS
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) begin
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fault($sformatf("no apb_pready for a read of 0x%03h", address));
    else if ($isunknown(apb_prdata))
      fault($sformatf("read of 0x%03h returns %h", address, apb_prdata));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin : stimulus
    int waited;
    faults = 0;
    edges_checked = 0;
    core_checks_on = 1'b0;
    apb_checks_on = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    hint_valid = 1'b0;
    hint_data = '0;
    dec_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(posedge clk);
    core_checks_on = 1'b1;
    @(posedge pclk);
    apb_checks_on = 1'b1;
    #100;
    presetn = 1'b1;
    #17;
    rst_n = 1'b1;

    repeat (300) @(negedge clk);
    apb_read(12'h000);
    apb_read(12'h00c);

    // One macroblock of ramps with a zero hint that starts a picture and a slice
    fork
      begin : window
        int  count;
        bit  offered;
        count = 0;
        offered = 1'b0;
        while (count < 192) begin
          @(negedge clk);
          if (offered)
            count++;
          win_valid = count < 192;
          win_data = {8{8'(count)}} + 64'h0706_0504_0302_0100;
          offered = win_valid && win_ready === 1'b1;
        end
      end
      begin : current
        int  count;
        bit  offered;
        count = 0;
        offered = 1'b0;
        while (count < 32) begin
          @(negedge clk);
          if (offered)
            count++;
          cur_valid = count < 32;
          cur_data = {8{8'(count + 3)}} + 64'h0706_0504_0302_0100;
          offered = cur_valid && cur_ready === 1'b1;
        end
      end
      begin : hint
        bit offered;
        offered = 1'b0;
        while (!offered) begin
          @(negedge clk);
          hint_valid = 1'b1;
          hint_data = 32'h000c_0000;
          offered = hint_ready === 1'b1;
        end
        @(negedge clk);
        hint_valid = 1'b0;
      end
    join

    waited = 0;
    while (dec_valid !== 1'b1 && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (dec_valid !== 1'b1)
      fault("no record within 8000 cycles of the macroblock");
    else
      $display("record %h after %0d cycles", dec_data, waited);
    repeat (200) @(negedge clk);
    apb_read(12'h00c);

    $display("%0d clock edges checked", edges_checked);
    if (faults == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d fault(s)", faults);
    $finish;
  end

endmodule
