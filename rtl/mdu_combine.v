// Field-to-frame combiner: holds top-field SADs of passes 1 and 2 and adds them to bottom-field SADs.
module mdu_combine #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 mb_start,

    // group events
    input  wire                 hold_store,        // a pass 1 or 2 group is final
    input  wire                 hold_fetch,        // a pass 3 or 4 frame group reaches its last line
    input  wire                 hold_fetch_even,   // pass 4
    input  wire                 frame_group,       // a pass 3 or 4 frame group is final
    input  wire [5:0]           group_dx0,
    input  wire [4:0]           group_fy,
    input  wire [LANES-1:0]     group_lane_valid,
    input  wire                 group_last,
    input  wire [16*LANES-1:0]  field_sad,

    // frame groups
    output reg                  frame_valid,
    output reg  [5:0]           frame_dx0,
    output reg  [4:0]           frame_fy,
    output reg  [LANES-1:0]     frame_lane_valid,
    output reg  [16*LANES-1:0]  frame_sad,
    output reg                  frame_last
);

    localparam GROUPS = (33 + LANES - 1) / LANES;
    localparam WORDS = (LANES + 3) / 4;
    localparam ODD_WORD = 9 * GROUPS * WORDS;
    localparam [7:0] ODD_FIRST = ODD_WORD[7:0];
    localparam [7:0] WORD_STEP = WORDS[7:0];

    reg  [7:0]            store_index;
    reg  [7:0]            odd_index;
    reg  [7:0]            even_index;
    reg                   memory_enable;
    reg                   memory_write;
    reg  [7:0]            memory_address;
    reg  [63:0]           memory_data;
    wire [63:0]           read_data;
    reg  [63:0]           hold_low;
    reg                   capture_pending;
    reg                   capture;
    reg  [16*LANES-1:0]   hold_sad;
    wire                  second_word;
    wire                  second_capture;
    wire                  interface_clk;
    integer               lane;

    wire [7:0] fetch_index = hold_fetch_even ? even_index : odd_index;

    // HOLD ADDRESSES
    // Counted in words, so a group's first word is the index itself.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_index <= 8'd0;
            odd_index <= ODD_FIRST;
            even_index <= 8'd0;
        end else if (mb_start) begin
            store_index <= 8'd0;
            odd_index <= ODD_FIRST;
            even_index <= 8'd0;
        end else begin
            if (hold_store) begin
                store_index <= store_index + WORD_STEP;
            end
            if (hold_fetch & hold_fetch_even) begin
                even_index <= even_index + WORD_STEP;
            end
            if (hold_fetch & ~hold_fetch_even) begin
                odd_index <= odd_index + WORD_STEP;
            end
        end
    end

    // MEMORY CONTROLS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            capture_pending <= 1'b0;
            capture <= 1'b0;
            frame_valid <= 1'b0;
        end else begin
            memory_enable <= hold_store | hold_fetch | second_word;
            memory_write <= hold_store | (second_word & memory_write);
            capture_pending <= hold_fetch;
            capture <= capture_pending;
            frame_valid <= frame_group;
        end
    end

    mdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (hold_store | hold_fetch | second_word | capture | second_capture | frame_group),
        .test_enable (scan_en),
        .gated_clk   (interface_clk)
    );

    // HOLD MEMORY
    mdu_sram_256x64 u_hold (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_data),
        .read_data  (read_data)
    );

    generate
        if (WORDS == 1) begin : g_one_word

            assign second_word = 1'b0;
            assign second_capture = 1'b0;

            always @(posedge interface_clk) begin
                if (hold_store | hold_fetch) begin
                    memory_address <= hold_store ? store_index : fetch_index;
                end
                if (hold_store) begin
                    memory_data <= field_sad;
                end
                if (capture) begin
                    hold_low <= read_data;
                end
            end

            always @(*) begin
                hold_sad = hold_low;
            end

        end else begin : g_two_words

            // The second word of a group follows one cycle after the first, from a staging register,
            // because the lanes start the next group's accumulation meanwhile.
            reg                     word_pending;
            reg  [16*LANES-65:0]    staging;
            reg  [16*LANES-65:0]    hold_high;
            reg                     capture_high;

            assign second_word = word_pending;
            assign second_capture = capture_high;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_pending <= 1'b0;
                    capture_high <= 1'b0;
                end else begin
                    word_pending <= hold_store | hold_fetch;
                    capture_high <= capture;
                end
            end

            always @(posedge interface_clk) begin
                if (hold_store | hold_fetch) begin
                    memory_address <= hold_store ? store_index : fetch_index;
                end
                if (word_pending) begin
                    memory_address[0] <= 1'b1;
                end
                if (hold_store) begin
                    memory_data <= field_sad[63:0];
                    staging <= field_sad[16*LANES-1:64];
                end
                if (word_pending) begin
                    memory_data <= {{128-16*LANES{1'b0}}, staging};
                end
                if (capture) begin
                    hold_low <= read_data;
                end
                if (capture_high) begin
                    hold_high <= read_data[16*LANES-65:0];
                end
            end

            always @(*) begin
                hold_sad = {hold_high, hold_low};
            end

        end
    endgenerate

    // FRAME SUMS
    always @(posedge interface_clk) begin
        if (frame_group) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                frame_sad[lane*16 +: 16] <= field_sad[lane*16 +: 16] + hold_sad[lane*16 +: 16];
            end
            frame_dx0 <= group_dx0;
            frame_fy <= group_fy;
            frame_lane_valid <= group_lane_valid;
            frame_last <= group_last;
        end
    end

endmodule
