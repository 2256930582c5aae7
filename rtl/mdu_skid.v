// Two-entry skid buffer with a registered ready.
module mdu_skid #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       count;

    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    // OCCUPANCY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            in_ready <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count_next;
            in_ready <= ~count_next[1];
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // ENTRIES
    always @(posedge clk) begin
        if (push & ~write_pointer) begin
            entry0 <= in_data;
        end
        if (push & write_pointer) begin
            entry1 <= in_data;
        end
    end

    assign out_valid = |count;
    assign out_data = read_pointer ? entry1 : entry0;

endmodule
