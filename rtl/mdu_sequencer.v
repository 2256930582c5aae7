// Search sequencer: macroblock start and end, pass, offset, group and line counters, and the command pipeline.
module mdu_sequencer #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,

    // control side
    input  wire             start_allowed,
    input  wire             base_valid,
    input  wire             base_run,
    input  wire [5:0]       base_dx,
    input  wire [3:0]       base_dy,
    output reg              mb_start,
    output reg  [21:0]      mb_hint,
    output reg              mb_end,

    // loader
    input  wire             window_full,
    input  wire             current_full,
    input  wire             hint_available,
    input  wire [21:0]      hint,
    output wire             hint_take,

    // window reads
    output wire             top_read,
    output wire [3:0]       top_line,
    output wire [3:0]       top_word,
    output wire             bottom_read,
    output wire [3:0]       bottom_line,
    output wire [3:0]       bottom_word,

    // current store and cache
    output wire             load_read,
    output wire [4:0]       load_address,
    output wire             cache_fill,
    output wire [3:0]       cache_slot,

    // alignment network
    output wire             window_load,
    output wire             window_field,
    output wire [4:0]       window_shift,
    output wire             current_load,
    output wire [2:0]       current_line,

    // lanes
    output reg  [LANES-1:0] lane_valid,
    output reg              lane_first,
    output reg              lane_dual_prime,

    // dual-prime
    output wire             opposite_load,
    output wire             opposite_field,
    output wire [4:0]       opposite_shift,
    output wire             opposite_odd,
    output reg              opposite_parity,
    output reg              sweep_done,
    output reg              sweep_top,
    output reg  [1:0]       sweep_index,
    input  wire             dual_prime_done,

    // combiner
    output reg              hold_store,
    output reg              hold_fetch,
    output reg              hold_fetch_even,
    output reg              frame_group,
    output reg  [4:0]       frame_fy,
    output reg              frame_final,

    // field groups
    output reg              field_valid,
    output reg              field_bottom,
    output reg              field_ref,
    output reg  [5:0]       field_dx0,
    output reg  [3:0]       field_dy,
    output reg  [LANES-1:0] field_lane_valid
);

    localparam [5:0] COLUMN_STEP = LANES[5:0];

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] CACHE  = 3'd1;
    localparam [2:0] SEARCH = 3'd2;
    localparam [2:0] BASE   = 3'd3;
    localparam [2:0] SETUP  = 3'd4;
    localparam [2:0] SWEEP  = 3'd5;
    localparam [2:0] FINISH = 3'd6;

    reg  [2:0]       state;
    reg  [3:0]       cache_count;
    reg              cache_field;
    reg              dual_prime;
    reg  [1:0]       pass;
    reg  [3:0]       offset;           // dy + 4
    reg  [5:0]       column;           // group * LANES, the group's first window column
    reg  [2:0]       line;

    reg              phase;            // 0 bottom current field, 1 top
    reg              setup_step;
    reg  [10:0]      base_x;           // hx + bx
    reg  [4:0]       base_y;           // hy + by modulo 32
    reg  [3:0]       same_base_line;   // 4 + by
    reg  [6:0]       same_column;      // 16 + bx
    reg  [12:0]      scaled_x;
    reg  [6:0]       opposite_column;
    reg  [4:0]       opposite_y;       // opposite vertical vector of the sweep, modulo 32
    reg  [1:0]       sweep;
    reg  [3:0]       step;

    reg              same_valid;
    reg              same_phase;
    reg  [1:0]       same_sweep;
    reg  [3:0]       same_step;
    reg              late_valid;
    reg              late_phase;
    reg  [1:0]       late_sweep;
    reg  [3:0]       late_step;

    reg              frame_held;
    reg              store_held;
    reg  [LANES-1:0] row_lanes;

    reg  [2:0]       read_valid_pipe;
    reg  [2:0]       read_field_pipe;
    reg  [14:0]      read_shift_pipe;
    reg  [2:0]       opposite_valid_pipe;
    reg  [2:0]       opposite_field_pipe;
    reg  [2:0]       opposite_odd_pipe;
    reg  [14:0]      opposite_shift_pipe;
    reg  [2:0]       load_valid_pipe;
    reg  [11:0]      load_slot_pipe;
    reg  [2:0]       row_valid_pipe;
    reg  [2:0]       row_dp_pipe;
    reg  [8:0]       row_line_pipe;
    reg  [3*LANES-1:0] row_lanes_pipe;
    reg              final4;
    reg  [1:0]       final_pipe;
    reg  [1:0]       dp_pipe;
    integer          lane;

    wire [9:0] hint_x = mb_hint[9:0];
    wire [4:0] hint_y = mb_hint[14:10];
    wire       top_field_first = mb_hint[21];

    // COMMANDS
    wire searching = (state == SEARCH);
    wire sweeping = (state == SWEEP);

    // The same-parity read of row j trails the opposite read of line j + 1 by one cycle and
    // the lane row by two, so that interpolation and averaging meet the same row.
    wire [3:0] same_row = same_step - 4'd1;
    wire       same_read = same_valid & (same_step != 4'd0);
    wire [2:0] late_row = late_step[2:0] - 3'd1;
    wire       late_read = late_valid & (late_step != 4'd0);

    wire       read_valid = searching | same_read;
    wire       read_field = searching ? pass[0] : ~same_phase;
    wire [3:0] read_line = searching ? (offset + {1'b0, line}) : (same_base_line + same_row);
    wire [6:0] read_column = searching ? {1'b0, column} : same_column;
    wire       read_top = read_valid & ~read_field;
    wire       read_bottom = read_valid & read_field;
    wire [3:0] opposite_line = 4'd4 - hint_y[3:0] + opposite_y[4:1] + step;

    assign top_read = read_top | (sweeping & ~phase);
    assign top_line = read_top ? read_line : opposite_line;
    assign top_word = read_top ? read_column[6:3] : opposite_column[6:3];
    assign bottom_read = read_bottom | (sweeping & phase);
    assign bottom_line = read_bottom ? read_line : opposite_line;
    assign bottom_word = read_bottom ? read_column[6:3] : opposite_column[6:3];

    assign load_read = (state == CACHE);
    assign load_address = {cache_count[3:1], cache_field, cache_count[0]};

    wire       last_group = (column + COLUMN_STEP) > 6'd32;
    wire       row_valid = searching | late_read;
    wire [2:0] row_line = searching ? line : late_row;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (searching) begin
                row_lanes[lane] = (column + lane[5:0]) <= 6'd32;
            end else begin
                row_lanes[lane] = (lane < 3);
            end
        end
    end

    // MACROBLOCK SEQUENCE
    wire start = start_allowed & window_full & current_full & hint_available;
    assign hint_take = (state == IDLE) & start;

    wire [12:0] extended_x = {{2{base_x[10]}}, base_x};
    wire        triple = phase ^ top_field_first;
    wire [4:0]  scaled_y = triple ? (base_y + {base_y[3:0], 1'b0}) : base_y;
    wire [12:0] x_before = scaled_x - 13'd1;
    wire [12:0] left_column = 13'd16 - {{3{hint_x[9]}}, hint_x} + {x_before[12], x_before[12:1]};
    wire        left_below = left_column[12] & ~(&left_column[11:5]);
    wire        left_above = ~left_column[12] & (|left_column[11:6]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            mb_start <= 1'b0;
            mb_hint <= 22'd0;
            mb_end <= 1'b0;
            cache_count <= 4'd0;
            cache_field <= 1'b0;
            dual_prime <= 1'b0;
            pass <= 2'd0;
            offset <= 4'd0;
            column <= 6'd0;
            line <= 3'd0;
            phase <= 1'b0;
            setup_step <= 1'b0;
            base_x <= 11'd0;
            base_y <= 5'd0;
            same_base_line <= 4'd0;
            same_column <= 7'd0;
            scaled_x <= 13'd0;
            opposite_column <= 7'd0;
            opposite_parity <= 1'b0;
            opposite_y <= 5'd0;
            sweep <= 2'd0;
            step <= 4'd0;
        end else begin
            mb_start <= 1'b0;
            mb_end <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        mb_start <= 1'b1;
                        mb_hint <= hint;
                        dual_prime <= 1'b0;
                        cache_field <= 1'b0;
                        cache_count <= 4'd0;
                        pass <= 2'd0;
                        offset <= 4'd0;
                        column <= 6'd0;
                        line <= 3'd0;
                        state <= CACHE;
                    end
                end

                CACHE: begin
                    cache_count <= cache_count + 4'd1;
                    if (cache_count == 4'd15) begin
                        state <= dual_prime ? SETUP : SEARCH;
                    end
                end

                SEARCH: begin
                    line <= line + 3'd1;
                    if (line == 3'd7) begin
                        if (last_group) begin
                            column <= 6'd0;
                            if (offset == 4'd8) begin
                                offset <= 4'd0;
                                pass <= pass + 2'd1;
                                if (pass == 2'd1) begin
                                    cache_field <= 1'b1;
                                    cache_count <= 4'd0;
                                    state <= CACHE;
                                end
                                if (pass == 2'd3) begin
                                    state <= BASE;
                                end
                            end else begin
                                offset <= offset + 4'd1;
                            end
                        end else begin
                            column <= column + COLUMN_STEP;
                        end
                    end
                end

                BASE: begin
                    if (base_valid) begin
                        if (base_run) begin
                            base_x <= {hint_x[9], hint_x} + {{5{base_dx[5]}}, base_dx};
                            base_y <= hint_y + {base_dy[3], base_dy};
                            same_base_line <= 4'd4 + base_dy;
                            same_column <= 7'd16 + {base_dx[5], base_dx};
                            dual_prime <= 1'b1;
                            phase <= 1'b0;
                            setup_step <= 1'b0;
                            state <= SETUP;
                        end else begin
                            mb_end <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end

                SETUP: begin
                    setup_step <= ~setup_step;
                    if (!setup_step) begin
                        scaled_x <= triple ? (extended_x + {extended_x[11:0], 1'b0}) : extended_x;
                        opposite_y <= scaled_y - {3'b000, phase, 1'b0};
                    end else begin
                        if (left_below) begin
                            opposite_column <= 7'b1100000;
                        end else if (left_above) begin
                            opposite_column <= 7'b0111111;
                        end else begin
                            opposite_column <= left_column[6:0];
                        end
                        opposite_parity <= x_before[0];
                        sweep <= 2'd0;
                        step <= 4'd0;
                        state <= SWEEP;
                    end
                end

                SWEEP: begin
                    step <= step + 4'd1;
                    if (step == 4'd8) begin
                        step <= 4'd0;
                        sweep <= sweep + 2'd1;
                        opposite_y <= opposite_y + 5'd1;
                        if (sweep == 2'd2) begin
                            if (phase) begin
                                state <= FINISH;
                            end else begin
                                phase <= 1'b1;
                                cache_field <= 1'b0;
                                cache_count <= 4'd0;
                                state <= CACHE;
                            end
                        end
                    end
                end

                default: begin
                    if (dual_prime_done) begin
                        mb_end <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // DUAL-PRIME ROW STREAMS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            same_valid <= 1'b0;
            same_phase <= 1'b0;
            same_sweep <= 2'd0;
            same_step <= 4'd0;
            late_valid <= 1'b0;
            late_phase <= 1'b0;
            late_sweep <= 2'd0;
            late_step <= 4'd0;
        end else begin
            same_valid <= sweeping;
            same_phase <= phase;
            same_sweep <= sweep;
            same_step <= step;
            late_valid <= same_valid;
            late_phase <= same_phase;
            late_sweep <= same_sweep;
            late_step <= same_step;
        end
    end

    // GROUP TAGS
    // Taken with the last line of a group and held until its result leaves the pipeline,
    // which is always before the next group's last line.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_bottom <= 1'b0;
            field_ref <= 1'b0;
            field_dx0 <= 6'd0;
            field_dy <= 4'd0;
            field_lane_valid <= {LANES{1'b0}};
            frame_fy <= 5'd0;
            frame_final <= 1'b0;
            frame_held <= 1'b0;
            store_held <= 1'b0;
            sweep_top <= 1'b0;
            sweep_index <= 2'd0;
            hold_fetch <= 1'b0;
            hold_fetch_even <= 1'b0;
        end else begin
            if (searching & (line == 3'd7)) begin
                field_bottom <= pass[1];
                field_ref <= pass[0];
                field_dx0 <= column - 6'd16;
                field_dy <= offset - 4'd4;
                field_lane_valid <= row_lanes;
                frame_fy <= {offset, 1'b0} - (pass[0] ? 5'd8 : 5'd9);
                frame_final <= (pass == 2'd3) & (offset == 4'd8) & last_group;
                frame_held <= pass[1] & (pass[0] | (offset != 4'd0));
                store_held <= ~pass[1];
            end
            if (late_read & (late_row == 3'd7)) begin
                sweep_top <= late_phase;
                sweep_index <= late_sweep;
            end
            hold_fetch <= searching & (line == 3'd7) & pass[1] & (pass[0] | (offset != 4'd0));
            hold_fetch_even <= pass[0];
        end
    end

    // COMMAND PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_pipe <= 3'd0;
            read_field_pipe <= 3'd0;
            read_shift_pipe <= 15'd0;
            opposite_valid_pipe <= 3'd0;
            opposite_field_pipe <= 3'd0;
            opposite_odd_pipe <= 3'd0;
            opposite_shift_pipe <= 15'd0;
            load_valid_pipe <= 3'd0;
            load_slot_pipe <= 12'd0;
            row_valid_pipe <= 3'd0;
            row_dp_pipe <= 3'd0;
            row_line_pipe <= 9'd0;
            row_lanes_pipe <= {3*LANES{1'b0}};
            lane_valid <= {LANES{1'b0}};
            lane_first <= 1'b0;
            lane_dual_prime <= 1'b0;
            final4 <= 1'b0;
            final_pipe <= 2'd0;
            dp_pipe <= 2'd0;
            field_valid <= 1'b0;
            sweep_done <= 1'b0;
            hold_store <= 1'b0;
            frame_group <= 1'b0;
        end else begin
            read_valid_pipe <= {read_valid_pipe[1:0], read_valid};
            read_field_pipe <= {read_field_pipe[1:0], read_field};
            read_shift_pipe <= {read_shift_pipe[9:0], read_column[4:0]};
            opposite_valid_pipe <= {opposite_valid_pipe[1:0], sweeping};
            opposite_field_pipe <= {opposite_field_pipe[1:0], phase};
            opposite_odd_pipe <= {opposite_odd_pipe[1:0], opposite_y[0]};
            opposite_shift_pipe <= {opposite_shift_pipe[9:0], opposite_column[4:0]};
            load_valid_pipe <= {load_valid_pipe[1:0], load_read};
            load_slot_pipe <= {load_slot_pipe[7:0], cache_count};
            row_valid_pipe <= {row_valid_pipe[1:0], row_valid};
            row_dp_pipe <= {row_dp_pipe[1:0], ~searching};
            row_line_pipe <= {row_line_pipe[5:0], row_line};
            row_lanes_pipe <= {row_lanes_pipe[2*LANES-1:0], row_lanes};

            lane_valid <= row_valid_pipe[2] ? row_lanes_pipe[3*LANES-1 -: LANES] : {LANES{1'b0}};
            lane_first <= (row_line_pipe[8:6] == 3'd0);
            lane_dual_prime <= row_dp_pipe[2];
            final4 <= row_valid_pipe[2] & (row_line_pipe[8:6] == 3'd7);

            final_pipe <= {final_pipe[0], final4};
            dp_pipe <= {dp_pipe[0], lane_dual_prime};

            field_valid <= final_pipe[1] & ~dp_pipe[1];
            sweep_done <= final_pipe[1] & dp_pipe[1];
            hold_store <= final_pipe[1] & ~dp_pipe[1] & store_held;
            frame_group <= final_pipe[1] & ~dp_pipe[1] & frame_held;
        end
    end

    assign window_load = read_valid_pipe[2];
    assign window_field = read_field_pipe[2];
    assign window_shift = read_shift_pipe[14:10];
    assign current_load = row_valid_pipe[2];
    assign current_line = row_line_pipe[8:6];
    assign opposite_load = opposite_valid_pipe[2];
    assign opposite_field = opposite_field_pipe[2];
    assign opposite_odd = opposite_odd_pipe[2];
    assign opposite_shift = opposite_shift_pipe[14:10];
    assign cache_fill = load_valid_pipe[2];
    assign cache_slot = load_slot_pipe[11:8];

endmodule
