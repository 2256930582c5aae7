// Input buffers, window and current-block fill sequencing, and store bookkeeping.
module mdu_loader (
    input  wire        clk,
    input  wire        rst_n,

    // input ports
    input  wire        win_valid,
    input  wire [63:0] win_data,
    output wire        win_ready,
    input  wire        cur_valid,
    input  wire [63:0] cur_data,
    output wire        cur_ready,
    input  wire        hint_valid,
    input  wire [21:0] hint_data,
    output wire        hint_ready,

    // sequencer
    input  wire        read_top,          // search reads the top field this cycle
    input  wire        read_bottom,
    input  wire        window_release,
    input  wire        current_release,
    input  wire        hint_take,
    output wire        window_full,
    output reg         window_buffer,     // buffer of the next or running search
    output wire        current_full,
    output reg         current_buffer,
    output wire        hint_available,
    output wire [21:0] hint,

    // window store
    output wire        fill_write,
    output reg         fill_field,
    output wire [1:0]  fill_bank,
    output wire [5:0]  fill_address,
    output wire [63:0] fill_data,

    // current store
    output wire        store_write,
    output reg         store_buffer,
    output reg  [4:0]  store_address,
    output wire [63:0] store_data
);

    reg [1:0] window_loaded;
    reg       fill_buffer;
    reg [3:0] fill_line;
    reg [2:0] fill_word;
    reg [1:0] current_loaded;
    wire      window_word_valid;
    wire      current_word_valid;

    // INPUT BUFFERS
    mdu_skid #(
        .WIDTH (64)
    ) u_window_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (win_valid),
        .in_data   (win_data),
        .in_ready  (win_ready),
        .out_valid (window_word_valid),
        .out_data  (fill_data),
        .out_ready (fill_write)
    );

    mdu_skid #(
        .WIDTH (64)
    ) u_current_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (cur_valid),
        .in_data   (cur_data),
        .in_ready  (cur_ready),
        .out_valid (current_word_valid),
        .out_data  (store_data),
        .out_ready (store_write)
    );

    mdu_skid #(
        .WIDTH (22)
    ) u_hint_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (hint_valid),
        .in_data   (hint_data),
        .in_ready  (hint_ready),
        .out_valid (hint_available),
        .out_data  (hint),
        .out_ready (hint_take)
    );

    // WINDOW FILL
    // A fill word waits while the search reads its field, so the read always goes first.
    wire field_busy = fill_field ? read_bottom : read_top;
    wire window_last = fill_field & (fill_line == 4'd15) & (fill_word == 3'd5);

    assign fill_write = window_word_valid & ~window_loaded[fill_buffer] & ~field_busy;
    assign fill_bank = fill_word[1:0];
    assign fill_address = {fill_buffer, fill_line, fill_word[2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer <= 1'b0;
            fill_field <= 1'b0;
            fill_line <= 4'd0;
            fill_word <= 3'd0;
        end else if (fill_write) begin
            if (fill_word == 3'd5) begin
                fill_word <= 3'd0;
                fill_line <= fill_line + 4'd1;
                if (fill_line == 4'd15) begin
                    fill_field <= ~fill_field;
                end
                if (window_last) begin
                    fill_buffer <= ~fill_buffer;
                end
            end else begin
                fill_word <= fill_word + 3'd1;
            end
        end
    end

    // WINDOW BUFFER STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_loaded <= 2'b00;
            window_buffer <= 1'b0;
        end else begin
            if (fill_write & window_last) begin
                window_loaded[fill_buffer] <= 1'b1;
            end
            if (window_release) begin
                window_loaded[window_buffer] <= 1'b0;
                window_buffer <= ~window_buffer;
            end
        end
    end

    assign window_full = window_loaded[window_buffer];

    // CURRENT FILL
    assign store_write = current_word_valid & ~current_loaded[store_buffer];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_buffer <= 1'b0;
            store_address <= 5'd0;
            current_loaded <= 2'b00;
            current_buffer <= 1'b0;
        end else begin
            if (store_write) begin
                store_address <= store_address + 5'd1;
                if (&store_address) begin
                    current_loaded[store_buffer] <= 1'b1;
                    store_buffer <= ~store_buffer;
                end
            end
            if (current_release) begin
                current_loaded[current_buffer] <= 1'b0;
                current_buffer <= ~current_buffer;
            end
        end
    end

    assign current_full = current_loaded[current_buffer];

endmodule
