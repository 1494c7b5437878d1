// Register file and the core side of the register bridge
//
// We act on a request only at a rise of its synchronized level seen after the
// core's reset, so a request left high across a reset is never performed. A
// register access answers in the next cycle, a weight-window access after the
// estimator's acknowledge. The bundle comes straight from the fabric side's
// registers, which hold it until we drop br_busy, and the returned data has no
// reset, so a reset cannot change it while the fabric side reads it.
module vamos_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        br_req,
    input  logic        br_write,
    input  logic [11:0] br_addr,
    input  logic [31:0] br_wdata,
    output logic        br_ack,
    output logic [31:0] br_rdata,
    output logic        br_error,
    output logic        br_busy,
    output logic        br_alive,

    output logic        wacc_req,
    output logic        wacc_write,
    output logic [10:0] wacc_addr,
    output logic [31:0] wacc_wdata,
    input  logic        wacc_ack,
    input  logic [31:0] wacc_rdata,

    output logic [7:0]  soft_gain,
    input  logic        ev_frame_drop,
    input  logic        ev_overflow,
    input  logic        ev_burst_sent,
    input  logic        core_busy,
    input  logic [4:0]  last_nshift,
    input  logic [3:0]  last_pair
);

    localparam logic [2:0] CTRL = 3'd1;
    localparam logic [2:0] STATUS = 3'd2;
    localparam logic [2:0] FRAME_DROPS = 3'd3;
    localparam logic [2:0] OVERFLOWS = 3'd4;
    localparam logic [2:0] BURSTS = 3'd5;
    localparam logic [2:0] LAST_BURST = 3'd6;

    // Request level; it reads high through reset, so only a later rise counts
    logic request;
    logic request_last;
    logic take;

    sync_2ff #(
        .RESET_VALUE (1'b1),
        .ASYNC_RESET (1'b0)
    ) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (br_req),
        .q     (request)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_last <= 1'b1;
        end else begin
            request_last <= request;
        end
    end

    assign take = request && !request_last;

    // Decode
    logic [2:0] index;
    logic       register_space;
    logic       register_hit;
    logic       write;

    assign index = br_addr[2:0];
    assign register_space = br_addr[11];
    assign register_hit = register_space && br_addr[10:3] == 8'd0 && index != 3'd0 && index != 3'd7;
    assign write = take && br_write && register_hit;

    // Handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            br_alive <= 1'b0;
            br_busy <= 1'b0;
            br_ack <= 1'b0;
            wacc_req <= 1'b0;
        end else begin
            br_alive <= 1'b1;
            if (take) begin
                br_busy <= 1'b1;
                br_ack <= register_space;
                wacc_req <= !register_space;
            end else if (wacc_ack) begin
                wacc_req <= 1'b0;
                br_ack <= 1'b1;
            end else if (br_ack && !request) begin
                br_ack <= 1'b0;
                br_busy <= 1'b0;
            end
        end
    end

    assign wacc_write = br_write;
    assign wacc_addr = br_addr[10:0];
    assign wacc_wdata = br_wdata;

    // Registers
    logic        status_overflow;
    logic        status_frame_error;
    logic [15:0] frame_drops;
    logic [15:0] overflows;
    logic [15:0] bursts;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            soft_gain <= 8'h10;
        end else if (write && index == CTRL) begin
            soft_gain <= br_wdata[7:0];
        end
    end

    // Clear first, then the event
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_overflow <= 1'b0;
            status_frame_error <= 1'b0;
        end else begin
            if (ev_overflow) begin
                status_overflow <= 1'b1;
            end else if (write && index == STATUS && br_wdata[0]) begin
                status_overflow <= 1'b0;
            end

            if (ev_frame_drop) begin
                status_frame_error <= 1'b1;
            end else if (write && index == STATUS && br_wdata[1]) begin
                status_frame_error <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_drops <= 16'd0;
        end else if (write && index == FRAME_DROPS) begin
            frame_drops <= {15'd0, ev_frame_drop};
        end else if (ev_frame_drop && frame_drops != 16'hFFFF) begin
            frame_drops <= frame_drops + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overflows <= 16'd0;
        end else if (write && index == OVERFLOWS) begin
            overflows <= {15'd0, ev_overflow};
        end else if (ev_overflow && overflows != 16'hFFFF) begin
            overflows <= overflows + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bursts <= 16'd0;
        end else if (write && index == BURSTS) begin
            bursts <= {15'd0, ev_burst_sent};
        end else if (ev_burst_sent) begin
            bursts <= bursts + 16'd1;
        end
    end

    // Read data and response
    logic [31:0] register_value;

    always_comb begin
        case (index)
            CTRL: register_value = {24'd0, soft_gain};
            STATUS: register_value = {29'd0, core_busy, status_frame_error, status_overflow};
            FRAME_DROPS: register_value = {16'd0, frame_drops};
            OVERFLOWS: register_value = {16'd0, overflows};
            BURSTS: register_value = {16'd0, bursts};
            LAST_BURST: register_value = {20'd0, last_pair, 3'd0, last_nshift};
            default: register_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (take) begin
            br_rdata <= register_value;
            br_error <= register_space && !register_hit;
        end else if (wacc_ack) begin
            br_rdata <= wacc_rdata;
        end
    end

endmodule
