// Shifts a pseudo-random pattern through every scan chain of the final netlist and finds it again at the outputs.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int MAX_LENGTH = 2048;
    localparam int CYCLES = MAX_LENGTH + 256;
    localparam real PERIOD = 40.0;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // The functional outputs are left open: only the chains are judged.
    mdu dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .win_valid   (1'b0),
        .win_data    (64'd0),
        .win_ready   (),
        .cur_valid   (1'b0),
        .cur_data    (64'd0),
        .cur_ready   (),
        .hint_valid  (1'b0),
        .hint_data   (32'd0),
        .hint_ready  (),
        .dec_valid   (),
        .dec_data    (),
        .dec_ready   (1'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) pclk = ~pclk;

    // PATTERN
    // Each chain gets its own 32-bit Fibonacci LFSR, so that a chain swapped with another shows too.
    logic [31:0] lfsr [CHAINS];
    bit sent [CHAINS][CYCLES];
    bit seen [CHAINS][CYCLES];

    function automatic logic [31:0] step(input logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        int length [CHAINS];
        int failures;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
        end

        // SHIFT
        // Inputs change and outputs are sampled on the falling edge, half a period from the capturing edges.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                lfsr[chain] = step(lfsr[chain]);
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end

        // CHAIN LENGTHS
        // A bit driven before falling edge n comes out before falling edge n + length.
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            for (int lag = 1; lag <= MAX_LENGTH && length[chain] == 0; lag++) begin
                int cycle;
                for (cycle = lag; cycle < CYCLES; cycle++) begin
                    if (seen[chain][cycle] != sent[chain][cycle - lag]) break;
                end
                if (cycle == CYCLES) length[chain] = lag;
            end
            if (length[chain] == 0) begin
                $display("chain %0d does not return its pattern within %0d cycles", chain, MAX_LENGTH);
                failures++;
            end else begin
                $display("chain %0d returns its pattern after %0d registers", chain, length[chain]);
            end
        end

        if (failures != 0) begin
            $display("BENCH FAIL %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
