// APB3 register file, configuration transfer source and status capture.
module mdu_apb (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        test_enable,

    // APB
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,     // byte address, bits 1:0 ignored
    input  wire [31:0] apb_pwdata,    // bits outside the register fields ignored
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // CONFIGURATION TO THE CORE
    output wire        config_request,
    output wire [27:0] config_holding,
    input  wire        config_acknowledge,

    // STATUS FROM THE CORE
    input  wire        status_request,
    input  wire [16:0] status_holding,
    output wire        status_acknowledge,
    input  wire        core_alive
);

    localparam [31:0] BLOCK_ID = 32'h4d445501;

    // ACCESS DECODE
    // The access phase always follows with apb_pready high, including after a setup phase
    // that fell into reset, which then takes one wait state.
    wire        serve;
    wire        mapped;
    wire [1:0]  index;
    reg  [31:0] read_data;

    assign serve  = apb_psel & ~(apb_penable & apb_pready);
    assign mapped = apb_paddr[11:4] == 8'd0;
    assign index  = apb_paddr[3:2];

    // REGISTERS
    reg  [13:0] search;          // {vertical f_code - 1, horizontal f_code - 1, lambda}
    reg  [13:0] picture;         // {H, W}
    reg  [15:0] records;
    reg         holds;
    reg         update_pending;
    wire        alive;

    always @(*) begin
        case (index)
            2'd0:    read_data = BLOCK_ID;
            2'd1:    read_data = {17'd0, search[13:11], 1'b0, search[10:8], search[7:0]};
            2'd2:    read_data = {17'd0, picture[13:7], 1'b0, picture[6:0]};
            default: read_data = {13'd0, update_pending, holds, alive, records};
        endcase
    end

    // ACCESS RESPONSE
    reg        write_search;
    reg        write_picture;
    reg [14:0] write_data;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            apb_pready    <= 1'b0;
            apb_pslverr   <= 1'b0;
            apb_prdata    <= 32'd0;
            write_search  <= 1'b0;
            write_picture <= 1'b0;
        end else begin
            apb_pready    <= serve;
            apb_pslverr   <= serve & ~mapped;
            apb_prdata    <= (serve && !apb_pwrite && mapped) ? read_data : 32'd0;
            write_search  <= serve & apb_pwrite & mapped & (index == 2'd1);
            write_picture <= serve & apb_pwrite & mapped & (index == 2'd2);
        end
    end

    always @(posedge pclk) begin
        write_data <= apb_pwdata[14:0];
    end

    // CONFIGURATION REGISTERS
    // The gates also open in reset so that the reset values load on clock edges as well. A
    // two-state simulator sees no falling reset edge when the reset is low from time zero.
    wire search_clk;
    wire picture_clk;

    mdu_clock_gate u_search_gate (
        .clk         (pclk),
        .enable      (write_search | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (search_clk)
    );

    mdu_clock_gate u_picture_gate (
        .clk         (pclk),
        .enable      (write_picture | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (picture_clk)
    );

    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            search <= {3'd3, 3'd3, 8'd4};
        end else begin
            search <= {write_data[14:12], write_data[10:0]};
        end
    end

    always @(posedge picture_clk or negedge rst_n) begin
        if (!rst_n) begin
            picture <= {7'd36, 7'd45};
        end else begin
            picture <= {write_data[14:8], write_data[6:0]};
        end
    end

    // CONFIGURATION TRANSFER
    wire writing;
    wire alive_rise;
    wire send_idle;
    wire send_done;
    reg  alive_seen;
    reg  needed;
    reg  carries_last_write;

    assign writing    = write_search | write_picture;
    assign alive_rise = alive & ~alive_seen;

    mdu_handshake_send #(
        .WIDTH (28)
    ) u_config_send (
        .clk         (pclk),
        .rst_n       (rst_n),
        .start       (needed),
        .data        ({picture, search}),
        .idle        (send_idle),
        .done        (send_done),
        .request     (config_request),
        .holding     (config_holding),
        .acknowledge (config_acknowledge)
    );

    mdu_sync u_alive_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (alive)
    );

    // A write in the cycle a transfer starts is not in its holding register.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            alive_seen         <= 1'b0;
            needed             <= 1'b0;
            carries_last_write <= 1'b0;
            update_pending     <= 1'b0;
        end else begin
            alive_seen <= alive;
            if (writing || alive_rise) begin
                needed <= 1'b1;
            end else if (send_idle) begin
                needed <= 1'b0;
            end
            if (send_idle && needed) begin
                carries_last_write <= ~writing;
            end else if (writing) begin
                carries_last_write <= 1'b0;
            end
            if (writing) begin
                update_pending <= 1'b1;
            end else if (send_done && carries_last_write) begin
                update_pending <= 1'b0;
            end
        end
    end

    // STATUS CAPTURE
    wire [16:0] status_data;
    wire        status_commit;

    mdu_handshake_receive #(
        .WIDTH (17)
    ) u_status_receive (
        .clk         (pclk),
        .rst_n       (rst_n),
        .request     (status_request),
        .holding     (status_holding),
        .data        (status_data),
        .commit      (status_commit),
        .acknowledge (status_acknowledge)
    );

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            records <= 16'd0;
            holds   <= 1'b0;
        end else if (status_commit) begin
            records <= status_data[15:0];
            holds   <= status_data[16];
        end
    end

endmodule
