// Simulation model of the kit's integrated clock gate cell without the primitive table.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // transparent while the clock is low
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
