// Field/frame and dual-prime motion decision unit.
module mdu #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    // WINDOW, CURRENT AND HINT STREAMS
    input  wire         win_valid,
    input  wire [63:0]  win_data,
    output wire         win_ready,
    input  wire         cur_valid,
    input  wire [63:0]  cur_data,
    output wire         cur_ready,
    input  wire         hint_valid,
    input  wire [31:0]  hint_data,
    output wire         hint_ready,

    // DECISION RECORDS
    output wire         dec_valid,
    output wire [127:0] dec_data,
    input  wire         dec_ready,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   scan_in,       // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]   scan_out
);

    assign scan_out = 9'd0;

    // RESETS
    wire core_rst_n;
    wire apb_rst_n;

    mdu_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    mdu_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .sync_rst_n (apb_rst_n)
    );

    // SEARCH
    wire                start_allowed;
    wire                base_valid;
    wire                base_run;
    wire [5:0]          base_dx;
    wire [3:0]          base_dy;
    wire                mb_start;
    wire [21:0]         mb_hint;
    wire                field_valid;
    wire                field_bottom;
    wire                field_ref;
    wire [5:0]          field_dx0;
    wire [3:0]          field_dy;
    wire [LANES-1:0]    field_lane_valid;
    wire [16*LANES-1:0] field_sad;
    wire                frame_valid;
    wire [5:0]          frame_dx0;
    wire [4:0]          frame_fy;
    wire [LANES-1:0]    frame_lane_valid;
    wire [16*LANES-1:0] frame_sad;
    wire                frame_last;
    wire                dp_valid;
    wire [1:0]          dp_dmy;
    wire [47:0]         dp_sad;
    wire                mb_end;

    // the end of the differentials is taken from mb_end
    /* verilator lint_off PINCONNECTEMPTY */
    mdu_search #(
        .LANES (LANES)
    ) u_search (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .win_valid        (win_valid),
        .win_data         (win_data),
        .win_ready        (win_ready),
        .cur_valid        (cur_valid),
        .cur_data         (cur_data),
        .cur_ready        (cur_ready),
        .hint_valid       (hint_valid),
        .hint_data        (hint_data),
        .hint_ready       (hint_ready),
        .start_allowed    (start_allowed),
        .base_valid       (base_valid),
        .base_run         (base_run),
        .base_dx          (base_dx),
        .base_dy          (base_dy),
        .mb_start         (mb_start),
        .mb_hint          (mb_hint),
        .field_valid      (field_valid),
        .field_bottom     (field_bottom),
        .field_ref        (field_ref),
        .field_dx0        (field_dx0),
        .field_dy         (field_dy),
        .field_lane_valid (field_lane_valid),
        .field_sad        (field_sad),
        .frame_valid      (frame_valid),
        .frame_dx0        (frame_dx0),
        .frame_fy         (frame_fy),
        .frame_lane_valid (frame_lane_valid),
        .frame_sad        (frame_sad),
        .frame_last       (frame_last),
        .dp_valid         (dp_valid),
        .dp_dmy           (dp_dmy),
        .dp_sad           (dp_sad),
        .dp_last          (),
        .mb_end           (mb_end)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // COSTS AND TRACKERS
    wire        holds_config;
    wire [7:0]  lambda;
    wire [2:0]  shift_h;
    wire [2:0]  shift_v;
    wire [6:0]  width;
    wire [6:0]  height;
    wire [6:0]  position_c;
    wire [6:0]  position_r;
    wire [11:0] p0x;
    wire [11:0] p0y;
    wire [11:0] p1x;
    wire [11:0] p1y;
    wire        costs_final;
    wire [16:0] top_cost;
    wire [10:0] top_id;
    wire [16:0] bottom_cost;
    wire [10:0] bottom_id;
    wire [16:0] frame_cost;
    wire [10:0] frame_id;
    wire [16:0] dual_cost;
    wire [3:0]  dual_id;

    mdu_cost #(
        .LANES (LANES)
    ) u_cost (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_enable          (scan_en),
        .mb_start             (mb_start),
        .hint_hx              (mb_hint[9:0]),
        .hint_hy              (mb_hint[17:10]),
        .hint_dual_prime      (mb_hint[20]),
        .hint_top_field_first (mb_hint[21]),
        .position_c           (position_c),
        .position_r           (position_r),
        .lambda               (lambda),
        .shift_h              (shift_h),
        .shift_v              (shift_v),
        .width                (width),
        .height               (height),
        .p0x                  (p0x),
        .p0y                  (p0y),
        .p1x                  (p1x),
        .p1y                  (p1y),
        .field_valid          (field_valid),
        .field_bottom         (field_bottom),
        .field_ref            (field_ref),
        .field_dx0            (field_dx0),
        .field_dy             (field_dy),
        .field_lane_valid     (field_lane_valid),
        .field_sad            (field_sad),
        .frame_valid          (frame_valid),
        .frame_dx0            (frame_dx0),
        .frame_fy             (frame_fy),
        .frame_lane_valid     (frame_lane_valid),
        .frame_sad            (frame_sad),
        .frame_last           (frame_last),
        .dp_valid             (dp_valid),
        .dp_dmy               (dp_dmy),
        .dp_sad               (dp_sad),
        .mb_end               (mb_end),
        .base_valid           (base_valid),
        .base_run             (base_run),
        .base_dx              (base_dx),
        .base_dy              (base_dy),
        .costs_final          (costs_final),
        .top_cost             (top_cost),
        .top_id               (top_id),
        .bottom_cost          (bottom_cost),
        .bottom_id            (bottom_id),
        .frame_cost           (frame_cost),
        .frame_id             (frame_id),
        .dual_cost            (dual_cost),
        .dual_id              (dual_id)
    );

    // DECISION
    wire        config_new;
    wire [27:0] config_data;
    wire [15:0] records_taken;

    mdu_decide u_decide (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mb_start      (mb_start),
        .mb_hint       (mb_hint[19:0]),
        .start_allowed (start_allowed),
        .config_new    (config_new),
        .config_data   (config_data),
        .holds_config  (holds_config),
        .lambda        (lambda),
        .shift_h       (shift_h),
        .shift_v       (shift_v),
        .width         (width),
        .height        (height),
        .position_c    (position_c),
        .position_r    (position_r),
        .p0x           (p0x),
        .p0y           (p0y),
        .p1x           (p1x),
        .p1y           (p1y),
        .costs_final   (costs_final),
        .top_cost      (top_cost),
        .top_id        (top_id),
        .bottom_cost   (bottom_cost),
        .bottom_id     (bottom_id),
        .frame_cost    (frame_cost),
        .frame_id      (frame_id),
        .dual_cost     (dual_cost),
        .dual_id       (dual_id),
        .base_dx       (base_dx),
        .base_dy       (base_dy),
        .dec_valid     (dec_valid),
        .dec_data      (dec_data),
        .dec_ready     (dec_ready),
        .records_taken (records_taken)
    );

    // CLOCK DOMAIN CROSSINGS
    wire        config_request;
    wire [27:0] config_holding;
    wire        config_acknowledge;
    wire        status_request;
    wire [16:0] status_holding;
    wire        status_acknowledge;
    wire        core_alive;

    mdu_config u_config (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .config_request     (config_request),
        .config_holding     (config_holding),
        .config_acknowledge (config_acknowledge),
        .config_new         (config_new),
        .config_data        (config_data),
        .holds_config       (holds_config),
        .records_taken      (records_taken),
        .status_request     (status_request),
        .status_holding     (status_holding),
        .status_acknowledge (status_acknowledge),
        .core_alive         (core_alive)
    );

    mdu_apb u_apb (
        .pclk               (pclk),
        .rst_n              (apb_rst_n),
        .test_enable        (scan_en),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .config_request     (config_request),
        .config_holding     (config_holding),
        .config_acknowledge (config_acknowledge),
        .status_request     (status_request),
        .status_holding     (status_holding),
        .status_acknowledge (status_acknowledge),
        .core_alive         (core_alive)
    );

endmodule
