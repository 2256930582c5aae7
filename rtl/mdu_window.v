// Window store: one single-port macro per column bank and field, with read registers at the macro edge.
module mdu_window (
    input  wire         clk,
    input  wire         rst_n,

    // search reads
    input  wire         read_buffer,
    input  wire         top_read,
    input  wire [3:0]   top_line,
    input  wire [3:0]   top_word,         // signed first word of a 32-pel span
    input  wire         bottom_read,
    input  wire [3:0]   bottom_line,
    input  wire [3:0]   bottom_word,

    // fill
    input  wire         fill_write,
    input  wire         fill_field,
    input  wire [1:0]   fill_bank,
    input  wire [5:0]   fill_address,
    input  wire [63:0]  fill_data,

    // read registers, bank b in bits 64b+63:64b
    output reg  [255:0] top_data,
    output reg  [255:0] bottom_data
);

    // Word of a bank inside a span, as {read enable, upper address bit}. Words outside 0 to 5
    // are not read, so the macro keeps its last output and no undefined data enters the pipeline.
    function [1:0] bank_word;
        input [3:0] first_word;
        input [1:0] bank;
        reg   [4:0] word;
        begin
            word = {first_word[3], first_word} + {3'b000, bank - first_word[1:0]};
            bank_word = {~word[4] & (word[3:0] < 4'd6), word[2]};
        end
    endfunction

    reg  [3:0]   top_enable;
    reg  [3:0]   top_write;
    reg  [23:0]  top_address;
    reg  [3:0]   bottom_enable;
    reg  [3:0]   bottom_write;
    reg  [23:0]  bottom_address;
    reg  [255:0] write_data;
    wire [255:0] top_macro_data;
    wire [255:0] bottom_macro_data;
    reg  [3:0]   top_hit;
    reg  [3:0]   top_upper;
    reg  [3:0]   bottom_hit;
    reg  [3:0]   bottom_upper;
    reg  [3:0]   top_fill;
    reg  [3:0]   bottom_fill;
    reg  [3:0]   bank_fill;
    integer      bank;

    // BANK DECODE
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            {top_hit[bank], top_upper[bank]} = bank_word(top_word, bank[1:0]);
            {bottom_hit[bank], bottom_upper[bank]} = bank_word(bottom_word, bank[1:0]);
            bank_fill[bank] = fill_write & (fill_bank == bank[1:0]);
            top_fill[bank] = bank_fill[bank] & ~fill_field;
            bottom_fill[bank] = bank_fill[bank] & fill_field;
        end
    end

    // MACRO CONTROLS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_enable <= 4'd0;
            top_write <= 4'd0;
            bottom_enable <= 4'd0;
            bottom_write <= 4'd0;
        end else begin
            top_enable <= (top_hit & {4{top_read}}) | top_fill;
            top_write <= top_fill;
            bottom_enable <= (bottom_hit & {4{bottom_read}}) | bottom_fill;
            bottom_write <= bottom_fill;
        end
    end

    // MACRO ADDRESSES AND WRITE DATA
    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            top_address[bank*6 +: 6] <= top_read ? {read_buffer, top_line, top_upper[bank]} : fill_address;
            bottom_address[bank*6 +: 6] <= bottom_read ? {read_buffer, bottom_line, bottom_upper[bank]} : fill_address;
            if (bank_fill[bank]) begin
                write_data[bank*64 +: 64] <= fill_data;
            end
        end
    end

    // MACROS
    mdu_sram_64x64 u_bank0_top (
        .clk        (clk),
        .enable     (top_enable[0]),
        .write      (top_write[0]),
        .address    (top_address[5:0]),
        .write_data (write_data[63:0]),
        .read_data  (top_macro_data[63:0])
    );

    mdu_sram_64x64 u_bank0_bottom (
        .clk        (clk),
        .enable     (bottom_enable[0]),
        .write      (bottom_write[0]),
        .address    (bottom_address[5:0]),
        .write_data (write_data[63:0]),
        .read_data  (bottom_macro_data[63:0])
    );

    mdu_sram_64x64 u_bank1_top (
        .clk        (clk),
        .enable     (top_enable[1]),
        .write      (top_write[1]),
        .address    (top_address[11:6]),
        .write_data (write_data[127:64]),
        .read_data  (top_macro_data[127:64])
    );

    mdu_sram_64x64 u_bank1_bottom (
        .clk        (clk),
        .enable     (bottom_enable[1]),
        .write      (bottom_write[1]),
        .address    (bottom_address[11:6]),
        .write_data (write_data[127:64]),
        .read_data  (bottom_macro_data[127:64])
    );

    mdu_sram_64x64 u_bank2_top (
        .clk        (clk),
        .enable     (top_enable[2]),
        .write      (top_write[2]),
        .address    (top_address[17:12]),
        .write_data (write_data[191:128]),
        .read_data  (top_macro_data[191:128])
    );

    mdu_sram_64x64 u_bank2_bottom (
        .clk        (clk),
        .enable     (bottom_enable[2]),
        .write      (bottom_write[2]),
        .address    (bottom_address[17:12]),
        .write_data (write_data[191:128]),
        .read_data  (bottom_macro_data[191:128])
    );

    mdu_sram_64x64 u_bank3_top (
        .clk        (clk),
        .enable     (top_enable[3]),
        .write      (top_write[3]),
        .address    (top_address[23:18]),
        .write_data (write_data[255:192]),
        .read_data  (top_macro_data[255:192])
    );

    mdu_sram_64x64 u_bank3_bottom (
        .clk        (clk),
        .enable     (bottom_enable[3]),
        .write      (bottom_write[3]),
        .address    (bottom_address[23:18]),
        .write_data (write_data[255:192]),
        .read_data  (bottom_macro_data[255:192])
    );

    // READ REGISTERS
    always @(posedge clk) begin
        top_data <= top_macro_data;
        bottom_data <= bottom_macro_data;
    end

endmodule
