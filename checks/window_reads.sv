`timescale 1ns/1ps
`default_nettype none

// WINDOW READ MONITOR
// It samples on the falling clk edge, so cycle k sees the registers as the rising edge that starts k left them.
module window_read_monitor #(
    parameter LANES = 4
) (
    input wire             clk,
    input wire             rst_n,

    // window store
    input wire [3:0]       top_macro_read,      // read register loads at the end of this cycle
    input wire [3:0]       bottom_macro_read,
    input wire [23:0]      top_address,
    input wire [23:0]      bottom_address,

    // sequencer commands
    input wire             read_valid,
    input wire             read_field,
    input wire             searching,
    input wire [6:0]       read_column,
    input wire [3:0]       read_line,
    input wire             sweeping,
    input wire             phase,
    input wire [6:0]       opposite_column,
    input wire [3:0]       opposite_line,
    input wire             read_buffer,

    // broadcast register, lanes and dual-prime shifter, with the selects as copies
    input wire             window_load,
    input wire [7:0]       window_field,
    input wire [19:0]      window_shift,
    input wire [LANES-1:0] lane_valid,
    input wire [2:0]       lane_select,         // lanes 0 to 2 take the dual-prime prediction
    input wire             opposite_load,
    input wire [7:0]       opposite_top,
    input wire [7:0]       opposite_bottom,
    input wire [19:0]      opposite_shift
);

  localparam int PELS = 15 + LANES;
  localparam int WIDTH = 48;        // pels of a window line
  localparam int PIPE = 3;          // cycles from a read command to the load that uses it

  typedef struct {
    bit valid;
    bit field;
    bit search;
    int column;
    int line;
    bit buffer;
  } command_t;

  typedef struct {
    longint cycle;                  // cycle at whose end the read register loaded
    int     word;
    int     line;
    bit     buffer;
  } bank_t;

  typedef struct {
    longint   cycle;                // cycle at whose end the broadcast register loaded
    command_t command;
    bit       good [PELS];
    string    why [PELS];
  } broadcast_t;

  command_t   read_pipe [PIPE];
  command_t   opposite_pipe [PIPE];
  bank_t      banks [2][4];
  broadcast_t current;              // as the lanes see it in this cycle
  broadcast_t previous;             // as it was one cycle earlier
  broadcast_t loaded;
  logic [23:0] last_address [2];
  longint     cycle;

  // COUNTS
  int     faults;
  longint search_reads;
  longint banks_read [5];
  longint rows_three;
  longint rows_four;
  longint lane_pels;
  longint same_pels;
  longint opposite_pels;
  longint opposite_outside;

  function automatic void fault(input string message);
    faults++;
    if (faults <= 10)
      $display("WINDOW FAULT at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string place(input int x, input command_t command);
    return $sformatf("column %0d of line %0d, %s field, buffer %0d", x, command.line,
                     command.field ? "bottom" : "top", command.buffer);
  endfunction

  // Pel x of the command's line must sit in a read register loaded at the end of cycle when, from the
  // command's word, line and buffer.
  function automatic bit source_good(input int x, input command_t command, input longint when, output string why);
    int    word;
    bank_t bank;
    if (x < 0 || x >= WIDTH) begin
      why = $sformatf("column %0d lies outside the window", x);
      return 1'b0;
    end
    word = x / 8;
    bank = banks[command.field][word % 4];
    if (bank.cycle != when) begin
      why = $sformatf("%s: bank %0d was not read for it", place(x, command), word % 4);
      return 1'b0;
    end
    if (bank.word != word || bank.line != command.line || bank.buffer != command.buffer) begin
      why = $sformatf("%s: bank %0d holds word %0d of line %0d, buffer %0d", place(x, command), word % 4, bank.word,
                      bank.line, bank.buffer);
      return 1'b0;
    end
    why = "";
    return 1'b1;
  endfunction

  function automatic void clear();
    for (int stage = 0; stage < PIPE; stage++) begin
      read_pipe[stage].valid = 1'b0;
      opposite_pipe[stage].valid = 1'b0;
    end
    for (int field = 0; field < 2; field++)
      for (int bank = 0; bank < 4; bank++)
        banks[field][bank].cycle = -1;
    current.cycle = -1;
    previous.cycle = -1;
  endfunction

  initial begin
    faults = 0;
    search_reads = 0;
    foreach (banks_read[count])
      banks_read[count] = 0;
    rows_three = 0;
    rows_four = 0;
    lane_pels = 0;
    same_pels = 0;
    opposite_pels = 0;
    opposite_outside = 0;
    cycle = 0;
    clear();
  end

  always @(negedge clk) begin : monitor
    command_t command;
    string    why;
    int       widest;
    int       first;
    int       last;
    logic [3:0] macro_read [2];
    bit       dual_prime;

    cycle++;
    if (rst_n !== 1'b1) begin
      clear();
    end else begin
      if ($isunknown({window_load, lane_valid, lane_select, opposite_load, read_valid, sweeping}))
        fault($sformatf("unknown control: window_load %b lane_valid %b lane_select %b opposite_load %b read_valid %b sweeping %b",
                        window_load, lane_valid, lane_select, opposite_load, read_valid, sweeping));

      // LANES
      widest = -1;
      dual_prime = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 3 && lane_valid[lane] === 1'b1 && lane_select[lane] === 1'b1)
          dual_prime = 1'b1;
        if (lane_valid[lane] === 1'b1 && !(lane < 3 && lane_select[lane] === 1'b1)) begin
          widest = lane;
          if (current.cycle != cycle - 1) begin
            fault($sformatf("lane %0d reads a broadcast register that was not loaded in the cycle before", lane));
          end else begin
            for (int pel = lane; pel < lane + 16; pel++) begin
              lane_pels++;
              if (!current.good[pel])
                fault($sformatf("lane %0d pel %0d: %s", lane, pel - lane, current.why[pel]));
            end
          end
        end
      end
      if (widest >= 0 && current.cycle == cycle - 1 && current.command.search) begin
        first = current.command.column / 8;
        last = (current.command.column + widest + 15) / 8;
        if (last - first >= 3)
          rows_four++;
        else
          rows_three++;
      end

      if (dual_prime) begin
        if (previous.cycle != cycle - 2) begin
          fault("dual-prime prediction made from a broadcast register that was not loaded in time");
        end else begin
          for (int pel = 0; pel < 16; pel++) begin
            same_pels++;
            if (!previous.good[pel])
              fault($sformatf("same-parity pel %0d: %s", pel, previous.why[pel]));
          end
        end
      end

      // BROADCAST REGISTER
      command = read_pipe[PIPE-1];
      if (window_load === 1'b1) begin
        if (!command.valid)
          fault("broadcast load with no read command three cycles before");
        else if (window_field !== {8{command.field}} || window_shift !== {4{command.column[4:0]}})
          fault($sformatf("broadcast load of field %b shift %h for a read of field %b column %0d", window_field,
                          window_shift, command.field, command.column));
        loaded.cycle = cycle;
        loaded.command = command;
        for (int pel = 0; pel < PELS; pel++) begin
          loaded.good[pel] = source_good(command.column + pel, command, cycle - 1, why);
          loaded.why[pel] = why;
        end
      end else if (command.valid) begin
        fault($sformatf("read of column %0d line %0d with no broadcast load three cycles later", command.column,
                        command.line));
      end

      // OPPOSITE LINES
      command = opposite_pipe[PIPE-1];
      if (opposite_load === 1'b1) begin
        if (!command.valid) begin
          fault("opposite load with no sweep read three cycles before");
        end else begin
          if (opposite_top !== {8{~command.field}} || opposite_bottom !== {8{command.field}}
              || opposite_shift !== {4{command.column[4:0]}})
            fault($sformatf("opposite load of top %b bottom %b shift %h for a read of field %b column %0d", opposite_top,
                            opposite_bottom, opposite_shift, command.field, command.column));
          for (int pel = 0; pel < 18; pel++) begin
            if (command.column + pel < 0 || command.column + pel >= WIDTH) begin
              opposite_outside++;
            end else begin
              opposite_pels++;
              if (!source_good(command.column + pel, command, cycle - 1, why))
                fault($sformatf("opposite pel %0d: %s", pel, why));
            end
          end
        end
      end else if (command.valid) begin
        fault("sweep read with no opposite load three cycles later");
      end else if (opposite_top !== 8'd0 || opposite_bottom !== 8'd0) begin
        fault($sformatf("opposite field selects %b %b with no opposite load", opposite_top, opposite_bottom));
      end

      // READ REGISTERS
      macro_read[0] = top_macro_read;
      macro_read[1] = bottom_macro_read;
      if ($isunknown({top_macro_read, bottom_macro_read}))
        fault($sformatf("read register enables %b %b", top_macro_read, bottom_macro_read));
      command = read_pipe[PIPE-2];
      if (command.valid && command.search) begin
        search_reads++;
        banks_read[$countones(macro_read[command.field])]++;
      end
      for (int field = 0; field < 2; field++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (macro_read[field][bank] === 1'b1) begin
            banks[field][bank].cycle = cycle;
            banks[field][bank].word = 4 * last_address[field][bank*6] + bank;
            banks[field][bank].line = last_address[field][bank*6+1 +: 4];
            banks[field][bank].buffer = last_address[field][bank*6+5];
          end
        end
      end
    end

    // PIPELINES
    last_address[0] = top_address;
    last_address[1] = bottom_address;
    for (int stage = PIPE - 1; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage-1];
      opposite_pipe[stage] = opposite_pipe[stage-1];
    end
    read_pipe[0].valid = rst_n === 1'b1 && read_valid === 1'b1;
    read_pipe[0].field = read_field;
    read_pipe[0].search = searching;
    read_pipe[0].column = $signed(read_column);
    read_pipe[0].line = read_line;
    read_pipe[0].buffer = read_buffer;
    opposite_pipe[0].valid = rst_n === 1'b1 && sweeping === 1'b1;
    opposite_pipe[0].field = phase;
    opposite_pipe[0].search = 1'b0;
    opposite_pipe[0].column = $signed(opposite_column);
    opposite_pipe[0].line = opposite_line;
    opposite_pipe[0].buffer = read_buffer;
    previous = current;
    if (rst_n === 1'b1 && window_load === 1'b1)
      current = loaded;
  end

  final
    $display("WINDOW CHECK lanes %0d search_reads %0d banks %0d %0d %0d %0d %0d rows_three %0d rows_four %0d lane_pels %0d same_pels %0d opposite_pels %0d opposite_outside %0d faults %0d",
             LANES, search_reads, banks_read[0], banks_read[1], banks_read[2], banks_read[3], banks_read[4],
             rows_three, rows_four, lane_pels, same_pels, opposite_pels, opposite_outside, faults);

endmodule

// The third stepping drives each select once, and a later RTL may drive copies of them (CHECK_SELECT_COPIES).
// The reset is the AND of the search side's region resets.
bind mdu_search window_read_monitor #(
  .LANES (LANES)
) u_window_read_monitor (
  .clk               (clk),
  .rst_n             (&rst_n),
  .top_macro_read    (u_window.top_macro_read),
  .bottom_macro_read (u_window.bottom_macro_read),
  .top_address       (u_window.top_address),
  .bottom_address    (u_window.bottom_address),
  .read_valid        (u_sequencer.read_valid),
  .read_field        (u_sequencer.read_field),
  .searching         (u_sequencer.searching),
  .read_column       (u_sequencer.read_column),
  .read_line         (u_sequencer.read_line),
  .sweeping          (u_sequencer.sweeping),
  .phase             (u_sequencer.phase),
  .opposite_column   (u_sequencer.opposite_column),
  .opposite_line     (u_sequencer.opposite_line),
  .read_buffer       (window_buffer),
  .window_load       (window_load),
  .lane_valid        (lane_valid),
  .opposite_load     (opposite_load),
`ifdef CHECK_SELECT_COPIES
  .window_field      (window_field),
  .window_shift      (window_shift),
  .lane_select       (lane_select),
  .opposite_top      (opposite_top),
  .opposite_bottom   (opposite_bottom),
  .opposite_shift    (opposite_shift)
`else
  .window_field      ({8{window_field}}),
  .window_shift      ({4{window_shift}}),
  .lane_select       ({3{lane_dual_prime}}),
  .opposite_top      ({8{opposite_load & ~opposite_field}}),
  .opposite_bottom   ({8{opposite_load & opposite_field}}),
  .opposite_shift    ({4{opposite_shift}})
`endif
);

// BENCH AT THE CHOSEN LANE COUNT
// The bench instantiates the unit without parameters, so the lane count reaches it by defparam.
module window_check_top;

  localparam int LANES = `CHECK_LANES;

  mdu_tb bench ();

  defparam bench.dut.LANES = LANES;

  initial
    $display("WINDOW LANES %0d broadcast pels %0d", LANES, $bits(bench.dut.u_search.aligned) / 8);

endmodule

`default_nettype wire
