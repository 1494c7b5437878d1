// AHB-Lite front end and the fabric side of the register bridge
//
// ID and CONFIG answer with no wait state. Every other transfer waits in its
// data phase until the bridge is free, that is the core is seen alive and both
// its acknowledge and busy levels are low, then raises the request with the
// bundle and completes when the acknowledge returns. Waiting for busy after
// hresetn keeps the bundle of a request the core still performs from changing
// under it. A core seen in reset turns the transfer into an ERROR.
module vamos_ahb #(
    parameter int LANES = 1
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    output logic        br_req,
    output logic        br_write,
    output logic [11:0] br_addr,
    output logic [31:0] br_wdata,
    input  logic        br_ack,
    input  logic [31:0] br_rdata,
    input  logic        br_error,
    input  logic        br_busy,
    input  logic        br_alive
);

    localparam logic [31:0] ID = 32'h564D5544;
    localparam logic [31:0] CONFIG = {29'd0, 3'(LANES)};

    // Core levels. Until their first true samples after hresetn all three read
    // as a live core that is busy, so a transfer then waits instead of failing
    // or starting early.
    logic acknowledged;
    logic core_busy;
    logic core_alive;

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_sync_ack (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (br_ack),
        .q     (acknowledged)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_sync_busy (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (br_busy),
        .q     (core_busy)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_sync_alive (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (br_alive),
        .q     (core_alive)
    );

    // Address phase
    logic address_phase;
    logic legal;
    logic local_register;

    assign address_phase = hsel && hready && htrans[1];
    assign legal = hsize == 3'd2 && haddr[1:0] == 2'd0;
    assign local_register = haddr[13:5] == 9'h100 && (haddr[4:2] == 3'd0 || haddr[4:2] == 3'd7);

    // Data phase of a core transfer
    logic        pending;
    logic        issue;
    logic        complete;
    logic [11:0] access_addr;
    logic        access_write;

    assign issue = pending && !br_req && core_alive && !acknowledged && !core_busy;
    assign complete = pending && br_req && acknowledged;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            pending <= 1'b0;
            br_req <= 1'b0;
        end else if (pending) begin
            if (complete) begin
                br_req <= 1'b0;
                pending <= 1'b0;
                hreadyout <= !br_error;
                hresp <= br_error;
            end else if (!core_alive) begin
                br_req <= 1'b0;
                pending <= 1'b0;
                hresp <= 1'b1;
            end else if (issue) begin
                br_req <= 1'b1;
            end
        end else if (!hreadyout) begin
            hreadyout <= 1'b1;
        end else if (address_phase && !legal) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
        end else if (address_phase && !local_register) begin
            hreadyout <= 1'b0;
            hresp <= 1'b0;
            pending <= 1'b1;
        end else begin
            hresp <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (address_phase) begin
            access_addr <= haddr[13:2];
            access_write <= hwrite;
        end
    end

    // Request bundle, no reset
    always_ff @(posedge hclk) begin
        if (issue) begin
            br_write <= access_write;
            br_addr <= access_addr;
            br_wdata <= hwdata;
        end
    end

    // Read data, no reset
    always_ff @(posedge hclk) begin
        if (address_phase && local_register) begin
            hrdata <= haddr[2] ? CONFIG : ID;
        end else if (complete) begin
            hrdata <= br_rdata;
        end
    end

endmodule
