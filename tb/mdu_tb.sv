`timescale 1ns/1ps

module mdu_tb;

  // LIMITS AND REGISTER MAP
  localparam int WIN_WORDS = 192;
  localparam int CUR_WORDS = 32;
  localparam int MAX_MB = 512;
  localparam int MAX_CASES = 16;
  localparam int MAX_ERRORS = 4;
  localparam int NO_LIMIT = 32'h7fff_ffff;
  localparam int STALL_LIMIT = 40000;
  localparam int MB_CYCLES_LIMIT = 3457;
  localparam int STATUS_POLLS = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SEARCH = 12'h004;
  localparam logic [11:0] ADDR_PICTURE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h4d44_5501;
  localparam logic [15:0] SEARCH_RESET = 16'h3304;
  localparam logic [15:0] PICTURE_RESET = 16'h242d;
  localparam logic [15:0] SEARCH_MASK = 16'h77ff;
  localparam logic [15:0] PICTURE_MASK = 16'h7f7f;

  localparam int HINT_SLICE = 18;
  localparam int HINT_PICTURE = 19;

  typedef enum int {DEC_ALWAYS, DEC_RANDOM, DEC_HOLD, DEC_BURST, DEC_MANUAL} dec_mode_t;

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

  // SETTINGS
  string       test_name;
  string       case_folder;
  int unsigned seed;
  real         clk_period_ns;
  real         pclk_period_ns;
  real         pclk_phase_ns;
  real         presetn_rise_ns = -1.0e9;
  real         watchdog_us;

  int unsigned rng_test;
  int unsigned rng_win;
  int unsigned rng_cur;
  int unsigned rng_hint;
  int unsigned rng_dec;
  int unsigned rng_junk;

  function automatic int unsigned step(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit draw(inout int unsigned state, input int percent);
    return int'(step(state) % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(step(rng_test) % unsigned'(high - low + 1));
  endfunction

  function automatic logic [63:0] junk64();
    return {step(rng_junk), step(rng_junk)};
  endfunction

  // ERRORS
  int errors;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run();
  endfunction

  // CASE STORE
  logic [63:0]  win_mem  [0:MAX_MB*WIN_WORDS-1];
  logic [63:0]  cur_mem  [0:MAX_MB*CUR_WORDS-1];
  logic [31:0]  hint_mem [0:MAX_MB-1];
  logic [31:0]  config_mem  [0:MAX_MB-1];
  logic [127:0] record_mem  [0:MAX_MB-1];
  logic [31:0]  meta_mem [0:2];

  string case_name   [MAX_CASES];
  int    case_base   [MAX_CASES];
  int    case_length [MAX_CASES];
  int    case_count;
  int    store_used;

  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) != 0)
      if (line.len() > 1)
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic void check_file(input string path, input int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      fatal($sformatf("case file %s is missing", path));
    else if (lines != expected)
      fatal($sformatf("case file %s has %0d lines, expected %0d", path, lines, expected));
  endfunction

  function automatic void load_case(input string name);
    string prefix;
    int    base;
    int    count;
    prefix = {case_folder, "/", name};
    check_file({prefix, ".meta.hex"}, 3);
    $readmemh({prefix, ".meta.hex"}, meta_mem);
    count = int'(meta_mem[0]);
    base = store_used;
    if (count < 1 || base + count > MAX_MB || case_count == MAX_CASES)
      fatal($sformatf("case %s: %0d macroblocks do not fit the store", name, count));
    check_file({prefix, ".win.hex"}, count * WIN_WORDS);
    check_file({prefix, ".cur.hex"}, count * CUR_WORDS);
    check_file({prefix, ".hint.hex"}, count);
    check_file({prefix, ".cfg.hex"}, count);
    check_file({prefix, ".rec.hex"}, count);
    $readmemh({prefix, ".win.hex"}, win_mem, base * WIN_WORDS, (base + count) * WIN_WORDS - 1);
    $readmemh({prefix, ".cur.hex"}, cur_mem, base * CUR_WORDS, (base + count) * CUR_WORDS - 1);
    $readmemh({prefix, ".hint.hex"}, hint_mem, base, base + count - 1);
    $readmemh({prefix, ".cfg.hex"}, config_mem, base, base + count - 1);
    $readmemh({prefix, ".rec.hex"}, record_mem, base, base + count - 1);
    case_name[case_count] = name;
    case_base[case_count] = base;
    case_length[case_count] = count;
    store_used = base + count;
    case_count++;
  endfunction

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name)
        return i;
    fatal($sformatf("bench: case %s was not loaded for test %s", name, test_name));
    return 0;
  endfunction

  function automatic string describe_mb(input int mb);
    for (int i = 0; i < case_count; i++)
      if (mb >= case_base[i] && mb < case_base[i] + case_length[i])
        return $sformatf("%s macroblock %0d", case_name[i], mb - case_base[i]);
    return "unknown macroblock";
  endfunction

  function automatic logic [31:0] case_cfg(input int index);
    return config_mem[case_base[index]];
  endfunction

  function automatic bit starts_picture(input int index);
    logic [31:0] hint;
    hint = hint_mem[case_base[index]];
    return hint[HINT_PICTURE] && hint[HINT_SLICE];
  endfunction

  // RECORD FIELDS
  function automatic void field_info(input int index, output string name, output int low, output int width,
                                     output bit signed_field);
    case (index)
      0:       begin name = "mode";       low = 0;   width = 2;  signed_field = 0; end
      1:       begin name = "v0x";        low = 2;   width = 12; signed_field = 1; end
      2:       begin name = "v0y";        low = 14;  width = 12; signed_field = 1; end
      3:       begin name = "sel0";       low = 26;  width = 1;  signed_field = 0; end
      4:       begin name = "v1x";        low = 27;  width = 12; signed_field = 1; end
      5:       begin name = "v1y";        low = 39;  width = 12; signed_field = 1; end
      6:       begin name = "sel1";       low = 51;  width = 1;  signed_field = 0; end
      7:       begin name = "dmx";        low = 52;  width = 2;  signed_field = 1; end
      8:       begin name = "dmy";        low = 54;  width = 2;  signed_field = 1; end
      9:       begin name = "frame_cost"; low = 56;  width = 17; signed_field = 0; end
      10:      begin name = "field_cost"; low = 73;  width = 17; signed_field = 0; end
      11:      begin name = "dp_cost";    low = 90;  width = 17; signed_field = 0; end
      12:      begin name = "off0x";      low = 107; width = 6;  signed_field = 1; end
      13:      begin name = "off0y";      low = 113; width = 5;  signed_field = 1; end
      14:      begin name = "off1x";      low = 118; width = 6;  signed_field = 1; end
      default: begin name = "off1y";      low = 124; width = 4;  signed_field = 1; end
    endcase
  endfunction

  function automatic int field_value(input logic [127:0] record, input int low, input int width,
                                     input bit signed_field);
    logic [127:0] shifted;
    int           value;
    shifted = record >> low;
    value = int'(shifted[31:0] & ((32'd1 << width) - 1));
    if (signed_field && value >= (1 << (width - 1)))
      value -= 1 << width;
    return value;
  endfunction

  function automatic string field_list(input logic [127:0] record);
    string text;
    string name;
    int    low;
    int    width;
    bit    signed_field;
    text = "";
    for (int i = 0; i < 16; i++) begin
      field_info(i, name, low, width, signed_field);
      text = {text, $sformatf(" %s=%0d", name, field_value(record, low, width, signed_field))};
    end
    return text;
  endfunction

  function automatic void report_mismatch(input int position, input int mb, input logic [127:0] expected,
                                          input logic [127:0] received);
    string name;
    string differ;
    int    low;
    int    width;
    bit    signed_field;
    int    expected_value;
    int    received_value;
    differ = "";
    for (int i = 0; i < 16; i++) begin
      field_info(i, name, low, width, signed_field);
      expected_value = field_value(expected, low, width, signed_field);
      received_value = field_value(received, low, width, signed_field);
      if (expected_value != received_value)
        differ = {differ, $sformatf(" %s expected %0d received %0d;", name, expected_value, received_value)};
    end
    error($sformatf("record %0d (%s) mismatch\n  expected %h\n  received %h\n  differs:%s\n  expected:%s\n  received:%s",
                    position, describe_mb(mb), expected, received, differ, field_list(expected),
                    field_list(received)));
  endfunction

  // SCHEDULE
  int  schedule[$];
  int  epoch;
  bit  streams_on;
  int  win_rate;
  int  cur_rate;
  int  hint_rate;
  bit  hint_noise;
  bit  hint_first_no_picture;
  int  hints_cleared;
  int  records_taken;
  int  check_limit;
  longint record_cycles[$];
  longint cycle;

  // Sources, sink and checks act on the falling clk edge, where every output of the unit is settled. A word
  // moved on the rising edge between two falling edges when valid and ready were both high at the first one
  // and rst_n was high at the rising edge.
  bit core_live;

  always @(posedge clk)
    core_live = rst_n === 1'b1;

  // WINDOW SOURCE
  int win_epoch;
  int win_pos;
  int win_word;
  bit win_offered;

  always @(negedge clk) begin : window_source
    bit free;
    if (win_epoch != epoch) begin
      win_epoch = epoch;
      win_pos = 0;
      win_word = 0;
      free = 1'b1;
    end else begin
      if (win_offered && core_live) begin
        win_word++;
        if (win_word == WIN_WORDS) begin
          win_word = 0;
          win_pos++;
        end
      end
      free = !win_valid || (win_offered && core_live);
    end
    if (free) begin
      if (streams_on && win_pos < schedule.size() && draw(rng_win, win_rate)) begin
        win_valid = 1'b1;
        win_data = win_mem[schedule[win_pos] * WIN_WORDS + win_word];
      end else begin
        win_valid = 1'b0;
        win_data = junk64();
      end
    end
    win_offered = win_valid && win_ready === 1'b1;
  end

  // CURRENT SOURCE
  int cur_epoch;
  int cur_pos;
  int cur_word;
  bit cur_offered;

  always @(negedge clk) begin : current_source
    bit free;
    if (cur_epoch != epoch) begin
      cur_epoch = epoch;
      cur_pos = 0;
      cur_word = 0;
      free = 1'b1;
    end else begin
      if (cur_offered && core_live) begin
        cur_word++;
        if (cur_word == CUR_WORDS) begin
          cur_word = 0;
          cur_pos++;
        end
      end
      free = !cur_valid || (cur_offered && core_live);
    end
    if (free) begin
      if (streams_on && cur_pos < schedule.size() && draw(rng_cur, cur_rate)) begin
        cur_valid = 1'b1;
        cur_data = cur_mem[schedule[cur_pos] * CUR_WORDS + cur_word];
      end else begin
        cur_valid = 1'b0;
        cur_data = junk64();
      end
    end
    cur_offered = cur_valid && cur_ready === 1'b1;
  end

  // HINT SOURCE
  int hint_epoch;
  int hint_pos;
  bit hint_offered;

  function automatic logic [31:0] hint_word(input int position);
    logic [31:0] hint;
    logic [31:0] noise;
    hint = hint_mem[schedule[position]];
    if (position == 0 && hint_first_no_picture)
      hint[HINT_PICTURE] = 1'b0;
    if (hint_noise) begin
      noise = step(rng_hint);
      hint[31:22] = noise[9:0];
    end
    return hint;
  endfunction

  always @(negedge clk) begin : hint_source
    bit free;
    if (hint_epoch != epoch) begin
      hint_epoch = epoch;
      hint_pos = 0;
      free = 1'b1;
    end else begin
      if (hint_offered && core_live)
        hint_pos++;
      free = !hint_valid || (hint_offered && core_live);
    end
    if (free) begin
      if (streams_on && hint_pos < schedule.size() && hint_pos <= hints_cleared && draw(rng_hint, hint_rate)) begin
        hint_valid = 1'b1;
        hint_data = hint_word(hint_pos);
      end else begin
        hint_valid = 1'b0;
        hint_data = step(rng_junk);
      end
    end
    hint_offered = hint_valid && hint_ready === 1'b1;
  end

  // RECORD SINK AND CHECK
  dec_mode_t    dec_mode;
  int           dec_rate;
  int           dec_burst;
  int           dec_pulses;
  bit           core_checks_on;
  bit           apb_checks_on;
  int           core_resets;
  int           apb_resets;
  bit           dec_seen_valid;
  bit           dec_seen_ready;
  logic [127:0] dec_seen_data;

  always @(negedge rst_n)
    core_resets++;

  always @(negedge presetn)
    apb_resets++;

  function automatic void take_record(input logic [127:0] received);
    int mb;
    if (records_taken >= schedule.size()) begin
      error($sformatf("unexpected record %h after %0d records", received, records_taken));
    end else if (records_taken < check_limit) begin
      mb = schedule[records_taken];
      if (received !== record_mem[mb])
        report_mismatch(records_taken, mb, record_mem[mb], received);
    end
    record_cycles.push_back(cycle);
    records_taken++;
  endfunction

  always @(negedge clk) begin : record_sink
    cycle++;
    if (core_checks_on && dec_seen_valid && core_live && rst_n === 1'b1) begin
      if (dec_seen_ready) begin
        take_record(dec_seen_data);
      end else if (dec_valid !== 1'b1) begin
        error("dec_valid fell before dec_ready took the record");
      end else if (dec_data !== dec_seen_data) begin
        error($sformatf("dec_data changed from %h to %h while the record waited", dec_seen_data, dec_data));
      end
    end
    case (dec_mode)
      DEC_ALWAYS: dec_ready = 1'b1;
      DEC_RANDOM: dec_ready = draw(rng_dec, dec_rate);
      DEC_HOLD:   dec_ready = 1'b0;
      DEC_BURST: begin
        if (dec_burst > 0) begin
          dec_burst--;
          dec_ready = 1'b0;
        end else begin
          if (step(rng_dec) % 400 == 0)
            dec_burst = 1 + int'(step(rng_dec) % 600);
          dec_ready = 1'b1;
        end
      end
      default: begin
        dec_ready = dec_pulses > 0 && dec_valid === 1'b1;
        if (dec_ready)
          dec_pulses--;
      end
    endcase
    dec_seen_valid = rst_n === 1'b1 && dec_valid === 1'b1;
    dec_seen_ready = dec_ready;
    dec_seen_data = dec_data;
  end

  // INTERFACE RULES
  always @(posedge clk or negedge clk) begin : core_port_rules
    if (core_checks_on) begin
      if (rst_n !== 1'b1) begin
        if ({win_ready, cur_ready, hint_ready, dec_valid} !== 4'b0000)
          error($sformatf("core reset: win_ready %b cur_ready %b hint_ready %b dec_valid %b, expected all low",
                          win_ready, cur_ready, hint_ready, dec_valid));
      end else if ($isunknown({win_ready, cur_ready, hint_ready, dec_valid})) begin
        error($sformatf("unknown control output: win_ready %b cur_ready %b hint_ready %b dec_valid %b",
                        win_ready, cur_ready, hint_ready, dec_valid));
      end
    end
  end

  always @(posedge pclk or negedge pclk) begin : apb_port_rules
    if (apb_checks_on) begin
      if (presetn !== 1'b1) begin
        if (apb_pready !== 1'b0)
          error("apb_pready is not low during the APB reset");
      end else if ($isunknown({apb_pready, apb_pslverr})) begin
        error($sformatf("unknown APB output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  // CLOCKS
  task automatic core_clock();
    forever
      #(clk_period_ns / 2.0) clk = ~clk;
  endtask

  task automatic apb_clock();
    #(pclk_phase_ns);
    forever
      #(pclk_period_ns / 2.0) pclk = ~pclk;
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // APB MASTER
  bit          apb_lock;
  bit          apb_abort_ok;
  bit          bypass;
  logic [15:0] shadow_search;
  logic [15:0] shadow_picture;

  // One process runs every access. Callers queue a request and wait for its ticket, which keeps each call
  // site small after Verilator inlines the tasks.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_slverr;
  bit          response_aborted;
  int          request_ticket;
  int          done_ticket;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int ticket;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_ticket++;
    ticket = request_ticket;
    wait (done_ticket == ticket);
    rdata = response_rdata;
    slverr = response_slverr;
    aborted = response_aborted;
    apb_lock = 1'b0;
  endtask

  // The master drives and samples on the falling pclk edge. apb_pready and apb_prdata come from flops, so the
  // values seen there are the ones the next rising edge completes the access with.
  task automatic apb_master();
    int waits;
    int allowed_waits;
    int required_waits;
    int resets_before;
    bit ready;
    forever begin
      wait (request_ticket != done_ticket);
      resets_before = apb_resets;
      @(negedge pclk);
      // The APB logic leaves reset two pclk edges after presetn rises. An access that starts before then
      // waits up to two cycles, and one whose setup phase is sampled while the logic is still in reset must wait.
      allowed_waits = ($realtime - presetn_rise_ns < 2.0 * pclk_period_ns) ? 2 : 0;
      required_waits = ($realtime - presetn_rise_ns < pclk_period_ns) ? 1 : 0;
      if (bypass) begin
        allowed_waits = 0;
        required_waits = 0;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_wdata : step(rng_junk);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && presetn === 1'b1 && waits < 4) begin
        @(negedge pclk);
        waits++;
      end
      response_rdata = apb_prdata;
      response_slverr = apb_pslverr === 1'b1;
      ready = apb_pready === 1'b1;
      @(posedge pclk);
      response_aborted = presetn !== 1'b1 || apb_resets != resets_before;
      if (response_aborted) begin
        if (!apb_abort_ok)
          error($sformatf("APB reset during an access to 0x%03h", request_address));
      end else if (!ready) begin
        fatal($sformatf("no apb_pready in the access phase to 0x%03h", request_address));
      end else if (waits > allowed_waits) begin
        error($sformatf("access to 0x%03h took %0d wait states, expected at most %0d", request_address, waits,
                        allowed_waits));
      end else if (waits < required_waits) begin
        error($sformatf("access to 0x%03h in the first pclk cycle after presetn rose took no wait state",
                        request_address));
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(step(rng_junk));
      done_ticket = request_ticket;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1'b1, address, data, rdata, slverr, aborted);
    if (!aborted && slverr)
      error($sformatf("apb_pslverr on a write to 0x%03h", address));
    if (!aborted && address[11:2] == ADDR_SEARCH[11:2])
      shadow_search = data[15:0] & SEARCH_MASK;
    if (!aborted && address[11:2] == ADDR_PICTURE[11:2])
      shadow_picture = data[15:0] & PICTURE_MASK;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, slverr, aborted);
    if (!aborted && slverr)
      error($sformatf("apb_pslverr on a read of 0x%03h", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // CONFIGURATION
  function automatic logic [31:0] shadow_cfg();
    return {shadow_picture, shadow_search};
  endfunction

  function automatic logic [31:0] masked_cfg(input logic [31:0] cfg);
    return cfg & {PICTURE_MASK, SEARCH_MASK};
  endfunction

  task automatic write_config(input logic [31:0] cfg);
    if (cfg[15:0] != shadow_search)
      reg_write(ADDR_SEARCH, {16'h0, cfg[15:0]});
    if (cfg[31:16] != shadow_picture)
      reg_write(ADDR_PICTURE, {16'h0, cfg[31:16]});
  endtask

  task automatic wait_config_done();
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[18])
        return;
    end
    fatal("STATUS bit 18 stays set: the configuration transfer does not complete");
  endtask

  task automatic apply_config(input logic [31:0] cfg);
    if (masked_cfg(cfg) != shadow_cfg()) begin
      write_config(cfg);
      wait_config_done();
    end
  endtask

  task automatic expect_status(input int records, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    expected = {13'h0, 3'b011, records[15:0]};
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status === expected)
        return;
    end
    error($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, status, expected));
  endtask

  // The hint of a picture-start macroblock that needs a new configuration waits until the record of the
  // previous picture start has arrived and STATUS bit 18 has cleared, so the write lands inside the picture.
  bit manager_hold;
  bit manager_busy;

  task automatic config_manager();
    int position;
    int previous;
    int mb;
    int my_epoch;
    forever begin
      @(negedge clk);
      if (!streams_on || hints_cleared + 1 >= schedule.size())
        continue;
      my_epoch = epoch;
      position = hints_cleared + 1;
      mb = schedule[position];
      if (position == 0) begin
        if (masked_cfg(config_mem[mb]) != shadow_cfg())
          error($sformatf("bench: %s starts without its configuration written", describe_mb(mb)));
        hints_cleared = 0;
      end else if (!hint_mem[mb][HINT_PICTURE]) begin
        if (config_mem[mb] != config_mem[schedule[position - 1]])
          error($sformatf("%s changes the configuration without picture_start", describe_mb(mb)));
        hints_cleared = position;
      end else if (manager_hold) begin
        continue;
      end else if (masked_cfg(config_mem[mb]) == shadow_cfg()) begin
        hints_cleared = position;
      end else begin
        manager_busy = 1'b1;
        previous = position - 1;
        while (previous > 0 && !hint_mem[schedule[previous]][HINT_PICTURE])
          previous--;
        while (records_taken <= previous && epoch == my_epoch)
          @(negedge clk);
        if (epoch == my_epoch)
          write_config(config_mem[mb]);
        if (epoch == my_epoch)
          wait_config_done();
        if (epoch == my_epoch)
          hints_cleared = position;
        manager_busy = 1'b0;
      end
    end
  endtask

  // STREAM CONTROL
  task automatic set_rates(input int window, input int current, input int hint);
    @(negedge clk);
    win_rate = window;
    cur_rate = current;
    hint_rate = hint;
  endtask

  task automatic random_rates(input int low, input int high);
    set_rates(pick(low, high), pick(low, high), pick(low, high));
  endtask

  task automatic set_dec(input dec_mode_t mode, input int rate);
    @(negedge clk);
    dec_mode = mode;
    dec_rate = rate;
  endtask

  task automatic flush_streams();
    @(negedge clk);
    epoch++;
    streams_on = 1'b0;
    schedule.delete();
    record_cycles.delete();
    records_taken = 0;
    check_limit = NO_LIMIT;
    hints_cleared = -1;
    hint_first_no_picture = 1'b0;
  endtask

  task automatic queue_case(input int index, input int count);
    @(negedge clk);
    for (int i = 0; i < count; i++)
      schedule.push_back(case_base[index] + i);
    streams_on = 1'b1;
  endtask

  // Records at or after the next picture start may follow a configuration written for the next case.
  task automatic abandon_from_next_picture();
    @(negedge clk);
    check_limit = schedule.size();
    for (int position = schedule.size() - 1; position >= records_taken; position--)
      if (hint_mem[schedule[position]][HINT_PICTURE])
        check_limit = position;
  endtask

  // RESETS
  real reset_start;

  task automatic core_reset_begin();
    rst_n = 1'b0;
    reset_start = $realtime;
    flush_streams();
  endtask

  task automatic check_ready_rise();
    bit win_seen;
    bit cur_seen;
    bit hint_seen;
    win_seen = 1'b0;
    cur_seen = 1'b0;
    hint_seen = 1'b0;
    repeat (4) begin
      @(posedge clk);
      @(negedge clk);
      win_seen |= win_ready === 1'b1;
      cur_seen |= cur_ready === 1'b1;
      hint_seen |= hint_ready === 1'b1;
    end
    if (!(win_seen && cur_seen && hint_seen))
      error($sformatf("ready outputs not up within 4 cycles of the core reset release (win %b cur %b hint %b)",
                      win_seen, cur_seen, hint_seen));
  endtask

  task automatic core_reset_end(input real low_ns);
    if (reset_start + low_ns > $realtime)
      #(reset_start + low_ns - $realtime);
    rst_n = 1'b1;
    check_ready_rise();
  endtask

  task automatic core_reset(input real low_ns);
    core_reset_begin();
    core_reset_end(low_ns);
  endtask

  task automatic apb_reset_begin();
    presetn = 1'b0;
    reset_start = $realtime;
  endtask

  // Both minimum lengths are whole pclk periods, so a reset asserted just after a rising pclk edge also ends
  // just after one.
  task automatic apb_reset_aligned();
    @(posedge pclk);
    #(pick(10, 800) / 100.0);
    apb_reset_begin();
  endtask

  // An access attempted while presetn is low must see apb_pready low in every access cycle.
  task automatic apb_probe_in_reset();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // With align set the release comes just after a rising pclk edge, so the next access has its setup phase
  // in the first pclk cycle after presetn rises.
  task automatic apb_reset_end(input real low_ns, input bit align);
    if (reset_start + low_ns > $realtime)
      #(reset_start + low_ns - $realtime);
    if (align) begin
      @(posedge pclk);
      #(pick(10, 800) / 100.0);
    end
    presetn = 1'b1;
    presetn_rise_ns = $realtime;
    shadow_search = SEARCH_RESET;
    shadow_picture = PICTURE_RESET;
  endtask

  // Registers right after presetn rises: the first access starts in the first pclk cycle.
  task automatic check_apb_after_reset();
    reg_expect(ADDR_SEARCH, {16'h0, SEARCH_RESET}, "SEARCH after APB reset");
    reg_expect(ADDR_PICTURE, {16'h0, PICTURE_RESET}, "PICTURE after APB reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
  endtask

  task automatic power_on();
    rst_n = 1'b1;
    presetn = 1'b1;
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(posedge clk);
    core_checks_on = 1'b1;
    @(posedge pclk);
    apb_checks_on = 1'b1;
    #(100.0 + pick(0, 3000) / 100.0);
    presetn = 1'b1;
    presetn_rise_ns = $realtime;
    #(pick(0, 2000) / 100.0);
    rst_n = 1'b1;
    check_ready_rise();
    reg_expect(ADDR_ID, ID_VALUE, "ID after power-on");
  endtask

  // CASE RUNS
  task automatic wait_records(input int count, input string what);
    int last;
    int idle;
    last = records_taken;
    idle = 0;
    while (records_taken < count) begin
      @(negedge clk);
      if (records_taken != last) begin
        last = records_taken;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > STALL_LIMIT)
        fatal($sformatf("%s: no record received for %0d cycles (%0d of %0d records)", what, STALL_LIMIT,
                        records_taken, count));
    end
  endtask

  // Trailing cycles catch a record that is taken twice or repeated after the last one.
  task automatic finish_case(input string what);
    wait_records(schedule.size(), what);
    wait_clk(300);
    if (records_taken != schedule.size())
      error($sformatf("%s: %0d records taken, expected %0d", what, records_taken, schedule.size()));
  endtask

  task automatic start_case(input string name, input int count);
    int index;
    index = find_case(name);
    if (count < 0 || count > case_length[index])
      count = case_length[index];
    apply_config(case_cfg(index));
    @(negedge clk);
    #(pick(100, 600) / 100.0);
    core_reset_begin();
    queue_case(index, count);
    core_reset_end(60.0 + pick(0, 100));
  endtask

  task automatic run_case(input string name);
    start_case(name, -1);
    finish_case(name);
    expect_status(records_taken, {name, " status"});
  endtask

  function automatic int mb_cycles();
    int     count;
    longint intervals;
    count = record_cycles.size();
    if (count < 4)
      return 0;
    intervals = longint'(count) - 3;
    return int'((record_cycles[count - 1] - record_cycles[2] + intervals / 2) / intervals);
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int figure;
    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    start_case("workload", -1);
    finish_case("workload");
    figure = mb_cycles();
    $display("FIGURE mb_cycles %0d", figure);
    if (figure == 0 || figure > MB_CYCLES_LIMIT)
      error($sformatf("workload: %0d cycles between records, limit %0d", figure, MB_CYCLES_LIMIT));
    expect_status(records_taken, "workload status");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int held;
    hint_noise = 1'b1;
    random_rates(40, 95);
    set_dec(DEC_RANDOM, pick(30, 80));
    start_case("backpressure", -1);
    wait_records(2, "backpressure");
    set_rates(100, 100, 100);
    set_dec(DEC_HOLD, 0);
    wait_clk(1);
    held = records_taken;
    wait_clk(3 * MB_CYCLES_LIMIT + pick(0, 500));
    if (records_taken != held)
      error("backpressure: a record was taken while dec_ready was low");
    set_dec(DEC_ALWAYS, 100);
    finish_case("backpressure hold");
    expect_status(records_taken, "backpressure status");

    random_rates(20, 60);
    set_dec(DEC_RANDOM, pick(10, 30));
    start_case("backpressure", -1);
    finish_case("backpressure random");
    expect_status(records_taken, "backpressure status");
  endtask

  // TEST: RESETS
  task automatic reset_mid_traffic(input string from_case, input string to_case, input real low_ns,
                                   input bit long_check);
    int          to_index;
    logic [31:0] status;
    to_index = find_case(to_case);
    start_case(from_case, -1);
    wait_records(1, from_case);
    wait_clk(pick(200, 2500));
    abandon_from_next_picture();
    apply_config(case_cfg(to_index));
    @(negedge clk);
    #(pick(50, 650) / 100.0);
    core_reset_begin();
    queue_case(to_index, case_length[to_index]);
    if (long_check) begin
      #300;
      reg_read(ADDR_STATUS, status);
      if (status[16] !== 1'b0)
        error($sformatf("STATUS 0x%08h: bit 16 is still set during the core reset", status));
    end
    core_reset_end(low_ns);
    finish_case({to_case, " after a core reset"});
    expect_status(records_taken, {to_case, " status after a core reset"});
  endtask

  // The next case follows without a core reset, so its picture start needs the configuration rewritten
  // after the APB reset.
  task automatic presetn_mid_traffic(input string first_case, input string next_case, input real low_ns,
                                     input bit probe);
    int          next_index;
    logic [31:0] status;
    next_index = find_case(next_case);
    if (!starts_picture(next_index))
      fatal($sformatf("case %s does not begin with picture_start and slice_start", next_case));
    manager_hold = 1'b1;
    start_case(first_case, -1);
    queue_case(next_index, 2);
    wait_records(1, first_case);
    wait_clk(pick(100, 1500));
    wait (!manager_busy);
    apb_reset_aligned();
    if (probe)
      apb_probe_in_reset();
    apb_reset_end(low_ns, probe);
    check_apb_after_reset();
    reg_read(ADDR_STATUS, status);
    if (status[31:19] !== 13'h0 || status[18] !== 1'b0 || int'(status[15:0]) > records_taken)
      error($sformatf("STATUS 0x%08h after an APB reset with %0d records taken", status, records_taken));
    manager_hold = 1'b0;
    finish_case({first_case, " and ", next_case, " across an APB reset"});
    expect_status(records_taken, "status after an APB reset");
  endtask

  task automatic both_resets_mid_traffic(input string from_case, input string to_case);
    int to_index;
    to_index = find_case(to_case);
    start_case(from_case, -1);
    wait_records(1, from_case);
    wait_clk(pick(200, 2500));
    apb_reset_aligned();
    core_reset_begin();
    #(reset_start + 40.0 - $realtime);
    presetn = 1'b1;
    presetn_rise_ns = $realtime;
    shadow_search = SEARCH_RESET;
    shadow_picture = PICTURE_RESET;
    core_reset_end(60.0);
    apply_config(case_cfg(to_index));
    if (!starts_picture(to_index))
      core_reset(60.0);
    queue_case(to_index, case_length[to_index]);
    finish_case({to_case, " after both resets"});
    expect_status(records_taken, "status after both resets");
  endtask

  // A core reset right after one or two configuration writes: the core must restart with the values that
  // APB reads back. The first hint goes without picture_start so that a pending configuration cannot hide
  // a stale one applied at once.
  task automatic reset_after_writes(input string name, input int writes, input int delay_pclk, input int mbs);
    int          index;
    logic [31:0] target;
    logic [31:0] stale;
    index = find_case(name);
    target = case_cfg(index);
    stale = target;
    stale[7:0] = target[7:0] + 8'd37;
    if (writes > 1)
      stale[31:16] = 16'h0101;
    apply_config(stale);
    reg_write(ADDR_SEARCH, {16'h0, target[15:0]});
    if (writes > 1)
      reg_write(ADDR_PICTURE, {16'h0, target[31:16]});
    wait_pclk(delay_pclk);
    #(pick(0, 1999) / 100.0);
    core_reset_begin();
    hint_first_no_picture = 1'b1;
    queue_case(index, mbs);
    core_reset_end(60.0 + pick(0, 60));
    reg_expect(ADDR_SEARCH, {16'h0, target[15:0]}, "SEARCH after a core reset");
    reg_expect(ADDR_PICTURE, {16'h0, target[31:16]}, "PICTURE after a core reset");
    finish_case($sformatf("%s after %0d write(s) and a core reset %0d pclk later", name, writes, delay_pclk));
  endtask

  // With test_mode high both reset synchronizers are bypassed. The readies are up at the first clk edge after
  // rst_n rises, and an access in the first pclk cycle after presetn rises takes no wait state. Both releases
  // come mid-cycle, away from the edges, because they act on the flops directly.
  task automatic bypass_resets(input string name);
    int index;
    index = find_case(name);
    @(negedge clk);
    test_mode = 1'b1;
    bypass = 1'b1;

    apb_reset_aligned();
    apb_reset_end(40.0, 1'b1);
    check_apb_after_reset();
    apply_config(case_cfg(index));

    @(negedge clk);
    #(pick(50, 300) / 100.0);
    core_reset_begin();
    queue_case(index, 2);
    #60;
    @(negedge clk);
    #(pick(50, 300) / 100.0);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    if ({win_ready, cur_ready, hint_ready} !== 3'b111)
      error($sformatf("test mode: win_ready %b cur_ready %b hint_ready %b one cycle after the core reset",
                      win_ready, cur_ready, hint_ready));
    finish_case({name, " in test mode"});
    expect_status(2, "status in test mode");

    @(negedge clk);
    test_mode = 1'b0;
    bypass = 1'b0;
  endtask

  task automatic test_resets();
    set_rates(100, 100, 100);
    set_dec(DEC_RANDOM, 80);
    reset_mid_traffic("reset_a", "reset_b", 500.0, 1'b1);

    random_rates(50, 100);
    set_dec(DEC_RANDOM, 70);
    presetn_mid_traffic("reset_b", "reset_a", 60.0 + pick(0, 200), 1'b1);

    random_rates(30, 100);
    reset_mid_traffic("reset_b", "reset_a", 60.0, 1'b0);
    presetn_mid_traffic("reset_a", "reset_b", 40.0, 1'b0);
    both_resets_mid_traffic("reset_a", "reset_b");

    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    reset_after_writes("reset_a", 1, 0, 2);
    reset_after_writes("reset_b", 2, 0, 2);
    reset_after_writes("reset_b", 1, 2, 1);
    reset_after_writes("reset_a", 2, 4, 1);

    bypass_resets("reset_b");
  endtask

  // TEST: CDC
  // Core reset swept across writes of SEARCH and PICTURE; the core must come back with the new values.
  task automatic sweep_core_reset_on_write(input string name, input int points, input int step_clk);
    int          index;
    logic [31:0] target;
    logic [31:0] stale;
    index = find_case(name);
    target = case_cfg(index);
    stale = target ^ 32'h0000_1100;
    stale[7:0] = target[7:0] + 8'd53;
    stale[31:16] = 16'h0101;
    for (int point = 0; point < points; point++) begin
      apply_config(stale);
      fork
        begin
          reg_write(ADDR_SEARCH, {16'h0, target[15:0]});
          reg_write(ADDR_PICTURE, {16'h0, target[31:16]});
        end
        begin
          @(negedge pclk);
          wait_clk(point * step_clk);
          #1;
          core_reset_begin();
        end
      join
      hint_first_no_picture = 1'b1;
      queue_case(index, 1);
      core_reset_end(60.0 + pick(0, 40));
      finish_case($sformatf("%s, core reset %0d clk into writes of SEARCH and PICTURE", name,
                            point * step_clk));
      expect_status(1, "status after a swept core reset");
    end
  endtask

  // Second core reset swept across the configuration transfer and the status report that follow a core
  // reset.
  task automatic sweep_core_reset_on_restart(input string name, input int points, input int step_clk);
    int index;
    index = find_case(name);
    apply_config(case_cfg(index));
    for (int point = 0; point < points; point++) begin
      @(negedge clk);
      #(pick(50, 650) / 100.0);
      core_reset_begin();
      #(reset_start + 60.0 - $realtime);
      rst_n = 1'b1;
      wait_clk(point * step_clk);
      #1;
      core_reset_begin();
      hint_first_no_picture = 1'b1;
      queue_case(index, 1);
      core_reset_end(60.0 + pick(0, 40));
      finish_case($sformatf("%s, second core reset %0d clk after the first", name, point * step_clk));
      expect_status(1, "status after a repeated core reset");
    end
  endtask

  // APB reset swept across a rewrite of the pending configuration. The next picture starts while presetn is
  // still low, so its record shows what the core committed: the complete configuration or a partly cleared
  // one.
  task automatic sweep_apb_reset_on_write(input string name, input int points, input int step_clk);
    int          index;
    logic [31:0] target;
    index = find_case(name);
    target = case_cfg(index);
    if (!starts_picture(index))
      fatal($sformatf("case %s does not begin with picture_start and slice_start", name));
    start_case(name, 1);
    finish_case(name);
    for (int point = 0; point < points; point++) begin
      apply_config(target);
      apb_abort_ok = 1'b1;
      fork
        reg_write(ADDR_SEARCH, {16'h0, target[15:0]});
        begin
          @(negedge pclk);
          wait_clk(point * step_clk);
          #1;
          apb_reset_begin();
        end
      join
      shadow_search = target[15:0];
      shadow_picture = target[31:16];
      queue_case(index, 1);
      wait_records(schedule.size(), $sformatf("%s, APB reset %0d clk into a SEARCH write", name,
                                            point * step_clk));
      apb_reset_end(40.0, 1'b1);
      apb_abort_ok = 1'b0;
      check_apb_after_reset();
    end
    queue_case(index, 1);
    finish_case({name, " after swept APB resets"});
    expect_status(schedule.size(), "status after swept APB resets");
  endtask

  // A STATUS read must return a whole report: the count before or after the record, and the new count
  // only together with bit 17.
  task automatic check_report(input logic [31:0] status, input int old_count, input int new_count);
    bit whole;
    whole = status[31:18] == 14'h0 && (status[15:0] == 16'(old_count) || status[15:0] == 16'(new_count)
                                       || status[15:0] == 16'h0);
    if (status[15:0] == 16'(new_count) && new_count != 0 && !status[17])
      whole = 1'b0;
    if (!whole)
      error($sformatf("STATUS 0x%08h is no whole report (%0d or %0d records)", status, old_count, new_count));
  endtask

  // APB reset swept across the status report that follows a taken record, with STATUS read back to back
  // until the reset hits.
  task automatic sweep_apb_reset_on_report(input string name, input int points, input int step_clk);
    int          index;
    logic [31:0] status;
    bit          slverr;
    bit          aborted;
    index = find_case(name);
    set_dec(DEC_MANUAL, 0);
    start_case(name, points + 1);
    for (int point = 0; point < points; point++) begin
      dec_pulses = 1;
      wait_records(point + 1, {name, " record before a swept APB reset"});
      apb_abort_ok = 1'b1;
      fork
        begin
          wait_clk(point * step_clk);
          #(pick(50, 650) / 100.0);
          apb_reset_begin();
        end
        begin
          aborted = 1'b0;
          while (!aborted) begin
            apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, aborted);
            if (!aborted)
              check_report(status, point, point + 1);
          end
        end
      join
      apb_reset_end(40.0, 1'b1);
      apb_abort_ok = 1'b0;
      reg_read(ADDR_STATUS, status);
      check_report(status, point, point + 1);
      apply_config(case_cfg(index));
    end
    set_dec(DEC_ALWAYS, 100);
    finish_case({name, " after swept APB resets"});
    expect_status(records_taken, "status after swept APB resets");
  endtask

  task automatic test_cdc();
    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    sweep_core_reset_on_write("reset_a", 40, 1);
    sweep_core_reset_on_restart("reset_b", 20, 3);
    sweep_apb_reset_on_write("reset_b", 15, 3);
    sweep_apb_reset_on_report("workload", 15, 3);
  endtask

  // TEST: CONFIG
  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    apb_access(write, address, 32'hffff_ffff, data, slverr, aborted);
    if (slverr !== 1'b1)
      error($sformatf("%s of unmapped 0x%03h: no apb_pslverr", write ? "write" : "read", address));
    else if (!write && data !== 32'h0)
      error($sformatf("read of unmapped 0x%03h returns 0x%08h", address, data));
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] pattern;
    logic [11:0] unmapped [14];

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(ADDR_SEARCH, {16'h0, SEARCH_RESET}, "SEARCH reset value");
    reg_expect(ADDR_PICTURE, {16'h0, PICTURE_RESET}, "PICTURE reset value");
    expect_status(0, "STATUS after power-on");

    for (int i = 0; i < 5; i++) begin
      case (i)
        0:       pattern = 32'hffff_ffff;
        1:       pattern = 32'h0000_0000;
        2:       pattern = 32'h5555_aaaa;
        3:       pattern = 32'haaaa_5555;
        default: pattern = step(rng_test);
      endcase
      reg_write(ADDR_SEARCH, pattern);
      reg_read(ADDR_STATUS, status);
      if (status[18] !== 1'b1)
        error($sformatf("STATUS 0x%08h: bit 18 not set right after a SEARCH write", status));
      reg_write(ADDR_PICTURE | 12'h2, pattern ^ 32'h0f0f_0f0f);
      reg_expect(ADDR_SEARCH, pattern & {16'h0, SEARCH_MASK}, "SEARCH read-back");
      reg_expect(ADDR_PICTURE | 12'h1, (pattern ^ 32'h0f0f_0f0f) & {16'h0, PICTURE_MASK}, "PICTURE read-back");
    end
    wait_config_done();

    reg_read(ADDR_STATUS, status);
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, status, "STATUS after a write");

    unmapped[0] = 12'h010;
    unmapped[1] = 12'h014;
    unmapped[2] = 12'h018;
    unmapped[3] = 12'h01c;
    unmapped[4] = 12'h020;
    unmapped[5] = 12'h040;
    unmapped[6] = 12'h080;
    unmapped[7] = 12'h100;
    unmapped[8] = 12'h200;
    unmapped[9] = 12'h404;
    unmapped[10] = 12'h808;
    unmapped[11] = 12'hffc;
    unmapped[12] = 12'h010 + 12'(pick(0, 1019) * 4);
    unmapped[13] = 12'h010 + 12'(pick(0, 1019) * 4);
    foreach (unmapped[i]) begin
      expect_slverr(1'b0, unmapped[i]);
      expect_slverr(1'b1, unmapped[i]);
    end
    reg_expect(ADDR_SEARCH, {16'h0, shadow_search}, "SEARCH after unmapped writes");
    reg_expect(ADDR_PICTURE, {16'h0, shadow_picture}, "PICTURE after unmapped writes");
    reg_read(ADDR_STATUS, status);
    if (status[18] !== 1'b0)
      error($sformatf("STATUS 0x%08h: bit 18 set by writes that changed no register", status));
  endtask

  // A starved window stream makes the core idle between macroblocks, and the configuration writes land in
  // those gaps.
  task automatic test_config();
    test_registers();
    set_rates(6, 100, 100);
    set_dec(DEC_RANDOM, 85);
    run_case("config");
  endtask

  // TEST: CASES
  task automatic test_edges();
    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    run_case("edges");
    random_rates(60, 100);
    run_case("extremes");
  endtask

  task automatic test_slices();
    random_rates(60, 100);
    set_dec(DEC_RANDOM, 75);
    run_case("slices");
  endtask

  task automatic test_dualprime();
    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    run_case("dualprime_tff");
    random_rates(50, 100);
    set_dec(DEC_RANDOM, 70);
    run_case("dualprime_bff");
  endtask

  task automatic test_ties();
    hint_noise = 1'b1;
    set_rates(100, 100, 100);
    set_dec(DEC_ALWAYS, 100);
    run_case("ties");
  endtask

  // TEST: OVERLAP
  task automatic test_overlap();
    set_rates(100, 100, 100);
    dec_burst = 0;
    set_dec(DEC_BURST, 0);
    run_case("backpressure");
    set_rates(100, pick(15, 30), pick(15, 30));
    run_case("backpressure");
  endtask

  // MAIN
  initial begin : main
    string needed[$];
    test_name = "workload";
    case_folder = "tests/cases";
    clk_period_ns = 7.1428;
    pclk_period_ns = 20.0;
    watchdog_us = 10000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + test_name[i];
    end
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    rng_test = 32'h9e37_79b9 ^ (seed * 32'h0001_0001 + 1);
    rng_win = rng_test ^ 32'h1111_1111;
    rng_cur = rng_test ^ 32'h2222_2222;
    rng_hint = rng_test ^ 32'h4444_4444;
    rng_dec = rng_test ^ 32'h8888_8888;
    rng_junk = rng_test ^ 32'h5a5a_5a5a;
    pclk_phase_ns = pick(0, 1999) / 100.0;
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    $display("test %s seed %0d clk %0.4f ns pclk %0.3f ns phase %0.2f ns", test_name, seed, clk_period_ns,
             pclk_period_ns, pclk_phase_ns);

    errors = 0;
    case_count = 0;
    store_used = 0;
    cycle = 0;
    epoch = 0;
    win_epoch = 0;
    cur_epoch = 0;
    hint_epoch = 0;
    win_pos = 0;
    win_word = 0;
    cur_pos = 0;
    cur_word = 0;
    hint_pos = 0;
    streams_on = 1'b0;
    hint_noise = 1'b0;
    hint_first_no_picture = 1'b0;
    hints_cleared = -1;
    records_taken = 0;
    check_limit = NO_LIMIT;
    win_rate = 100;
    cur_rate = 100;
    hint_rate = 100;
    dec_mode = DEC_ALWAYS;
    dec_rate = 100;
    dec_burst = 0;
    core_checks_on = 1'b0;
    apb_checks_on = 1'b0;
    core_resets = 0;
    apb_resets = 0;
    dec_pulses = 0;
    dec_seen_valid = 1'b0;
    dec_seen_ready = 1'b0;
    dec_seen_data = '0;
    win_offered = 1'b0;
    cur_offered = 1'b0;
    hint_offered = 1'b0;
    core_live = 1'b0;
    apb_lock = 1'b0;
    apb_abort_ok = 1'b0;
    bypass = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_wdata = '0;
    response_rdata = '0;
    response_slverr = 1'b0;
    response_aborted = 1'b0;
    request_ticket = 0;
    done_ticket = 0;
    manager_hold = 1'b0;
    manager_busy = 1'b0;
    shadow_search = SEARCH_RESET;
    shadow_picture = PICTURE_RESET;
    reset_start = 0.0;
    powered = 1'b0;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    win_valid = 1'b0;
    win_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    hint_valid = 1'b0;
    hint_data = '0;
    dec_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      core_clock();
      apb_clock();
      config_manager();
      apb_master();
      watchdog();
    join_none

    case (test_name)
      "workload":     needed = '{"workload"};
      "backpressure": needed = '{"backpressure"};
      "resets":       needed = '{"reset_a", "reset_b"};
      "cdc":          needed = '{"reset_a", "reset_b", "workload"};
      "config":       needed = '{"config"};
      "edges":        needed = '{"edges", "extremes"};
      "slices":       needed = '{"slices"};
      "dualprime":    needed = '{"dualprime_tff", "dualprime_bff"};
      "ties":         needed = '{"ties"};
      "overlap":      needed = '{"backpressure"};
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    foreach (needed[i])
      load_case(needed[i]);

    power_on();
    powered = 1'b1;
  end

  // Each test runs in its own process, which Verilator compiles as a function of its own and keeps the
  // build short.
  bit powered;

  initial begin : workload_test
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : backpressure_test
    wait (powered);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : resets_test
    wait (powered);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : cdc_test
    wait (powered);
    if (test_name == "cdc") begin
      test_cdc();
      finish_run();
    end
  end

  initial begin : config_test
    wait (powered);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin : edges_test
    wait (powered);
    if (test_name == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin : slices_test
    wait (powered);
    if (test_name == "slices") begin
      test_slices();
      finish_run();
    end
  end

  initial begin : dualprime_test
    wait (powered);
    if (test_name == "dualprime") begin
      test_dualprime();
      finish_run();
    end
  end

  initial begin : ties_test
    wait (powered);
    if (test_name == "ties") begin
      test_ties();
      finish_run();
    end
  end

  initial begin : overlap_test
    wait (powered);
    if (test_name == "overlap") begin
      test_overlap();
      finish_run();
    end
  end

endmodule
