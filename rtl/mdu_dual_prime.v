// Dual-prime datapath: opposite-field pel shifter, half-pel interpolation, averaging and the nine sums.
module mdu_dual_prime (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // opposite-parity line
    input  wire         opposite_load,
    input  wire         opposite_field,
    input  wire [4:0]   opposite_shift,    // start column modulo 32
    input  wire         opposite_odd,      // vertical half-line
    input  wire         opposite_parity,   // horizontal half-pel of lane 0
    input  wire [255:0] top_data,
    input  wire [255:0] bottom_data,

    // same-parity row from the broadcast register
    input  wire [127:0] same_row,

    // predictions for lanes 0 to 2 (dmx -1, 0, +1)
    output reg  [383:0] prediction,

    // sums
    input  wire         sweep_done,
    input  wire         sweep_top,
    input  wire [1:0]   sweep_index,
    input  wire [47:0]  lane_sad,
    output reg          dp_valid,
    output reg  [1:0]   dp_dmy,
    output reg  [47:0]  dp_sad,
    output reg          dp_last
);

    reg  [255:0] ring;
    reg  [255:0] rotate16;
    reg  [199:0] rotate8;
    reg  [167:0] rotate4;
    reg  [151:0] rotate2;
    reg  [143:0] rotate1;
    reg  [143:0] line;                  // line y0 + k
    reg  [143:0] previous_line;         // line y0 + k - 1
    reg          line_odd;
    reg          line_valid;
    reg  [135:0] integer_pels;          // interpolated at pels c0 + i, i = 0 to 16
    reg  [135:0] half_pels;             // interpolated at pels c0 + i + 1/2
    reg  [135:0] integer_next;
    reg  [135:0] half_next;
    reg          interpolated_valid;
    reg  [383:0] prediction_next;
    reg  [143:0] partial;               // bottom-field sums, three per sweep
    reg  [9:0]   pair_above;
    reg  [9:0]   pair_below;
    reg  [7:0]   opposite;
    // The rounding sums drop their low bits, so lint is told that they are partly unused.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [8:0]   column_sum;
    reg  [10:0]  pair_sum;
    reg  [8:0]   average;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         dual_prime_clk;
    integer      pel;
    integer      lane;

    // OPPOSITE-FIELD PEL SHIFTER
    always @(*) begin
        ring = opposite_field ? bottom_data : top_data;
        for (pel = 0; pel < 32; pel = pel + 1) begin
            rotate16[pel*8 +: 8] = opposite_shift[4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
        end
        for (pel = 0; pel < 25; pel = pel + 1) begin
            rotate8[pel*8 +: 8] = opposite_shift[3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
        end
        for (pel = 0; pel < 21; pel = pel + 1) begin
            rotate4[pel*8 +: 8] = opposite_shift[2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
        end
        for (pel = 0; pel < 19; pel = pel + 1) begin
            rotate2[pel*8 +: 8] = opposite_shift[1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
        end
        for (pel = 0; pel < 18; pel = pel + 1) begin
            rotate1[pel*8 +: 8] = opposite_shift[0] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
        end
    end

    // HALF-PEL INTERPOLATION
    // A half-pel column rounds the sum of the pair sums above and below by (sum + 2) >> 2. With an
    // even vertical vector the pair above stands in for the one below, which gives (A+B+1)>>1.
    always @(*) begin
        for (pel = 0; pel < 17; pel = pel + 1) begin
            column_sum = {1'b0, previous_line[pel*8 +: 8]} + {1'b0, (line_odd ? line[pel*8 +: 8] : previous_line[pel*8 +: 8])} + 9'd1;
            integer_next[pel*8 +: 8] = column_sum[8:1];
            pair_above = {2'b00, previous_line[pel*8 +: 8]} + {2'b00, previous_line[pel*8+8 +: 8]};
            pair_below = line_odd ? ({2'b00, line[pel*8 +: 8]} + {2'b00, line[pel*8+8 +: 8]}) : pair_above;
            pair_sum = {1'b0, pair_above} + {1'b0, pair_below} + 11'd2;
            half_next[pel*8 +: 8] = pair_sum[9:2];
        end
    end

    // AVERAGING WITH THE SAME-PARITY PEL
    always @(*) begin
        for (lane = 0; lane < 3; lane = lane + 1) begin
            for (pel = 0; pel < 16; pel = pel + 1) begin
                case ({opposite_parity, lane[1:0]})
                    3'b000: opposite = integer_pels[pel*8 +: 8];
                    3'b001: opposite = half_pels[pel*8 +: 8];
                    3'b010: opposite = integer_pels[pel*8+8 +: 8];
                    3'b100: opposite = half_pels[pel*8 +: 8];
                    3'b101: opposite = integer_pels[pel*8+8 +: 8];
                    default: opposite = half_pels[pel*8+8 +: 8];
                endcase
                average = {1'b0, same_row[pel*8 +: 8]} + {1'b0, opposite} + 9'd1;
                prediction_next[lane*128 + pel*8 +: 8] = average[8:1];
            end
        end
    end

    // PIPELINE
    mdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (opposite_load | line_valid | interpolated_valid | sweep_done),
        .test_enable (scan_en),
        .gated_clk   (dual_prime_clk)
    );

    // Each stage is read only in the cycle after its load and the line stream of a field is
    // unbroken, so the stages load on every gated edge and need no enables.
    always @(posedge dual_prime_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            interpolated_valid <= 1'b0;
        end else begin
            line_valid <= opposite_load;
            interpolated_valid <= line_valid;
        end
    end

    always @(posedge dual_prime_clk) begin
        line <= rotate1;
        previous_line <= line;
        line_odd <= opposite_odd;
        integer_pels <= integer_next;
        half_pels <= half_next;
        prediction <= prediction_next;
    end

    // SUMS
    wire [47:0] bottom_sad = sweep_index[1] ? partial[143:96] : (sweep_index[0] ? partial[95:48] : partial[47:0]);

    always @(posedge dual_prime_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 144'd0;
            dp_dmy <= 2'd0;
            dp_sad <= 48'd0;
            dp_last <= 1'b0;
        end else begin
            if (sweep_done & ~sweep_top & (sweep_index == 2'd0)) begin
                partial[47:0] <= lane_sad;
            end
            if (sweep_done & ~sweep_top & (sweep_index == 2'd1)) begin
                partial[95:48] <= lane_sad;
            end
            if (sweep_done & ~sweep_top & sweep_index[1]) begin
                partial[143:96] <= lane_sad;
            end
            if (sweep_done & sweep_top) begin
                dp_sad[15:0] <= bottom_sad[15:0] + lane_sad[15:0];
                dp_sad[31:16] <= bottom_sad[31:16] + lane_sad[31:16];
                dp_sad[47:32] <= bottom_sad[47:32] + lane_sad[47:32];
                dp_dmy <= sweep_index - 2'd1;
                dp_last <= sweep_index[1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dp_valid <= 1'b0;
        end else begin
            dp_valid <= sweep_done & sweep_top;
        end
    end

endmodule
