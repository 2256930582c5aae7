// Mode decision, predictors, macroblock position, active configuration and record buffer.
module mdu_decide (
    input  wire         clk,
    input  wire         rst_n,

    // SEARCH
    input  wire         mb_start,
    input  wire [19:0]  mb_hint,
    output reg          start_allowed,

    // CONFIGURATION
    input  wire         config_new,
    input  wire [27:0]  config_data,   // {H, W, vertical f_code - 1, horizontal f_code - 1, lambda}
    output reg          holds_config,
    output wire [7:0]   lambda,
    output wire [2:0]   shift_h,
    output wire [2:0]   shift_v,
    output wire [6:0]   width,
    output wire [6:0]   height,

    // MACROBLOCK STATE
    output reg  [6:0]   position_c,
    output reg  [6:0]   position_r,
    output reg  [11:0]  p0x,
    output reg  [11:0]  p0y,
    output reg  [11:0]  p1x,
    output reg  [11:0]  p1y,

    // TRACKER RESULTS
    input  wire         costs_final,
    input  wire [16:0]  top_cost,
    input  wire [10:0]  top_id,
    input  wire [16:0]  bottom_cost,
    input  wire [10:0]  bottom_id,
    input  wire [16:0]  frame_cost,
    input  wire [10:0]  frame_id,
    input  wire [16:0]  dual_cost,
    input  wire [3:0]   dual_id,
    input  wire [5:0]   base_dx,
    input  wire [3:0]   base_dy,

    // RECORD PORT
    output reg          dec_valid,
    output reg  [127:0] dec_data,
    input  wire         dec_ready,
    output reg  [15:0]  records_taken
);

    localparam [16:0] NO_COST = 17'h1ffff;

    wire        slice_start;
    wire        picture_start;
    wire [10:0] hint_x;
    wire [10:0] hint_y;

    assign slice_start   = mb_hint[18];
    assign picture_start = mb_hint[19];
    assign hint_x        = {mb_hint[9], mb_hint[9:0]};
    assign hint_y        = {{3{mb_hint[17]}}, mb_hint[17:10]};

    // ACTIVE CONFIGURATION
    // A configuration received in the cycle of a picture start stays pending for the next one.
    reg  [27:0] active_config;
    reg  [27:0] pending_config;
    reg         config_pending;
    wire        apply_pending;

    assign apply_pending = mb_start & picture_start & config_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_config  <= 28'd0;
            config_pending <= 1'b0;
            holds_config   <= 1'b0;
        end else begin
            if (config_new && !holds_config) begin
                active_config <= config_data;
            end else if (apply_pending) begin
                active_config <= pending_config;
            end
            if (config_new && holds_config) begin
                config_pending <= 1'b1;
            end else if (apply_pending) begin
                config_pending <= 1'b0;
            end
            if (config_new) begin
                holds_config <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (config_new && holds_config) begin
            pending_config <= config_data;
        end
    end

    assign lambda  = active_config[7:0];
    assign shift_h = active_config[10:8];
    assign shift_v = active_config[13:11];
    assign width   = active_config[20:14];
    assign height  = active_config[27:21];

    // MACROBLOCK POSITION
    reg        position_known;
    wire [7:0] next_c;

    assign next_c = {1'b0, position_c} + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_known <= 1'b0;
            position_c     <= 7'd0;
            position_r     <= 7'd0;
        end else if (mb_start) begin
            position_known <= 1'b1;
            if (picture_start || !position_known) begin
                position_c <= 7'd0;
                position_r <= 7'd0;
            end else if (next_c >= {1'b0, width}) begin
                position_c <= 7'd0;
                position_r <= position_r + 7'd1;
            end else begin
                position_c <= next_c[6:0];
            end
        end
    end

    // DECISION, STAGE 1
    reg         decide_1;
    reg  [16:0] frame_cost_1;
    reg  [16:0] field_cost_1;
    reg  [16:0] dual_cost_1;
    reg  [10:0] frame_id_1;
    reg  [10:0] top_id_1;
    reg  [10:0] bottom_id_1;
    reg  [3:0]  dual_id_1;
    reg  [5:0]  base_dx_1;
    reg  [3:0]  base_dy_1;
    reg  [11:0] frame_vx_1;
    reg  [11:0] frame_vy_1;
    reg  [11:0] top_vx_1;
    reg  [11:0] top_vy_1;
    reg  [11:0] bottom_vx_1;
    reg  [11:0] bottom_vy_1;
    reg  [11:0] base_vx_1;
    reg  [11:0] base_vy_1;
    wire [10:0] frame_x;
    wire [10:0] frame_y;
    wire [10:0] top_x;
    wire [10:0] top_y;
    wire [10:0] bottom_x;
    wire [10:0] bottom_y;
    wire [10:0] base_x;
    wire [10:0] base_y;
    wire        field_found;

    assign frame_x     = hint_x + {{5{frame_id[5]}}, frame_id[5:0]};
    assign frame_y     = {hint_y[9:0], 1'b0} + {{6{frame_id[10]}}, frame_id[10:6]};
    assign top_x       = hint_x + {{5{top_id[5]}}, top_id[5:0]};
    assign top_y       = hint_y + {{7{top_id[9]}}, top_id[9:6]};
    assign bottom_x    = hint_x + {{5{bottom_id[5]}}, bottom_id[5:0]};
    assign bottom_y    = hint_y + {{7{bottom_id[9]}}, bottom_id[9:6]};
    assign base_x      = hint_x + {{5{base_dx[5]}}, base_dx};
    assign base_y      = hint_y + {{7{base_dy[3]}}, base_dy};
    assign field_found = (top_cost != NO_COST) && (bottom_cost != NO_COST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_1 <= 1'b0;
        end else begin
            decide_1 <= costs_final;
        end
    end

    always @(posedge clk) begin
        frame_cost_1 <= frame_cost;
        field_cost_1 <= field_found ? top_cost + bottom_cost : NO_COST;
        dual_cost_1  <= dual_cost;
        frame_id_1   <= frame_id;
        top_id_1     <= top_id;
        bottom_id_1  <= bottom_id;
        dual_id_1    <= dual_id;
        base_dx_1    <= base_dx;
        base_dy_1    <= base_dy;
        frame_vx_1   <= {frame_x, 1'b0};
        frame_vy_1   <= {frame_y, 1'b0};
        top_vx_1     <= {top_x, 1'b0};
        top_vy_1     <= {top_y, 1'b0};
        bottom_vx_1  <= {bottom_x, 1'b0};
        bottom_vy_1  <= {bottom_y, 1'b0};
        base_vx_1    <= {base_x, 1'b0};
        base_vy_1    <= {base_y, 1'b0};
    end

    // DECISION, STAGE 2
    wire         frame_wins;
    wire         field_wins;
    wire         none_found;
    reg  [127:0] record;
    reg  [11:0]  next_p0x;
    reg  [11:0]  next_p0y;
    reg  [11:0]  next_p1x;
    reg  [11:0]  next_p1y;

    assign frame_wins = (frame_cost_1 <= field_cost_1) && (frame_cost_1 <= dual_cost_1);
    assign field_wins = field_cost_1 <= dual_cost_1;
    assign none_found = (frame_cost_1 == NO_COST) && (field_cost_1 == NO_COST) && (dual_cost_1 == NO_COST);

    always @(*) begin
        record          = 128'd0;
        record[72:56]   = frame_cost_1;
        record[89:73]   = field_cost_1;
        record[106:90]  = dual_cost_1;
        next_p0x        = 12'd0;
        next_p0y        = 12'd0;
        next_p1x        = 12'd0;
        next_p1y        = 12'd0;
        if (none_found) begin
            record[1:0] = 2'd3;
        end else if (frame_wins) begin
            record[1:0]     = 2'd0;
            record[13:2]    = frame_vx_1;
            record[25:14]   = frame_vy_1;
            record[112:107] = frame_id_1[5:0];
            record[117:113] = frame_id_1[10:6];
            next_p0x        = frame_vx_1;
            next_p0y        = frame_vy_1;
            next_p1x        = frame_vx_1;
            next_p1y        = frame_vy_1;
        end else if (field_wins) begin
            record[1:0]     = 2'd1;
            record[13:2]    = top_vx_1;
            record[25:14]   = top_vy_1;
            record[26]      = top_id_1[10];
            record[38:27]   = bottom_vx_1;
            record[50:39]   = bottom_vy_1;
            record[51]      = bottom_id_1[10];
            record[112:107] = top_id_1[5:0];
            record[117:113] = {top_id_1[9], top_id_1[9:6]};
            record[123:118] = bottom_id_1[5:0];
            record[127:124] = bottom_id_1[9:6];
            next_p0x        = top_vx_1;
            next_p0y        = {top_vy_1[10:0], 1'b0};
            next_p1x        = bottom_vx_1;
            next_p1y        = {bottom_vy_1[10:0], 1'b0};
        end else begin
            record[1:0]     = 2'd2;
            record[13:2]    = base_vx_1;
            record[25:14]   = base_vy_1;
            record[53:52]   = dual_id_1[1:0];
            record[55:54]   = dual_id_1[3:2];
            record[112:107] = base_dx_1;
            record[117:113] = {base_dy_1[3], base_dy_1};
            next_p0x        = base_vx_1;
            next_p0y        = {base_vy_1[10:0], 1'b0};
            next_p1x        = base_vx_1;
            next_p1y        = {base_vy_1[10:0], 1'b0};
        end
    end

    // PREDICTORS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0x <= 12'd0;
            p0y <= 12'd0;
            p1x <= 12'd0;
            p1y <= 12'd0;
        end else if (decide_1) begin
            p0x <= next_p0x;
            p0y <= next_p0y;
            p1x <= next_p1x;
            p1y <= next_p1y;
        end else if (mb_start && slice_start) begin
            p0x <= 12'd0;
            p0y <= 12'd0;
            p1x <= 12'd0;
            p1y <= 12'd0;
        end
    end

    // RECORD BUFFER
    // dec_ready enables the output stage directly, so a record leaves in the cycle it is taken.
    reg          spare_valid;
    reg  [127:0] spare_data;
    wire         output_enable;

    assign output_enable = ~dec_valid | dec_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_enable) begin
            dec_valid   <= spare_valid | decide_1;
            spare_valid <= spare_valid & decide_1;
        end else if (decide_1) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (output_enable && spare_valid) begin
            dec_data <= spare_data;
        end else if (output_enable && decide_1) begin
            dec_data <= record;
        end
        if (decide_1 && (spare_valid || !output_enable)) begin
            spare_data <= record;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_taken <= 16'd0;
        end else if (dec_valid && dec_ready) begin
            records_taken <= records_taken + 16'd1;
        end
    end

    // MACROBLOCK INTERLOCK
    // At most one macroblock is in flight, and it starts only with a free record slot.
    reg  in_flight;
    wire in_flight_next;
    wire spare_valid_next;

    assign in_flight_next   = mb_start | (in_flight & ~decide_1);
    assign spare_valid_next = output_enable ? (spare_valid & decide_1) : (spare_valid | decide_1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight     <= 1'b0;
            start_allowed <= 1'b0;
        end else begin
            in_flight     <= in_flight_next;
            start_allowed <= (holds_config | config_new) & ~in_flight_next & ~spare_valid_next;
        end
    end

endmodule
