// Sample bank: 256x32 two-port macro, port A writes, port B reads into pin flip-flops
module sram_dp_256x32 (
    input  logic        clk,
    input  logic        a_wen,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic        b_capture,
    output logic [31:0] b_dout
);

    logic        b_read;
    logic [31:0] b_macro_dout;

    // Port B does not read while capture is low, so the macro keeps its output
    assign b_read = b_ren & b_capture;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_wen),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_read),
        .B_WEN       (1'b0),
        .B_REN       (b_read),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Pin flip-flops
    always_ff @(posedge clk) begin
        if (b_capture) begin
            b_dout <= b_macro_dout;
        end
    end

endmodule
