// First stage of the trellis loop for one branch, without its registers. We
// subtract the survivor's tail from the sample less the branch's head value,
// square both parts and add the predecessor's path metric, all in
// carry-save form, and leave the carry-propagate add to the second stage.
module vamos_branch (
    input  logic [11:0] head_re,
    input  logic [11:0] head_im,
    input  logic [11:0] tail_re,
    input  logic [11:0] tail_im,
    input  logic [26:0] metric,
    output logic [26:0] sum,
    output logic [26:0] carry
);

    // Folded 12-bit squarer, packed by column: column k holds the pair
    // products x_i x_j with i + j + 1 = k, then the diagonal x_(k/2), then the
    // sign row s x_(k-1) of (x + s)^2 = x^2 + 2sx + s
    function automatic int first_pair(input int column);
        return column > 12 ? column - 12 : 0;
    endfunction

    function automatic int pair_count(input int column);
        return column < 2 ? 0 : (column - 2) / 2 - first_pair(column) + 1;
    endfunction

    function automatic logic [1:0][26:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
        logic [1:0][26:0] result;
        result[0] = a ^ b ^ c;
        result[1] = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), 1'b0};
        return result;
    endfunction

    // Residual, exact in 13 bits, and its magnitude less the sign, so that
    // |e| = x + s; part 0 is I
    logic [1:0][12:0]  error;
    logic [1:0][11:0]  magnitude;
    logic [1:0]        negative;
    logic [15:0][26:0] level0;

    assign error[0] = {head_re[11], head_re} - {tail_re[11], tail_re};
    assign error[1] = {head_im[11], head_im} - {tail_im[11], tail_im};

    // Partial products of both squares, eight rows each
    for (genvar part = 0; part < 2; part++) begin : g_square
        assign negative[part] = error[part][12];
        assign magnitude[part] = error[part][11:0] ^ {12{negative[part]}};

        for (genvar slot = 0; slot < 8; slot++) begin : g_slot
            for (genvar column = 0; column < 27; column++) begin : g_column
                localparam int PAIRS = pair_count(column);
                localparam int FIRST = first_pair(column);
                localparam int DIAGONAL = column % 2 == 0 && column < 24 ? 1 : 0;

                if (slot < PAIRS) begin : g_pair
                    assign level0[8 * part + slot][column] = magnitude[part][FIRST + slot] & magnitude[part][column - 1 - FIRST - slot];
                end else if (DIAGONAL == 1 && slot == PAIRS) begin : g_diagonal
                    assign level0[8 * part + slot][column] = magnitude[part][column / 2];
                end else if (column >= 1 && column <= 12 && slot == PAIRS + DIAGONAL) begin : g_sign
                    assign level0[8 * part + slot][column] = negative[part] & magnitude[part][column - 1];
                end else begin : g_zero
                    assign level0[8 * part + slot][column] = 1'b0;
                end
            end
        end
    end

    // Carry-save tree, 16 rows and the metric to two in six levels. The two
    // sign units ride in the free low bits of the first two carries, and the
    // metric joins at the third level, where it costs no extra level.
    logic [4:0]        sign_units;
    logic [10:0][26:0] level1;
    logic [7:0][26:0]  level2;
    logic [5:0][26:0]  level3;
    logic [3:0][26:0]  level4;
    logic [2:0][26:0]  level5;
    logic [1:0][26:0]  level6;

    assign sign_units = {3'd0, negative};

    for (genvar group = 0; group < 5; group++) begin : g_level1
        logic [1:0][26:0] pair;
        assign pair = compress(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
        assign level1[2 * group] = pair[0];
        assign level1[2 * group + 1] = pair[1] | {26'd0, sign_units[group]};
    end
    assign level1[10] = level0[15];

    for (genvar group = 0; group < 3; group++) begin : g_level2
        assign level2[2 * group +: 2] = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    assign level2[6] = level1[9];
    assign level2[7] = level1[10];

    for (genvar group = 0; group < 2; group++) begin : g_level3
        assign level3[2 * group +: 2] = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    assign level3[5:4] = compress(level2[6], level2[7], metric);

    for (genvar group = 0; group < 2; group++) begin : g_level4
        assign level4[2 * group +: 2] = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    assign level5[1:0] = compress(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];

    assign level6 = compress(level5[0], level5[1], level5[2]);

    assign sum = level6[0];
    assign carry = level6[1];

endmodule
