// Candidate validity, motion-code bits and costs, folded into the five trackers.
module mdu_cost #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,

    // MACROBLOCK CONTEXT
    input  wire                  mb_start,
    input  wire [9:0]            hint_hx,
    input  wire [7:0]            hint_hy,
    input  wire                  hint_dual_prime,
    input  wire                  hint_top_field_first,
    input  wire [6:0]            position_c,
    input  wire [6:0]            position_r,
    input  wire [7:0]            lambda,
    input  wire [2:0]            shift_h,     // horizontal f_code minus 1
    input  wire [2:0]            shift_v,     // vertical f_code minus 1
    input  wire [6:0]            width,
    input  wire [6:0]            height,
    input  wire [11:0]           p0x,
    input  wire [11:0]           p0y,
    input  wire [11:0]           p1x,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]           p1y,         // bit 0 drops out of P1y >>> 1
    /* verilator lint_on UNUSEDSIGNAL */

    // FIELD GROUPS
    input  wire                  field_valid,
    input  wire                  field_bottom,
    input  wire                  field_ref,
    input  wire [5:0]            field_dx0,
    input  wire [3:0]            field_dy,
    input  wire [LANES-1:0]      field_lane_valid,
    input  wire [16*LANES-1:0]   field_sad,

    // FRAME GROUPS
    input  wire                  frame_valid,
    input  wire [5:0]            frame_dx0,
    input  wire [4:0]            frame_fy,
    input  wire [LANES-1:0]      frame_lane_valid,
    input  wire [16*LANES-1:0]   frame_sad,
    input  wire                  frame_last,

    // DUAL-PRIME GROUPS
    input  wire                  dp_valid,
    input  wire [1:0]            dp_dmy,
    input  wire [47:0]           dp_sad,
    input  wire                  mb_end,

    // BASE TO SEARCH
    output reg                   base_valid,
    output reg                   base_run,
    output reg  [5:0]            base_dx,
    output reg  [3:0]            base_dy,

    // TRACKER RESULTS
    output reg                   costs_final,
    output wire [16:0]           top_cost,
    output wire [10:0]           top_id,      // {ref, dy, dx}
    output wire [16:0]           bottom_cost,
    output wire [10:0]           bottom_id,
    output wire [16:0]           frame_cost,
    output wire [10:0]           frame_id,    // {fy, dx}
    output wire [16:0]           dual_cost,
    output wire [3:0]            dual_id      // {dmy, dmx}
);

    localparam [16:0] NO_COST = 17'h1ffff;

    // HINT FIELDS
    wire signed [13:0] hint_x;
    wire signed [13:0] hint_y;

    assign hint_x = {{4{hint_hx[9]}}, hint_hx};
    assign hint_y = {{6{hint_hy[7]}}, hint_hy};

    // DIFFERENCE BASES
    wire [12:0] hint_x_double;
    wire [12:0] hint_y_double;
    wire [12:0] hint_y_quad;
    wire [12:0] pred0_x;
    wire [12:0] pred1_x;
    wire [12:0] pred0_y;
    wire [12:0] pred0_y_half;
    wire [12:0] pred1_y_half;

    assign hint_x_double = {hint_x[11:0], 1'b0};
    assign hint_y_double = {hint_y[11:0], 1'b0};
    assign hint_y_quad   = {hint_y[10:0], 2'b00};
    assign pred0_x       = {p0x[11], p0x};
    assign pred1_x       = {p1x[11], p1x};
    assign pred0_y       = {p0y[11], p0y};
    assign pred0_y_half  = {{2{p0y[11]}}, p0y[11:1]};
    assign pred1_y_half  = {{2{p1y[11]}}, p1y[11:1]};

    // MACROBLOCK CONSTANTS, FIRST LEVEL
    // These registers follow the hint, position, configuration and predictors freely. All of
    // them are stable from the cycle after mb_start, well ahead of the first candidate.
    reg signed [13:0] range_h;           // 8 f, in pels
    reg signed [13:0] range_v;
    reg signed [13:0] column;            // 16c + hx
    reg signed [13:0] row_field;         // 8r + hy
    reg signed [13:0] row_frame;         // 16r + 2hy
    reg signed [13:0] width_limit;       // 16W - 16
    reg signed [13:0] field_limit;       // 8H - 8
    reg signed [13:0] frame_limit;       // 16H - 16
    reg signed [13:0] prep_hint_x;
    reg signed [13:0] prep_hint_y;
    reg        [12:0] hbase_top;         // 2hx - P0x
    reg        [12:0] hbase_bottom;      // 2hx - P1x
    reg        [12:0] vbase_top;         // 2hy - (P0y >>> 1)
    reg        [12:0] vbase_bottom;      // 2hy - (P1y >>> 1)
    reg        [12:0] vbase_frame;       // 4hy - P0y

    always @(posedge clk) begin
        range_h      <= 14'sd8 <<< shift_h;
        range_v      <= 14'sd8 <<< shift_v;
        column       <= {3'b000, position_c, 4'b0000} + hint_x;
        row_field    <= {4'b0000, position_r, 3'b000} + hint_y;
        row_frame    <= {3'b000, position_r, 4'b0000} + (hint_y <<< 1);
        width_limit  <= {3'b000, width, 4'b0000} - 14'sd16;
        field_limit  <= {4'b0000, height, 3'b000} - 14'sd8;
        frame_limit  <= {3'b000, height, 4'b0000} - 14'sd16;
        prep_hint_x  <= hint_x;
        prep_hint_y  <= hint_y;
        hbase_top    <= hint_x_double - pred0_x;
        hbase_bottom <= hint_x_double - pred1_x;
        vbase_top    <= hint_y_double - pred0_y_half;
        vbase_bottom <= hint_y_double - pred1_y_half;
        vbase_frame  <= hint_y_quad - pred0_y;
    end

    // MACROBLOCK CONSTANTS, SECOND LEVEL
    wire signed [13:0] x_low_range;
    wire signed [13:0] x_low_picture;
    wire signed [13:0] x_high_range;
    wire signed [13:0] x_high_picture;
    wire signed [13:0] dy_low_range;
    wire signed [13:0] dy_low_picture;
    wire signed [13:0] dy_high_range;
    wire signed [13:0] dy_high_picture;
    wire signed [13:0] fy_low_range;
    wire signed [13:0] fy_low_picture;
    wire signed [13:0] fy_high_range;
    wire signed [13:0] fy_high_picture;
    wire signed [13:0] ky_low_range;
    wire signed [13:0] ky_high_range;
    wire signed [13:0] dual_x_low_window;
    wire signed [13:0] dual_x_low_picture;
    wire signed [13:0] dual_x_high_window;
    wire signed [13:0] dual_x_high_picture;
    wire signed [13:0] dual_y_low_window;
    wire signed [13:0] dual_y_low_picture;
    wire signed [13:0] dual_y_high_window;
    wire signed [13:0] dual_y_high_picture;

    assign x_low_range         = -range_h - prep_hint_x;
    assign x_low_picture       = -column;
    assign x_high_range        = range_h - 14'sd1 - prep_hint_x;
    assign x_high_picture      = width_limit - column;
    assign dy_low_range        = -range_v - prep_hint_y;
    assign dy_low_picture      = -row_field;
    assign dy_high_range       = range_v - 14'sd1 - prep_hint_y;
    assign dy_high_picture     = field_limit - row_field;
    assign fy_low_range        = -range_v - (prep_hint_y <<< 1);
    assign fy_low_picture      = -row_frame;
    assign fy_high_range       = range_v - 14'sd1 - (prep_hint_y <<< 1);
    assign fy_high_picture     = frame_limit - row_frame;
    assign ky_low_range        = -(range_v <<< 1) - (prep_hint_y <<< 1);
    assign ky_high_range       = (range_v <<< 1) - 14'sd2 - (prep_hint_y <<< 1);
    assign dual_x_low_window   = prep_hint_x - 14'sd16;
    assign dual_x_low_picture  = prep_hint_x - column;
    assign dual_x_high_window  = prep_hint_x + 14'sd16;
    assign dual_x_high_picture = width_limit - column + prep_hint_x;
    assign dual_y_low_window   = prep_hint_y - 14'sd4;
    assign dual_y_low_picture  = prep_hint_y - row_field;
    assign dual_y_high_window  = prep_hint_y + 14'sd4;
    assign dual_y_high_picture = field_limit - row_field + prep_hint_y;

    reg signed [13:0] x_low;             // lowest valid dx
    reg signed [13:0] x_high;
    reg signed [13:0] dy_low;            // lowest valid field dy
    reg signed [13:0] dy_high;
    reg signed [13:0] fy_low;            // lowest valid frame fy
    reg signed [13:0] fy_high;
    reg signed [13:0] ky_low;            // lowest valid same-parity fy
    reg signed [13:0] ky_high;
    reg signed [13:0] dual_x_low;        // opposite-parity span bounds in pels
    reg signed [13:0] dual_x_high;
    reg signed [13:0] dual_y_low;
    reg signed [13:0] dual_y_high;

    always @(posedge clk) begin
        x_low       <= (x_low_range > x_low_picture) ? x_low_range : x_low_picture;
        x_high      <= (x_high_range < x_high_picture) ? x_high_range : x_high_picture;
        dy_low      <= (dy_low_range > dy_low_picture) ? dy_low_range : dy_low_picture;
        dy_high     <= (dy_high_range < dy_high_picture) ? dy_high_range : dy_high_picture;
        fy_low      <= (fy_low_range > fy_low_picture) ? fy_low_range : fy_low_picture;
        fy_high     <= (fy_high_range < fy_high_picture) ? fy_high_range : fy_high_picture;
        ky_low      <= (ky_low_range > fy_low_picture) ? ky_low_range : fy_low_picture;
        ky_high     <= (ky_high_range < fy_high_picture) ? ky_high_range : fy_high_picture;
        dual_x_low  <= (dual_x_low_window > dual_x_low_picture) ? dual_x_low_window : dual_x_low_picture;
        dual_x_high <= (dual_x_high_window < dual_x_high_picture) ? dual_x_high_window : dual_x_high_picture;
        dual_y_low  <= (dual_y_low_window > dual_y_low_picture) ? dual_y_low_window : dual_y_low_picture;
        dual_y_high <= (dual_y_high_window < dual_y_high_picture) ? dual_y_high_window : dual_y_high_picture;
    end

    // GROUP CONTROL PIPELINE
    reg        field_valid_1;
    reg        field_valid_2;
    reg        frame_valid_1;
    reg        frame_valid_2;
    reg        frame_last_1;
    reg        frame_last_2;
    reg        frame_last_3;
    reg        frame_last_4;
    reg        mb_end_1;
    reg        mb_end_2;
    reg        mb_end_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_valid_1 <= 1'b0;
            field_valid_2 <= 1'b0;
            frame_valid_1 <= 1'b0;
            frame_valid_2 <= 1'b0;
            frame_last_1  <= 1'b0;
            frame_last_2  <= 1'b0;
            frame_last_3  <= 1'b0;
            frame_last_4  <= 1'b0;
            mb_end_1      <= 1'b0;
            mb_end_2      <= 1'b0;
            mb_end_3      <= 1'b0;
            costs_final   <= 1'b0;
        end else begin
            field_valid_1 <= field_valid;
            field_valid_2 <= field_valid_1;
            frame_valid_1 <= frame_valid;
            frame_valid_2 <= frame_valid_1;
            frame_last_1  <= frame_valid & frame_last;
            frame_last_2  <= frame_last_1;
            frame_last_3  <= frame_last_2;
            frame_last_4  <= frame_last_3;
            mb_end_1      <= mb_end;
            mb_end_2      <= mb_end_1;
            mb_end_3      <= mb_end_2;
            costs_final   <= mb_end_3;
        end
    end

    // FIELD GROUP, STAGE 1
    reg                field_bottom_1;
    reg                field_ref_1;
    reg  [5:0]         field_dx0_1;
    reg  [3:0]         field_dy_1;
    reg                field_row_ok_1;
    reg  [4:0]         field_vbits_1;
    wire signed [13:0] field_dy_wide;
    wire [12:0]        field_vdiff;
    wire [4:0]         field_vbits;

    assign field_dy_wide = {{10{field_dy[3]}}, field_dy};
    assign field_vdiff   = (field_bottom ? vbase_bottom : vbase_top) + {field_dy_wide[11:0], 1'b0};

    mdu_bits u_field_vbits (
        .diff  (field_vdiff),
        .shift (shift_v),
        .bits  (field_vbits)
    );

    always @(posedge clk) begin
        field_bottom_1 <= field_bottom;
        field_ref_1    <= field_ref;
        field_dx0_1    <= field_dx0;
        field_dy_1     <= field_dy;
        field_row_ok_1 <= (field_dy_wide >= dy_low) && (field_dy_wide <= dy_high);
        field_vbits_1  <= field_vbits + 5'd1;
    end

    // FIELD GROUP, STAGE 2
    reg                field_bottom_2;
    reg                field_ref_2;
    reg  [5:0]         field_dx0_2;
    reg  [3:0]         field_dy_2;
    reg  [12:0]        field_vproduct_2;

    always @(posedge clk) begin
        field_bottom_2   <= field_bottom_1;
        field_ref_2      <= field_ref_1;
        field_dx0_2      <= field_dx0_1;
        field_dy_2       <= field_dy_1;
        field_vproduct_2 <= lambda * field_vbits_1;
    end

    // FRAME GROUP, STAGE 1
    reg                frame_even_1;
    reg  [5:0]         frame_dx0_1;
    reg  [4:0]         frame_fy_1;
    reg                frame_row_ok_1;
    reg                parity_row_ok_1;
    reg  [4:0]         frame_vbits_1;
    reg  [4:0]         parity_vbits_1;
    wire signed [13:0] frame_fy_wide;
    wire [12:0]        frame_vdiff;
    wire [12:0]        parity_vdiff;
    wire [4:0]         frame_vbits;
    wire [4:0]         parity_vbits;

    assign frame_fy_wide = {{9{frame_fy[4]}}, frame_fy};
    assign frame_vdiff   = vbase_frame + {frame_fy_wide[11:0], 1'b0};
    assign parity_vdiff  = vbase_top + frame_fy_wide[12:0];

    mdu_bits u_frame_vbits (
        .diff  (frame_vdiff),
        .shift (shift_v),
        .bits  (frame_vbits)
    );

    mdu_bits u_parity_vbits (
        .diff  (parity_vdiff),
        .shift (shift_v),
        .bits  (parity_vbits)
    );

    always @(posedge clk) begin
        frame_even_1    <= ~frame_fy[0];
        frame_dx0_1     <= frame_dx0;
        frame_fy_1      <= frame_fy;
        frame_row_ok_1  <= (frame_fy_wide >= fy_low) && (frame_fy_wide <= fy_high);
        parity_row_ok_1 <= ~frame_fy[0] && (frame_fy_wide >= ky_low) && (frame_fy_wide <= ky_high);
        frame_vbits_1   <= frame_vbits;
        parity_vbits_1  <= parity_vbits;
    end

    // FRAME GROUP, STAGE 2
    reg                frame_even_2;
    reg  [5:0]         frame_dx0_2;
    reg  [4:0]         frame_fy_2;
    reg  [12:0]        frame_vproduct_2;
    reg  [12:0]        parity_vproduct_2;

    always @(posedge clk) begin
        frame_even_2      <= frame_even_1;
        frame_dx0_2       <= frame_dx0_1;
        frame_fy_2        <= frame_fy_1;
        frame_vproduct_2  <= lambda * frame_vbits_1;
        parity_vproduct_2 <= lambda * parity_vbits_1;
    end

    // LANES
    wire [17*LANES-1:0] field_group_cost;
    wire [11*LANES-1:0] field_group_id;
    wire [17*LANES-1:0] frame_group_cost;
    wire [11*LANES-1:0] frame_group_id;
    wire [17*LANES-1:0] parity_group_cost;
    wire [16*LANES-1:0] parity_group_id;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [13:0] field_x;
            wire signed [13:0] frame_x;
            wire [12:0]        field_hdiff;
            wire [12:0]        frame_hdiff;
            wire [4:0]         field_hbits;
            wire [4:0]         frame_hbits;
            reg                field_ok_1;
            reg  [4:0]         field_hbits_1;
            reg  [15:0]        field_sad_1;
            reg                frame_ok_1;
            reg  [4:0]         frame_hbits_1;
            reg  [15:0]        frame_sad_1;
            reg                field_ok_2;
            reg  [12:0]        field_hproduct_2;
            reg  [15:0]        field_sad_2;
            reg                frame_ok_2;
            reg                parity_ok_2;
            reg  [12:0]        frame_hproduct_2;
            reg  [5:0]         parity_bits_2;
            reg  [15:0]        frame_sad_2;
            wire [5:0]         field_dx_2;
            wire [5:0]         frame_dx_2;
            wire [16:0]        field_sum;
            wire [16:0]        frame_sum;
            wire [16:0]        parity_sum;

            // stage 1: offsets, horizontal validity and motion-code bits
            assign field_x     = {{8{field_dx0[5]}}, field_dx0} + lane;
            assign frame_x     = {{8{frame_dx0[5]}}, frame_dx0} + lane;
            assign field_hdiff = (field_bottom ? hbase_bottom : hbase_top) + {field_x[11:0], 1'b0};
            assign frame_hdiff = hbase_top + {frame_x[11:0], 1'b0};

            mdu_bits u_field_hbits (
                .diff  (field_hdiff),
                .shift (shift_h),
                .bits  (field_hbits)
            );

            mdu_bits u_frame_hbits (
                .diff  (frame_hdiff),
                .shift (shift_h),
                .bits  (frame_hbits)
            );

            always @(posedge clk) begin
                field_ok_1    <= field_lane_valid[lane] && (field_x >= x_low) && (field_x <= x_high);
                field_hbits_1 <= field_hbits;
                field_sad_1   <= field_sad[16*lane +: 16];
                frame_ok_1    <= frame_lane_valid[lane] && (frame_x >= x_low) && (frame_x <= x_high);
                frame_hbits_1 <= frame_hbits;
                frame_sad_1   <= frame_sad[16*lane +: 16];
            end

            // stage 2: times lambda
            always @(posedge clk) begin
                field_ok_2       <= field_ok_1 & field_row_ok_1;
                field_hproduct_2 <= lambda * field_hbits_1;
                field_sad_2      <= field_sad_1;
                frame_ok_2       <= frame_ok_1 & frame_row_ok_1;
                parity_ok_2      <= frame_ok_1 & parity_row_ok_1;
                frame_hproduct_2 <= lambda * frame_hbits_1;
                parity_bits_2    <= frame_hbits_1 + parity_vbits_1;
                frame_sad_2      <= frame_sad_1;
            end

            // stage 3: cost into the tracker input registers
            assign field_dx_2 = field_dx0_2 + lane;
            assign frame_dx_2 = frame_dx0_2 + lane;
            assign field_sum  = {1'b0, field_sad_2} + {4'b0000, field_hproduct_2} + {4'b0000, field_vproduct_2};
            assign frame_sum  = {1'b0, frame_sad_2} + {4'b0000, frame_hproduct_2} + {4'b0000, frame_vproduct_2};
            assign parity_sum = {1'b0, frame_sad_2} + {4'b0000, frame_hproduct_2} + {4'b0000, parity_vproduct_2};

            assign field_group_cost[17*lane +: 17]  = field_ok_2 ? field_sum : NO_COST;
            assign field_group_id[11*lane +: 11]    = {field_ref_2, field_dy_2, field_dx_2};
            assign frame_group_cost[17*lane +: 17]  = frame_ok_2 ? frame_sum : NO_COST;
            assign frame_group_id[11*lane +: 11]    = {frame_fy_2, frame_dx_2};
            assign parity_group_cost[17*lane +: 17] = parity_ok_2 ? parity_sum : NO_COST;
            assign parity_group_id[16*lane +: 16]   = {parity_bits_2, frame_fy_2[4:1], frame_dx_2};
        end
    endgenerate

    // FIELD, FRAME AND SAME-PARITY TRACKERS
    wire [16:0] parity_cost;
    wire [15:0] parity_id;

    mdu_tracker #(
        .LANES    (LANES),
        .ID_WIDTH (11)
    ) u_top_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (mb_start),
        .group_valid (field_valid_2 & ~field_bottom_2),
        .group_cost  (field_group_cost),
        .group_id    (field_group_id),
        .best_cost   (top_cost),
        .best_id     (top_id)
    );

    mdu_tracker #(
        .LANES    (LANES),
        .ID_WIDTH (11)
    ) u_bottom_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (mb_start),
        .group_valid (field_valid_2 & field_bottom_2),
        .group_cost  (field_group_cost),
        .group_id    (field_group_id),
        .best_cost   (bottom_cost),
        .best_id     (bottom_id)
    );

    mdu_tracker #(
        .LANES    (LANES),
        .ID_WIDTH (11)
    ) u_frame_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (mb_start),
        .group_valid (frame_valid_2),
        .group_cost  (frame_group_cost),
        .group_id    (frame_group_id),
        .best_cost   (frame_cost),
        .best_id     (frame_id)
    );

    mdu_tracker #(
        .LANES    (LANES),
        .ID_WIDTH (16)
    ) u_parity_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (mb_start),
        .group_valid (frame_valid_2 & frame_even_2),
        .group_cost  (parity_group_cost),
        .group_id    (parity_group_id),
        .best_cost   (parity_cost),
        .best_id     (parity_id)
    );

    // BASE TO SEARCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_valid <= 1'b0;
            base_run   <= 1'b0;
            base_dx    <= 6'd0;
            base_dy    <= 4'd0;
        end else begin
            base_valid <= frame_last_4;
            if (frame_last_4) begin
                base_run <= hint_dual_prime & (parity_cost != NO_COST);
                base_dx  <= parity_id[5:0];
                base_dy  <= parity_id[9:6];
            end
        end
    end

    // DUAL-PRIME PREPARATION
    // Follows the same-parity tracker freely; final two cycles after base_valid rises,
    // long before the search can deliver its first differential.
    reg signed [13:0] base_x;            // hx + bx
    reg signed [13:0] base_y;            // hy + by
    reg signed [13:0] dual_x_top;
    reg signed [13:0] dual_x_bottom;
    reg signed [13:0] dual_y_top;
    reg signed [13:0] dual_y_bottom;
    reg        [13:0] base_product;
    reg        [13:0] dual_product_0;
    reg        [13:0] dual_product_1;
    reg        [13:0] dual_product_2;
    reg        [2:0]  x_top_ok;
    reg        [2:0]  x_bottom_ok;
    reg        [2:0]  y_top_ok;
    reg        [2:0]  y_bottom_ok;
    wire       [2:0]  x_top_in_bounds;
    wire       [2:0]  x_bottom_in_bounds;
    wire       [2:0]  y_top_in_bounds;
    wire       [2:0]  y_bottom_in_bounds;

    always @(posedge clk) begin
        base_x       <= prep_hint_x + {{8{parity_id[5]}}, parity_id[5:0]};
        base_y       <= prep_hint_y + {{10{parity_id[9]}}, parity_id[9:6]};
        base_product <= lambda * parity_id[15:10];
    end

    // the field whose opposite vector uses the scale 3/2
    always @(posedge clk) begin
        if (hint_top_field_first) begin
            dual_x_top    <= base_x;
            dual_x_bottom <= base_x + (base_x <<< 1);
            dual_y_top    <= base_y - 14'sd1;
            dual_y_bottom <= base_y + (base_y <<< 1) + 14'sd1;
        end else begin
            dual_x_top    <= base_x + (base_x <<< 1);
            dual_x_bottom <= base_x;
            dual_y_top    <= base_y + (base_y <<< 1) - 14'sd1;
            dual_y_bottom <= base_y + 14'sd1;
        end
        dual_product_0 <= base_product + {5'b00000, lambda, 1'b0};
        dual_product_1 <= base_product + {5'b00000, lambda, 1'b0} + {6'b000000, lambda};
        dual_product_2 <= base_product + {4'b0000, lambda, 2'b00};
    end

    mdu_dual_span u_x_top_span (
        .position  (dual_x_top),
        .low       (dual_x_low),
        .high      (dual_x_high),
        .in_bounds (x_top_in_bounds)
    );

    mdu_dual_span u_x_bottom_span (
        .position  (dual_x_bottom),
        .low       (dual_x_low),
        .high      (dual_x_high),
        .in_bounds (x_bottom_in_bounds)
    );

    mdu_dual_span u_y_top_span (
        .position  (dual_y_top),
        .low       (dual_y_low),
        .high      (dual_y_high),
        .in_bounds (y_top_in_bounds)
    );

    mdu_dual_span u_y_bottom_span (
        .position  (dual_y_bottom),
        .low       (dual_y_low),
        .high      (dual_y_high),
        .in_bounds (y_bottom_in_bounds)
    );

    always @(posedge clk) begin
        x_top_ok    <= x_top_in_bounds;
        x_bottom_ok <= x_bottom_in_bounds;
        y_top_ok    <= y_top_in_bounds;
        y_bottom_ok <= y_bottom_in_bounds;
    end

    // DUAL-PRIME COSTS
    wire [1:0]  dual_row;
    wire        dual_row_ok;
    wire [2:0]  dual_lane_ok;
    wire [13:0] dual_product_center;
    wire [13:0] dual_product_side;
    wire [16:0] dual_sum_0;
    wire [16:0] dual_sum_1;
    wire [16:0] dual_sum_2;
    wire [50:0] dual_group_cost;
    wire [11:0] dual_group_id;

    assign dual_row            = dp_dmy[1] ? 2'd0 : (dp_dmy[0] ? 2'd2 : 2'd1);
    assign dual_row_ok         = y_top_ok[dual_row] & y_bottom_ok[dual_row];
    assign dual_lane_ok        = x_top_ok & x_bottom_ok & {3{dual_row_ok}};
    assign dual_product_center = dp_dmy[0] ? dual_product_1 : dual_product_0;
    assign dual_product_side   = dp_dmy[0] ? dual_product_2 : dual_product_1;
    assign dual_sum_0          = {1'b0, dp_sad[15:0]} + {3'b000, dual_product_side};
    assign dual_sum_1          = {1'b0, dp_sad[31:16]} + {3'b000, dual_product_center};
    assign dual_sum_2          = {1'b0, dp_sad[47:32]} + {3'b000, dual_product_side};

    assign dual_group_cost = {dual_lane_ok[2] ? dual_sum_2 : NO_COST,
                              dual_lane_ok[1] ? dual_sum_1 : NO_COST,
                              dual_lane_ok[0] ? dual_sum_0 : NO_COST};
    assign dual_group_id   = {dp_dmy, 2'b01, dp_dmy, 2'b00, dp_dmy, 2'b11};

    mdu_tracker #(
        .LANES    (3),
        .ID_WIDTH (4)
    ) u_dual_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (mb_start),
        .group_valid (dp_valid),
        .group_cost  (dual_group_cost),
        .group_id    (dual_group_id),
        .best_cost   (dual_cost),
        .best_id     (dual_id)
    );

endmodule
