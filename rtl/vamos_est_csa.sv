// Carry-save reduction of ROWS operands to a sum and a carry vector
module vamos_est_csa #(
    parameter int ROWS = 3,
    parameter int WIDTH = 16
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:0]      carry
);

    if (ROWS == 1) begin : g_single
        assign sum = rows;
        assign carry = '0;
    end else if (ROWS == 2) begin : g_pair
        assign sum = rows[WIDTH-1:0];
        assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : g_level
        // One level of full adders on every group of three rows; the tree
        // continues on the reduced set until two rows are left.
        localparam int GROUPS = ROWS / 3;
        localparam int NEXT = ROWS - GROUPS;

        logic [NEXT*WIDTH-1:0] reduced;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = rows[3*group*WIDTH +: WIDTH];
            assign b = rows[(3*group+1)*WIDTH +: WIDTH];
            assign c = rows[(3*group+2)*WIDTH +: WIDTH];
            assign reduced[2*group*WIDTH +: WIDTH] = a ^ b ^ c;
            assign reduced[(2*group+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        if (ROWS > 3 * GROUPS) begin : g_pass
            assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
        end

        vamos_est_csa #(
            .ROWS  (NEXT),
            .WIDTH (WIDTH)
        ) u_next (
            .rows  (reduced),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
