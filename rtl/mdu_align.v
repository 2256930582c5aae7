// Alignment network: rotates the four-bank span to the lanes' start column, with the broadcast register.
module mdu_align #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    scan_en,

    // span
    input  wire                    window_load,
    input  wire                    window_field,
    input  wire [4:0]              window_shift,    // start column modulo 32
    input  wire [255:0]            top_data,
    input  wire [255:0]            bottom_data,

    // current row
    input  wire                    current_load,
    input  wire [127:0]            current_row,

    // broadcast register
    output reg  [(15+LANES)*8-1:0] aligned,
    output reg  [127:0]            current
);

    localparam PELS = 15 + LANES;

    reg  [255:0]        ring;
    reg  [255:0]        rotate16;
    reg  [(PELS+7)*8-1:0] rotate8;
    reg  [(PELS+3)*8-1:0] rotate4;
    reg  [(PELS+1)*8-1:0] rotate2;
    reg  [PELS*8-1:0]   rotate1;
    wire                broadcast_clk;
    integer             pel;

    // BANK RING ROTATION
    // Bank b holds the window words w with w mod 4 = b, so pel x of the window sits at ring
    // position x mod 32 and the span is a rotation of the ring by the start column.
    always @(*) begin
        ring = window_field ? bottom_data : top_data;
        for (pel = 0; pel < 32; pel = pel + 1) begin
            rotate16[pel*8 +: 8] = window_shift[4] ? ring[((pel + 16) % 32)*8 +: 8] : ring[pel*8 +: 8];
        end
        for (pel = 0; pel < PELS + 7; pel = pel + 1) begin
            rotate8[pel*8 +: 8] = window_shift[3] ? rotate16[((pel + 8) % 32)*8 +: 8] : rotate16[pel*8 +: 8];
        end
        for (pel = 0; pel < PELS + 3; pel = pel + 1) begin
            rotate4[pel*8 +: 8] = window_shift[2] ? rotate8[(pel + 4)*8 +: 8] : rotate8[pel*8 +: 8];
        end
        for (pel = 0; pel < PELS + 1; pel = pel + 1) begin
            rotate2[pel*8 +: 8] = window_shift[1] ? rotate4[(pel + 2)*8 +: 8] : rotate4[pel*8 +: 8];
        end
        for (pel = 0; pel < PELS; pel = pel + 1) begin
            rotate1[pel*8 +: 8] = window_shift[0] ? rotate2[(pel + 1)*8 +: 8] : rotate2[pel*8 +: 8];
        end
    end

    // BROADCAST REGISTER
    mdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (window_load | current_load),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    // The lanes read the register in the cycle after its load, so it loads on every gated edge.
    always @(posedge broadcast_clk) begin
        aligned <= rotate1;
        current <= current_row;
    end

endmodule
