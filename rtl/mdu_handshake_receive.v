// Receiving side of a four-phase level handshake; commits after the request has held four cycles.
module mdu_handshake_receive #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             request,      // from the other domain
    input  wire [WIDTH-1:0] holding,      // from the other domain, stable under the request
    output reg  [WIDTH-1:0] data,
    output reg              commit,
    output reg              acknowledge
);

    wire       request_sync;
    reg  [1:0] settle;
    reg        open;
    reg        busy;
    reg  [1:0] count;

    mdu_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // SOURCE STATE AFTER RESET
    // A request that is already high when this side leaves reset was started before the reset.
    // It is acknowledged without a commit, because the source sends again after a reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            open   <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !request_sync) begin
                open <= 1'b1;
            end
        end
    end

    // HANDSHAKE
    // A request that falls early belongs to a reset sender, and its data may be partly cleared.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            count       <= 2'd0;
            commit      <= 1'b0;
            acknowledge <= 1'b0;
        end else if (acknowledge) begin
            commit      <= 1'b0;
            acknowledge <= request_sync;
        end else if (busy) begin
            if (!request_sync) begin
                busy <= 1'b0;
            end else if (count == 2'd3) begin
                busy        <= 1'b0;
                commit      <= 1'b1;
                acknowledge <= 1'b1;
            end else begin
                count <= count + 2'd1;
            end
        end else if (request_sync && settle[1]) begin
            busy        <= open;
            count       <= 2'd0;
            acknowledge <= ~open;
        end
    end

    // STAGING
    always @(posedge clk) begin
        if (request_sync && open && !busy && !acknowledge) begin
            data <= holding;
        end
    end

endmodule
