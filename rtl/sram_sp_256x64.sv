// Single-port 256x64 macro with bit mask and pin flip-flops
module sram_sp_256x64 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    input  logic        capture,
    output logic [63:0] dout
);

    logic        macro_men;
    logic        macro_ren;
    logic [63:0] macro_dout;

    // A write goes ahead regardless of capture; a read waits for it
    assign macro_men = men & (wen | capture);
    assign macro_ren = ren & capture;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (macro_ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Pin flip-flops
    always_ff @(posedge clk) begin
        if (capture) begin
            dout <= macro_dout;
        end
    end

endmodule
