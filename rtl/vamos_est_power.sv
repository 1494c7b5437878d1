// Residual power of the 22 observations and the reliability shift
//
// Each observation subtracts the ten rounded taps, signed by the training
// symbols, from its sample, squares the residual in I and Q and adds both
// squares to P. The sum P stays in three 12-bit chunks with the carries
// between them held back for one cycle, and two further cycles with zero
// squares settle it before the leading one gives the shift.
module vamos_est_power (
    input  logic         clk,
    input  logic [239:0] taps,
    input  logic [23:0]  sample,
    input  logic [9:0]   symbols,
    input  logic         observe,
    input  logic         clear,
    input  logic         finish,
    output logic [4:0]   nshift
);

    // Residual rows
    // -h is ~h + 1, so a tap with symbol +1 enters as ~h and the ones are
    // gathered in a single row.
    logic [3:0]        plus_count;
    logic [12*16-1:0]  rows_i;
    logic [12*16-1:0]  rows_q;

    always_comb begin
        plus_count = 4'd0;
        for (int c = 0; c < 10; c++) begin
            plus_count = plus_count + {3'd0, !symbols[c]};
        end
    end

    assign rows_i[15:0] = 16'($signed(sample[11:0]));
    assign rows_q[15:0] = 16'($signed(sample[23:12]));

    for (genvar c = 0; c < 10; c++) begin : g_tap
        logic [15:0] tap_i;
        logic [15:0] tap_q;

        assign tap_i = 16'($signed(taps[24*c +: 12]));
        assign tap_q = 16'($signed(taps[24*c+12 +: 12]));
        assign rows_i[16*(c+1) +: 16] = symbols[c] ? tap_i : ~tap_i;
        assign rows_q[16*(c+1) +: 16] = symbols[c] ? tap_q : ~tap_q;
    end

    assign rows_i[16*11 +: 16] = {12'd0, plus_count};
    assign rows_q[16*11 +: 16] = {12'd0, plus_count};

    logic [15:0] residual_sum_i;
    logic [15:0] residual_carry_i;
    logic [15:0] residual_sum_q;
    logic [15:0] residual_carry_q;

    vamos_est_csa #(
        .ROWS  (12),
        .WIDTH (16)
    ) u_residual_i (
        .rows  (rows_i),
        .sum   (residual_sum_i),
        .carry (residual_carry_i)
    );

    vamos_est_csa #(
        .ROWS  (12),
        .WIDTH (16)
    ) u_residual_q (
        .rows  (rows_q),
        .sum   (residual_sum_q),
        .carry (residual_carry_q)
    );

    logic        observed;
    logic [15:0] partial_sum_i;
    logic [15:0] partial_carry_i;
    logic [15:0] partial_sum_q;
    logic [15:0] partial_carry_q;

    always_ff @(posedge clk) begin
        observed <= observe;
        partial_sum_i <= residual_sum_i;
        partial_carry_i <= residual_carry_i;
        partial_sum_q <= residual_sum_q;
        partial_carry_q <= residual_carry_q;
    end

    // Residual, zero outside the observations so that P stops moving
    logic [15:0] residual_i;
    logic [15:0] residual_q;

    always_ff @(posedge clk) begin
        if (observed) begin
            residual_i <= partial_sum_i + partial_carry_i;
            residual_q <= partial_sum_q + partial_carry_q;
        end else begin
            residual_i <= 16'd0;
            residual_q <= 16'd0;
        end
    end

    // Squares
    logic [29:0] square_sum_i;
    logic [29:0] square_carry_i;
    logic [29:0] square_sum_q;
    logic [29:0] square_carry_q;
    logic [29:0] squared_sum_i;
    logic [29:0] squared_carry_i;
    logic [29:0] squared_sum_q;
    logic [29:0] squared_carry_q;

    vamos_est_square u_square_i (
        .value (residual_i),
        .sum   (square_sum_i),
        .carry (square_carry_i)
    );

    vamos_est_square u_square_q (
        .value (residual_q),
        .sum   (square_sum_q),
        .carry (square_carry_q)
    );

    always_ff @(posedge clk) begin
        squared_sum_i <= square_sum_i;
        squared_carry_i <= square_carry_i;
        squared_sum_q <= square_sum_q;
        squared_carry_q <= square_carry_q;
    end

    // Power accumulator
    logic [35:0] power;
    logic [1:0]  power_carry;
    logic [35:0] total_sum;
    logic [35:0] total_carry;
    logic [12:0] chunk_low;
    logic [12:0] chunk_middle;
    logic [11:0] chunk_high;

    vamos_est_csa #(
        .ROWS  (5),
        .WIDTH (36)
    ) u_power (
        .rows  ({power, 6'd0, squared_sum_i, 6'd0, squared_carry_i, 6'd0, squared_sum_q, 6'd0, squared_carry_q}),
        .sum   (total_sum),
        .carry (total_carry)
    );

    assign chunk_low = {1'b0, total_sum[11:0]} + {1'b0, total_carry[11:0]};
    assign chunk_middle = {1'b0, total_sum[23:12]} + {1'b0, total_carry[23:12]} + {12'd0, power_carry[0]};
    assign chunk_high = total_sum[35:24] + total_carry[35:24] + {11'd0, power_carry[1]};

    always_ff @(posedge clk) begin
        if (clear) begin
            power <= 36'd0;
            power_carry <= 2'b00;
        end else begin
            power <= {chunk_high, chunk_middle[11:0], chunk_low[11:0]};
            power_carry <= {chunk_middle[12], chunk_low[12]};
        end
    end

    // Shift from the leading one
    logic [4:0] shift;

    always_comb begin
        shift = 5'd0;
        for (int bit_index = 7; bit_index < 36; bit_index++) begin
            if (power[bit_index]) begin
                shift = 5'(bit_index - 6);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            nshift <= shift;
        end
    end

endmodule
