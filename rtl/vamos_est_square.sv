// Square of a 16-bit residual, left as two non-negative vectors whose sum is exact
module vamos_est_square (
    input  logic [15:0] value,
    output logic [29:0] sum,
    output logic [29:0] carry
);

    // |v| = x + s with x the ones' complement magnitude and s the sign, and
    // (x + s)^2 = x^2 + s (2x + 1). Every row is non-negative and the square
    // is below 2^30, so no vector of the tree ever wraps.
    logic [14:0]    magnitude;
    logic           negative;
    logic [29:0]    diagonal;
    logic [29:0]    correction;
    logic [16*30-1:0] rows;

    assign negative = value[15];
    assign magnitude = value[14:0] ^ {15{negative}};

    // x^2 folded: the diagonal bits, then each cross product once at twice its weight
    for (genvar i = 0; i < 15; i++) begin : g_diagonal
        assign diagonal[2*i] = magnitude[i];
        assign diagonal[2*i+1] = 1'b0;
    end

    for (genvar i = 0; i < 14; i++) begin : g_cross
        logic [29:0] upper;

        assign upper = 30'(magnitude >> (i + 1));
        assign rows[i*30 +: 30] = magnitude[i] ? upper << (2 * i + 2) : 30'd0;
    end

    assign correction = negative ? {14'd0, magnitude, 1'b1} : 30'd0;
    assign rows[14*30 +: 30] = diagonal;
    assign rows[15*30 +: 30] = correction;

    vamos_est_csa #(
        .ROWS  (16),
        .WIDTH (30)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
