// Estimator lane: one real weight times one complex sample per cycle
module vamos_est_lane (
    input  logic        clk,
    input  logic [15:0] weight,
    input  logic [23:0] sample,
    output logic [31:0] sum_i,
    output logic [31:0] carry_i,
    output logic [31:0] sum_q,
    output logic [31:0] carry_q
);

    logic [15:0] weight_q;
    logic [11:0] sample_i_q;
    logic [11:0] sample_q_q;
    logic [31:0] product_sum_i;
    logic [31:0] product_carry_i;
    logic [31:0] product_sum_q;
    logic [31:0] product_carry_q;

    // Operands
    always_ff @(posedge clk) begin
        weight_q <= weight;
        sample_i_q <= sample[11:0];
        sample_q_q <= sample[23:12];
    end

    // Products in carry-save form
    vamos_est_booth #(
        .X_WIDTH (16),
        .Y_WIDTH (12),
        .WIDTH   (32)
    ) u_mul_i (
        .x     (weight_q),
        .y     (sample_i_q),
        .sum   (product_sum_i),
        .carry (product_carry_i)
    );

    vamos_est_booth #(
        .X_WIDTH (16),
        .Y_WIDTH (12),
        .WIDTH   (32)
    ) u_mul_q (
        .x     (weight_q),
        .y     (sample_q_q),
        .sum   (product_sum_q),
        .carry (product_carry_q)
    );

    always_ff @(posedge clk) begin
        sum_i <= product_sum_i;
        carry_i <= product_carry_i;
        sum_q <= product_sum_q;
        carry_q <= product_carry_q;
    end

endmodule
