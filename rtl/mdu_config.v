// Core side of the configuration transfer and of the status reports.
module mdu_config (
    input  wire        clk,
    input  wire        rst_n,

    // CONFIGURATION FROM APB
    input  wire        config_request,
    input  wire [27:0] config_holding,
    output wire        config_acknowledge,
    output wire        config_new,
    output wire [27:0] config_data,

    // STATUS TO APB
    input  wire        holds_config,
    input  wire [15:0] records_taken,
    output wire        status_request,
    output wire [16:0] status_holding,
    input  wire        status_acknowledge,
    output reg         core_alive
);

    mdu_handshake_receive #(
        .WIDTH (28)
    ) u_config_receive (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (config_request),
        .holding     (config_holding),
        .data        (config_data),
        .commit      (config_new),
        .acknowledge (config_acknowledge)
    );

    // reports run back to back, so their progress is not needed here
    /* verilator lint_off PINCONNECTEMPTY */
    mdu_handshake_send #(
        .WIDTH (17)
    ) u_status_send (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (1'b1),
        .data        ({holds_config, records_taken}),
        .idle        (),
        .done        (),
        .request     (status_request),
        .holding     (status_holding),
        .acknowledge (status_acknowledge)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // OUT OF RESET LEVEL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

endmodule
