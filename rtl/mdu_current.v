// Current store: one macro per buffer with read registers, and the current-field cache.
module mdu_current (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // fill
    input  wire         store_write,
    input  wire         store_buffer,
    input  wire [4:0]   store_address,    // {frame line, half}
    input  wire [63:0]  store_data,

    // cache load read
    input  wire         load_read,
    input  wire         load_buffer,
    input  wire [4:0]   load_address,

    // cache fill, three cycles after the read request
    input  wire         cache_fill,
    input  wire [3:0]   cache_slot,       // {field line, half}

    // row to the broadcast register
    input  wire [2:0]   row_line,
    output wire [127:0] current_row
);

    reg  [1:0]    enable;
    reg  [1:0]    write;
    reg  [4:0]    address0;
    reg  [4:0]    address1;
    reg  [63:0]   write_data;
    wire [63:0]   macro_data0;
    wire [63:0]   macro_data1;
    reg  [63:0]   read_data0;
    reg  [63:0]   read_data1;
    wire [1023:0] cache;

    wire store0 = store_write & ~store_buffer;
    wire store1 = store_write & store_buffer;
    wire read0 = load_read & ~load_buffer;
    wire read1 = load_read & load_buffer;

    // MACRO CONTROLS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 2'b00;
            write <= 2'b00;
        end else begin
            enable <= {read1 | store1, read0 | store0};
            write <= {store1, store0};
        end
    end

    always @(posedge clk) begin
        address0 <= read0 ? load_address : store_address;
        address1 <= read1 ? load_address : store_address;
        if (store_write) begin
            write_data <= store_data;
        end
    end

    // MACROS
    mdu_sram_64x64 u_buffer0 (
        .clk        (clk),
        .enable     (enable[0]),
        .write      (write[0]),
        .address    ({1'b0, address0}),
        .write_data (write_data),
        .read_data  (macro_data0)
    );

    mdu_sram_64x64 u_buffer1 (
        .clk        (clk),
        .enable     (enable[1]),
        .write      (write[1]),
        .address    ({1'b0, address1}),
        .write_data (write_data),
        .read_data  (macro_data1)
    );

    // READ REGISTERS
    always @(posedge clk) begin
        read_data0 <= macro_data0;
        read_data1 <= macro_data1;
    end

    // CURRENT-FIELD CACHE
    // One gate per 64-bit slot takes the place of an enable on every cache flop.
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [63:0] word;

            mdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (cache_fill & (cache_slot == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= load_buffer ? read_data1 : read_data0;
            end

            assign cache[slot*64 +: 64] = word;
        end
    endgenerate

    assign current_row = cache[row_line*128 +: 128];

endmodule
