// Read model of the SRAM macros, for the proofs only: prove_rev2.sh puts it in place of each macro
// instance in copies of both designs. Synthesis, layout and sign-off never read this file.
//
// As in the kit's simulation model, the read data is a register that loads only on a read at the
// clock edge (MEN and REN high, a write with REN included) and holds in every other cycle. The word
// it loads is the output of the real macro inside, which the checker takes as a box: its pins are
// compared between the designs in every cycle, and its outputs are free values in every cycle,
// shared by both designs under the same instance name.
//
// This is sound for our claim. While the pins of an SRAM are equal in both designs up to a cycle,
// both memories have taken the same writes, so every read up to then returns the same word in
// both, which is one choice of the shared free value. The first cycle in which the real designs
// differ at an output or an SRAM pin is therefore also a difference with the model. The read
// register is not reset, as in the kit, so it starts free in each design. The wrappers tie the
// BIST pins off and the box compares them, so BIST mode is left out.

module RM_IHPSG13_2P_256x32_c2_bm_bist_read (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] a_word;
    logic [31:0] b_word;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_cell (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (a_word),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_DLY       (B_DLY),
        .B_DOUT      (b_word),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

    // Read registers
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            A_DOUT <= a_word;
        end
    end

    always_ff @(posedge B_CLK) begin
        if (B_MEN && B_REN) begin
            B_DOUT <= b_word;
        end
    end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist_read (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] a_word;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_cell (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (a_word),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // Read register
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            A_DOUT <= a_word;
        end
    end

endmodule
