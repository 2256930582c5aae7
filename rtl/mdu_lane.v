// SAD lane: sixteen absolute differences, a two-stage adder tree and the eight-line accumulator.
module mdu_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         row_valid,
    input  wire         row_first,
    input  wire [127:0] window_row,
    input  wire [127:0] current_row,
    output reg  [15:0]  sad
);

    reg  [71:0] pair_sum;
    reg         pair_valid;
    reg         pair_first;
    reg  [11:0] row_sum;
    reg         row_sum_valid;
    reg         row_sum_first;
    reg  [7:0]  difference [0:15];
    reg  [71:0] pair_next;
    wire        lane_clk;
    integer     pel;

    // ABSOLUTE DIFFERENCES AND FIRST TREE LEVEL
    always @(*) begin
        for (pel = 0; pel < 16; pel = pel + 1) begin
            if (window_row[pel*8 +: 8] > current_row[pel*8 +: 8]) begin
                difference[pel] = window_row[pel*8 +: 8] - current_row[pel*8 +: 8];
            end else begin
                difference[pel] = current_row[pel*8 +: 8] - window_row[pel*8 +: 8];
            end
        end
        for (pel = 0; pel < 8; pel = pel + 1) begin
            pair_next[pel*9 +: 9] = {1'b0, difference[2*pel]} + {1'b0, difference[2*pel+1]};
        end
    end

    // PIPELINE
    mdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_valid | pair_valid | row_sum_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_sum <= 72'd0;
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            row_sum <= 12'd0;
            row_sum_valid <= 1'b0;
            row_sum_first <= 1'b0;
            sad <= 16'd0;
        end else begin
            pair_sum <= pair_next;
            pair_valid <= row_valid;
            pair_first <= row_first;
            row_sum <= (({3'b000, pair_sum[8:0]} + {3'b000, pair_sum[17:9]}) + ({3'b000, pair_sum[26:18]} + {3'b000, pair_sum[35:27]}))
                     + (({3'b000, pair_sum[44:36]} + {3'b000, pair_sum[53:45]}) + ({3'b000, pair_sum[62:54]} + {3'b000, pair_sum[71:63]}));
            row_sum_valid <= pair_valid;
            row_sum_first <= pair_first;
            if (row_sum_valid) begin
                sad <= (row_sum_first ? 16'd0 : sad) + {4'd0, row_sum};
            end
        end
    end

endmodule
