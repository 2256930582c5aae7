// Source side of a four-phase level handshake carrying held data to another clock domain.
module mdu_handshake_send #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             start,        // taken while idle
    input  wire [WIDTH-1:0] data,
    output wire             idle,
    output wire             done,         // the acknowledge has fallen again
    output reg              request,
    output reg  [WIDTH-1:0] holding,
    input  wire             acknowledge   // from the other domain
);

    wire acknowledge_sync;
    reg  releasing;

    mdu_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign idle = ~request & ~releasing & ~acknowledge_sync;
    assign done = releasing & ~acknowledge_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request   <= 1'b0;
            releasing <= 1'b0;
            holding   <= {WIDTH{1'b0}};
        end else if (idle && start) begin
            request <= 1'b1;
            holding <= data;
        end else if (request && acknowledge_sync) begin
            request   <= 1'b0;
            releasing <= 1'b1;
        end else if (done) begin
            releasing <= 1'b0;
        end
    end

endmodule
