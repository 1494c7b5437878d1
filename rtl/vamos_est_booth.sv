// Signed radix-4 Booth multiplier, product left in carry-save form modulo 2^WIDTH
module vamos_est_booth #(
    parameter int X_WIDTH = 16,
    parameter int Y_WIDTH = 12,
    parameter int WIDTH = 32
) (
    input  logic [X_WIDTH-1:0] x,
    input  logic [Y_WIDTH-1:0] y,
    output logic [WIDTH-1:0]   sum,
    output logic [WIDTH-1:0]   carry
);

    localparam int DIGITS = Y_WIDTH / 2;

    logic [WIDTH-1:0]            x_wide;
    logic [Y_WIDTH:0]            y_padded;
    logic [WIDTH-1:0]            negate_row;
    logic [(DIGITS+1)*WIDTH-1:0] rows;

    assign x_wide = WIDTH'($signed(x));
    assign y_padded = {y, 1'b0};

    // Partial products
    // A negative digit takes the ones' complement of its row and a one in
    // the negate row at the digit's weight, which completes the negation.
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]       triple;
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] magnitude;

        assign triple = y_padded[2*digit +: 3];
        assign one = triple[1] ^ triple[0];
        assign two = (triple == 3'b100) || (triple == 3'b011);
        assign negative = triple[2];
        assign magnitude = one ? x_wide : two ? x_wide << 1 : '0;
        assign rows[digit*WIDTH +: WIDTH] = (negative ? ~magnitude : magnitude) << (2 * digit);
        assign negate_row[2*digit] = negative;
        assign negate_row[2*digit+1] = 1'b0;
    end

    assign negate_row[WIDTH-1:2*DIGITS] = '0;
    assign rows[DIGITS*WIDTH +: WIDTH] = negate_row;

    vamos_est_csa #(
        .ROWS  (DIGITS + 1),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
