// Bounds check of one opposite-parity span for the differentials -1, 0 and +1.
module mdu_dual_span (
    input  wire signed [13:0] position,  // scaled base with its field offset, half units
    input  wire signed [13:0] low,       // lowest allowed first pel or line
    input  wire signed [13:0] high,      // highest allowed first pel or line of an even span
    output wire        [2:0]  in_bounds     // bit 0 for -1, bit 2 for +1
);

    wire signed [13:0] half;
    wire               odd;
    wire signed [13:0] low_gap;
    wire signed [13:0] high_gap;

    assign half     = position >>> 1;
    assign odd      = position[0];
    assign low_gap  = half - low;
    assign high_gap = high - half;

    // the differential moves the span start by floor((odd + d) / 2) and its end by the ceiling
    assign in_bounds[0] = odd ? (low_gap >= 0 && high_gap >= 0) : (low_gap >= 1 && high_gap >= 0);
    assign in_bounds[1] = odd ? (low_gap >= 0 && high_gap >= 1) : (low_gap >= 0 && high_gap >= 0);
    assign in_bounds[2] = odd ? (low_gap >= -1 && high_gap >= 1) : (low_gap >= 0 && high_gap >= 1);

endmodule
