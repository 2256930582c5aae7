// Motion-code length of one vector difference for an f_code.
module mdu_bits (
    input  wire [12:0] diff,   // vector minus predictor, half-pels
    input  wire [2:0]  shift,  // f_code minus 1
    output reg  [4:0]  bits
);

    wire        negative;
    wire [12:0] wrap_mask;
    wire        zero;
    wire [12:0] magnitude;
    wire [3:0]  code;
    reg  [3:0]  code_length;

    // wrap into the coded range by keeping shift + 5 bits
    assign negative  = diff[{1'b0, shift} + 4'd4];
    assign wrap_mask = ~(13'h1fff << ({1'b0, shift} + 4'd5));
    assign zero      = ~|(diff & wrap_mask);

    // |d| - 1 is ~d for negative d
    assign magnitude = negative ? ~diff : diff - 13'd1;
    assign code      = magnitude[{1'b0, shift} +: 4];

    // motion_code lengths for m = code + 1
    always @(*) begin
        case (code)
            4'd0:    code_length = 4'd3;
            4'd1:    code_length = 4'd4;
            4'd2:    code_length = 4'd5;
            4'd3:    code_length = 4'd7;
            4'd4:    code_length = 4'd8;
            4'd5:    code_length = 4'd8;
            4'd6:    code_length = 4'd8;
            4'd13:   code_length = 4'd11;
            4'd14:   code_length = 4'd11;
            4'd15:   code_length = 4'd11;
            default: code_length = 4'd10;
        endcase
    end

    always @(*) begin
        if (zero) begin
            bits = 5'd1;
        end else begin
            bits = {1'b0, code_length} + {2'b00, shift};
        end
    end

endmodule
