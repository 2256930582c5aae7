// Running minimum of candidate costs over one macroblock.
module mdu_tracker #(
    parameter LANES    = 4,
    parameter ID_WIDTH = 11
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_enable,
    input  wire                      clear,
    input  wire                      group_valid,
    input  wire [17*LANES-1:0]       group_cost,   // all ones for an invalid lane
    input  wire [ID_WIDTH*LANES-1:0] group_id,
    output reg  [16:0]               best_cost,
    output reg  [ID_WIDTH-1:0]       best_id
);

    reg                      input_valid;
    reg  [17*LANES-1:0]      input_cost;
    reg  [ID_WIDTH*LANES-1:0] input_id;

    wire                     gated_clk;
    reg  [LANES-1:0]         lane_wins;
    reg  [LANES-1:0]         lane_below_best;
    reg                      replace;
    reg  [16:0]              winner_cost;
    reg  [ID_WIDTH-1:0]      winner_id;
    integer                  i;
    integer                  j;

    // CLOCK GATE
    // Open in reset as well, for a reset held low from time zero in two-state simulation.
    mdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | group_valid | input_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // INPUT REGISTER
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= group_valid;
        end
    end

    always @(posedge gated_clk) begin
        input_cost <= group_cost;
        input_id   <= group_id;
    end

    // LANE SELECTION
    // All lane pairs are compared at once so that the fold stays one comparator deep.
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_wins[i]       = 1'b1;
            lane_below_best[i] = input_cost[17*i +: 17] < best_cost;
            for (j = 0; j < LANES; j = j + 1) begin
                if (j < i && !(input_cost[17*i +: 17] < input_cost[17*j +: 17])) begin
                    lane_wins[i] = 1'b0;
                end
                if (j > i && input_cost[17*j +: 17] < input_cost[17*i +: 17]) begin
                    lane_wins[i] = 1'b0;
                end
            end
        end
    end

    always @(*) begin
        replace     = 1'b0;
        winner_cost = 17'd0;
        winner_id   = {ID_WIDTH{1'b0}};
        for (i = 0; i < LANES; i = i + 1) begin
            replace     = replace | (lane_wins[i] & lane_below_best[i]);
            winner_cost = winner_cost | (input_cost[17*i +: 17] & {17{lane_wins[i]}});
            winner_id   = winner_id | (input_id[ID_WIDTH*i +: ID_WIDTH] & {ID_WIDTH{lane_wins[i]}});
        end
    end

    // RUNNING MINIMUM
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_cost <= 17'h1ffff;
            best_id   <= {ID_WIDTH{1'b0}};
        end else if (clear) begin
            best_cost <= 17'h1ffff;
            best_id   <= {ID_WIDTH{1'b0}};
        end else if (input_valid && replace) begin
            best_cost <= winner_cost;
            best_id   <= winner_id;
        end
    end

endmodule
