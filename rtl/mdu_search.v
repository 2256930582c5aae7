// Search side of the motion decision unit: input buffers, stores, lanes, combiner, dual-prime and sequencer.
module mdu_search #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // input streams
    input  wire                win_valid,
    input  wire [63:0]         win_data,
    output wire                win_ready,
    input  wire                cur_valid,
    input  wire [63:0]         cur_data,
    output wire                cur_ready,
    input  wire                hint_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]         hint_data,         // bits 31:22 are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                hint_ready,

    // from control
    input  wire                start_allowed,
    input  wire                base_valid,
    input  wire                base_run,
    input  wire [5:0]          base_dx,
    input  wire [3:0]          base_dy,

    // to control
    output wire                mb_start,
    output wire [21:0]         mb_hint,
    output wire                field_valid,
    output wire                field_bottom,
    output wire                field_ref,
    output wire [5:0]          field_dx0,
    output wire [3:0]          field_dy,
    output wire [LANES-1:0]    field_lane_valid,
    output wire [16*LANES-1:0] field_sad,
    output wire                frame_valid,
    output wire [5:0]          frame_dx0,
    output wire [4:0]          frame_fy,
    output wire [LANES-1:0]    frame_lane_valid,
    output wire [16*LANES-1:0] frame_sad,
    output wire                frame_last,
    output wire                dp_valid,
    output wire [1:0]          dp_dmy,
    output wire [47:0]         dp_sad,
    output wire                dp_last,
    output wire                mb_end
);

    localparam PELS = 15 + LANES;

    wire             read_top;
    wire             read_bottom;
    wire [3:0]       top_line;
    wire [3:0]       top_word;
    wire [3:0]       bottom_line;
    wire [3:0]       bottom_word;
    wire             window_full;
    wire             window_buffer;
    wire             current_full;
    wire             current_buffer;
    wire             hint_available;
    wire [21:0]      hint;
    wire             hint_take;
    wire             fill_write;
    wire             fill_field;
    wire [1:0]       fill_bank;
    wire [5:0]       fill_address;
    wire [63:0]      fill_data;
    wire             store_write;
    wire             store_buffer;
    wire [4:0]       store_address;
    wire [63:0]      store_data;
    wire [255:0]     top_data;
    wire [255:0]     bottom_data;
    wire             load_read;
    wire [4:0]       load_address;
    wire             cache_fill;
    wire [3:0]       cache_slot;
    wire [2:0]       current_line;
    wire [127:0]     current_row;
    wire             window_load;
    wire             window_field;
    wire [4:0]       window_shift;
    wire             current_load;
    wire [PELS*8-1:0] aligned;
    wire [127:0]     current;
    wire [LANES-1:0] lane_valid;
    wire             lane_first;
    wire             lane_dual_prime;
    wire             opposite_load;
    wire             opposite_field;
    wire [4:0]       opposite_shift;
    wire             opposite_odd;
    wire             opposite_parity;
    wire [383:0]     prediction;
    wire             sweep_done;
    wire             sweep_top;
    wire [1:0]       sweep_index;
    wire             hold_store;
    wire             hold_fetch;
    wire             hold_fetch_even;
    wire             frame_group;
    wire [4:0]       group_fy;
    wire             group_last;

    // INPUTS
    mdu_loader u_loader (
        .clk             (clk),
        .rst_n           (rst_n),
        .win_valid       (win_valid),
        .win_data        (win_data),
        .win_ready       (win_ready),
        .cur_valid       (cur_valid),
        .cur_data        (cur_data),
        .cur_ready       (cur_ready),
        .hint_valid      (hint_valid),
        .hint_data       (hint_data[21:0]),
        .hint_ready      (hint_ready),
        .read_top        (read_top),
        .read_bottom     (read_bottom),
        .window_release  (mb_end),
        .current_release (mb_end),
        .hint_take       (hint_take),
        .window_full     (window_full),
        .window_buffer   (window_buffer),
        .current_full    (current_full),
        .current_buffer  (current_buffer),
        .hint_available  (hint_available),
        .hint            (hint),
        .fill_write      (fill_write),
        .fill_field      (fill_field),
        .fill_bank       (fill_bank),
        .fill_address    (fill_address),
        .fill_data       (fill_data),
        .store_write     (store_write),
        .store_buffer    (store_buffer),
        .store_address   (store_address),
        .store_data      (store_data)
    );

    // SEQUENCER
    mdu_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .start_allowed    (start_allowed),
        .base_valid       (base_valid),
        .base_run         (base_run),
        .base_dx          (base_dx),
        .base_dy          (base_dy),
        .mb_start         (mb_start),
        .mb_hint          (mb_hint),
        .mb_end           (mb_end),
        .window_full      (window_full),
        .current_full     (current_full),
        .hint_available   (hint_available),
        .hint             (hint),
        .hint_take        (hint_take),
        .top_read         (read_top),
        .top_line         (top_line),
        .top_word         (top_word),
        .bottom_read      (read_bottom),
        .bottom_line      (bottom_line),
        .bottom_word      (bottom_word),
        .load_read        (load_read),
        .load_address     (load_address),
        .cache_fill       (cache_fill),
        .cache_slot       (cache_slot),
        .window_load      (window_load),
        .window_field     (window_field),
        .window_shift     (window_shift),
        .current_load     (current_load),
        .current_line     (current_line),
        .lane_valid       (lane_valid),
        .lane_first       (lane_first),
        .lane_dual_prime  (lane_dual_prime),
        .opposite_load    (opposite_load),
        .opposite_field   (opposite_field),
        .opposite_shift   (opposite_shift),
        .opposite_odd     (opposite_odd),
        .opposite_parity  (opposite_parity),
        .sweep_done       (sweep_done),
        .sweep_top        (sweep_top),
        .sweep_index      (sweep_index),
        .dual_prime_done  (dp_valid & dp_last),
        .hold_store       (hold_store),
        .hold_fetch       (hold_fetch),
        .hold_fetch_even  (hold_fetch_even),
        .frame_group      (frame_group),
        .frame_fy         (group_fy),
        .frame_final      (group_last),
        .field_valid      (field_valid),
        .field_bottom     (field_bottom),
        .field_ref        (field_ref),
        .field_dx0        (field_dx0),
        .field_dy         (field_dy),
        .field_lane_valid (field_lane_valid)
    );

    // STORES
    mdu_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_buffer   (window_buffer),
        .top_read      (read_top),
        .top_line      (top_line),
        .top_word      (top_word),
        .bottom_read   (read_bottom),
        .bottom_line   (bottom_line),
        .bottom_word   (bottom_word),
        .fill_write    (fill_write),
        .fill_field    (fill_field),
        .fill_bank     (fill_bank),
        .fill_address  (fill_address),
        .fill_data     (fill_data),
        .top_data      (top_data),
        .bottom_data   (bottom_data)
    );

    mdu_current u_current (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .store_write   (store_write),
        .store_buffer  (store_buffer),
        .store_address (store_address),
        .store_data    (store_data),
        .load_read     (load_read),
        .load_buffer   (current_buffer),
        .load_address  (load_address),
        .cache_fill    (cache_fill),
        .cache_slot    (cache_slot),
        .row_line      (current_line),
        .current_row   (current_row)
    );

    // ALIGNMENT
    mdu_align #(
        .LANES (LANES)
    ) u_align (
        .clk          (clk),
        .scan_en      (scan_en),
        .window_load  (window_load),
        .window_field (window_field),
        .window_shift (window_shift),
        .top_data     (top_data),
        .bottom_data  (bottom_data),
        .current_load (current_load),
        .current_row  (current_row),
        .aligned      (aligned),
        .current      (current)
    );

    // SAD LANES
    // Lanes 0 to 2 take the dual-prime predictions in place of the aligned pels.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [127:0] window_row;

            if (lane < 3) begin : g_shared
                assign window_row = lane_dual_prime ? prediction[lane*128 +: 128] : aligned[lane*8 +: 128];
            end else begin : g_search
                assign window_row = aligned[lane*8 +: 128];
            end

            mdu_lane u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .row_valid   (lane_valid[lane]),
                .row_first   (lane_first),
                .window_row  (window_row),
                .current_row (current),
                .sad         (field_sad[lane*16 +: 16])
            );
        end
    endgenerate

    // FIELD TO FRAME
    mdu_combine #(
        .LANES (LANES)
    ) u_combine (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .mb_start         (mb_start),
        .hold_store       (hold_store),
        .hold_fetch       (hold_fetch),
        .hold_fetch_even  (hold_fetch_even),
        .frame_group      (frame_group),
        .group_dx0        (field_dx0),
        .group_fy         (group_fy),
        .group_lane_valid (field_lane_valid),
        .group_last       (group_last),
        .field_sad        (field_sad),
        .frame_valid      (frame_valid),
        .frame_dx0        (frame_dx0),
        .frame_fy         (frame_fy),
        .frame_lane_valid (frame_lane_valid),
        .frame_sad        (frame_sad),
        .frame_last       (frame_last)
    );

    // DUAL-PRIME
    mdu_dual_prime u_dual_prime (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .opposite_load   (opposite_load),
        .opposite_field  (opposite_field),
        .opposite_shift  (opposite_shift),
        .opposite_odd    (opposite_odd),
        .opposite_parity (opposite_parity),
        .top_data        (top_data),
        .bottom_data     (bottom_data),
        .same_row        (aligned[127:0]),
        .prediction      (prediction),
        .sweep_done      (sweep_done),
        .sweep_top       (sweep_top),
        .sweep_index     (sweep_index),
        .lane_sad        (field_sad[47:0]),
        .dp_valid        (dp_valid),
        .dp_dmy          (dp_dmy),
        .dp_sad          (dp_sad),
        .dp_last         (dp_last)
    );

endmodule
