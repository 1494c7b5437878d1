// Everything of the trellis that does not depend on the selection. At the
// start we take the taps as sums and differences of the two users' taps of
// equal index, renamed for the left half, and swap them end for end between
// the halves. From these we form the sample less the head value of all 16
// branches a step ahead, and the four candidate tails during the step.
module vamos_bmu (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [7:0]   trl_count,
    input  logic [239:0] est_taps,
    input  logic [4:0]   est_nshift,
    input  logic [15:0]  est_known,
    output logic         sb_ren,
    output logic [7:0]   sb_addr,
    input  logic [31:0]  sb_data,
    input  logic [15:0]  trl_history,
    output logic [383:0] trl_head,
    output logic [95:0]  trl_tail,
    output logic [4:0]   trl_nshift,
    output logic         trl_init,
    output logic [1:0]   trl_init_winner,
    output logic [1:0]   trl_init_start
);

    // Schedule in trellis cycles: step j of a half runs in START + 2j and
    // START + 2j + 1, and its sample is read four cycles before it starts
    localparam int LEFT_START = 4;
    localparam int RIGHT_START = 130;
    localparam int STEPS = 61;
    localparam int SWAP_COUNT = 126;
    localparam int LAST_COUNT = 253;

    function automatic logic [14:0] widen(input logic [12:0] value);
        return {{2{value[12]}}, value};
    endfunction

    function automatic logic [11:0] saturate(input logic [14:0] value);
        if (value[14:11] == 4'b0000 || value[14:11] == 4'b1111) begin
            return value[11:0];
        end
        return value[14] ? 12'h800 : 12'h7ff;
    endfunction

    // Term t0 A(b0) + t1 A(b1) of a state pattern b: +S, -D, +D, -S for 0 to
    // 3, a negative one inverted and short of its unit
    function automatic logic [14:0] pattern_term(input logic [12:0] sum, input logic [12:0] difference, input logic [1:0] pattern);
        unique case (pattern)
            2'd0: return widen(sum);
            2'd1: return ~widen(difference);
            2'd2: return widen(difference);
            default: return ~widen(sum);
        endcase
    endfunction

    // Base less the term of a fixed state pattern
    function automatic logic [14:0] less_term(input logic [14:0] base, input logic [12:0] sum, input logic [12:0] difference, input logic [1:0] pattern);
        logic [12:0] value;
        value = pattern[0] == pattern[1] ? sum : difference;
        return pattern[0] ? base + widen(value) : base - widen(value);
    endfunction

    // Count decode
    logic load_taps;
    logic swap_taps;
    logic right_half;
    logic read_left;
    logic read_right;

    assign load_taps = trl_count == 8'd0;
    assign swap_taps = trl_count == 8'(SWAP_COUNT);
    assign right_half = trl_count >= 8'(SWAP_COUNT);
    assign read_left = trl_count <= 8'(LEFT_START - 4 + 2 * (STEPS - 1));
    assign read_right = trl_count >= 8'(RIGHT_START - 4) && trl_count <= 8'(RIGHT_START - 4 + 2 * (STEPS - 1));

    // Taps t_0[k] + t_1[k] and t_0[k] - t_1[k] of the half, part 0 is I
    logic [12:0] tap_sum [5][2];
    logic [12:0] tap_diff [5][2];
    logic [15:0] known;
    logic [4:0]  nshift;

    for (genvar k = 0; k < 5; k++) begin : g_taps
        for (genvar part = 0; part < 2; part++) begin : g_part
            logic [11:0] user0;
            logic [11:0] user1;

            // Left half: t_u[k] = h_u[4 - k]
            assign user0 = est_taps[24 * (4 - k) + 12 * part +: 12];
            assign user1 = est_taps[24 * (9 - k) + 12 * part +: 12];

            always_ff @(posedge clk) begin
                if (load_taps) begin
                    tap_sum[k][part] <= {user0[11], user0} + {user1[11], user1};
                    tap_diff[k][part] <= {user0[11], user0} - {user1[11], user1};
                end else if (swap_taps) begin
                    tap_sum[k][part] <= tap_sum[4 - k][part];
                    tap_diff[k][part] <= tap_diff[4 - k][part];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_taps) begin
            known <= est_known;
            nshift <= est_nshift;
        end
    end

    assign trl_nshift = nshift;

    // Sample fetch, a step ahead
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sb_ren <= 1'b0;
        end else begin
            sb_ren <= !trl_count[0] && (read_left || read_right);
        end
    end

    always_ff @(posedge clk) begin
        sb_addr <= right_half ? 8'd24 + {1'b0, trl_count[7:1]} : 8'd64 - {1'b0, trl_count[7:1]};
    end

    // Sample less head value, H[p][s] = Y(p) + X(s) with taps 1 and 0. The
    // pin flip-flops hold a sample for two cycles, so the registers load
    // every cycle and hold each step's values through its first cycle.
    for (genvar part = 0; part < 2; part++) begin : g_head
        logic [11:0] sample;

        assign sample = sb_data[16 * part +: 12];

        for (genvar p = 0; p < 4; p++) begin : g_from
            logic [14:0] less_from;

            assign less_from = less_term({{3{sample[11]}}, sample}, tap_sum[1][part], tap_diff[1][part], 2'(p));

            for (genvar s = 0; s < 4; s++) begin : g_to
                logic [11:0] head;

                always_ff @(posedge clk) begin
                    head <= saturate(less_term(less_from, tap_sum[0][part], tap_diff[0][part], 2'(s)));
                end

                assign trl_head[24 * (4 * p + s) + 12 * part +: 12] = head;
            end
        end
    end

    // Candidate tails, one per predecessor w: the new tail holds w itself,
    // then w's winner and w's prior winner. The histories load in the second
    // cycle of a step, so the candidates have the whole first cycle of the
    // next one and reach the tail mux from registers. The two history terms
    // enter inverted when negative, and their units ride in the free low
    // carry bit and the carry-in.
    for (genvar w = 0; w < 4; w++) begin : g_tail
        logic [1:0] winner;
        logic [1:0] prior;

        assign winner = trl_history[4 * w +: 2];
        assign prior = trl_history[4 * w + 2 +: 2];

        for (genvar part = 0; part < 2; part++) begin : g_part
            logic [14:0] near;
            logic [14:0] middle;
            logic [14:0] far;
            logic [14:0] save;
            logic [14:0] carry;

            if (w == 0) begin : g_plus_sum
                assign near = widen(tap_sum[2][part]);
            end else if (w == 1) begin : g_minus_diff
                assign near = -widen(tap_diff[2][part]);
            end else if (w == 2) begin : g_plus_diff
                assign near = widen(tap_diff[2][part]);
            end else begin : g_minus_sum
                assign near = -widen(tap_sum[2][part]);
            end

            assign middle = pattern_term(tap_sum[3][part], tap_diff[3][part], winner);
            assign far = pattern_term(tap_sum[4][part], tap_diff[4][part], prior);

            assign save = near ^ middle ^ far;
            assign carry = {(near[13:0] & middle[13:0]) | (near[13:0] & far[13:0]) | (middle[13:0] & far[13:0]), winner[0]};

            always_ff @(posedge clk) begin
                trl_tail[24 * w + 12 * part +: 12] <= saturate(save + carry + 15'(prior[0]));
            end
        end
    end

    // Known start: forced selections shift the training symbols into every
    // survivor's history, oldest first. The candidate tails lag the
    // histories by a cycle, so the last one waits a cycle and then leaves
    // the start tail in every survivor. The first left one comes before the
    // training bits are loaded and takes them from the estimator.
    always_comb begin
        trl_init = 1'b1;
        unique case (trl_count)
            8'(LEFT_START - 4): trl_init_winner = {est_known[11], est_known[3]};
            8'(LEFT_START - 3): trl_init_winner = {known[10], known[2]};
            8'(LEFT_START - 1): trl_init_winner = {known[9], known[1]};
            8'(RIGHT_START - 4): trl_init_winner = {known[12], known[4]};
            8'(RIGHT_START - 3): trl_init_winner = {known[13], known[5]};
            8'(RIGHT_START - 1): trl_init_winner = {known[14], known[6]};
            default: begin
                trl_init = 1'b0;
                trl_init_winner = 2'd0;
            end
        endcase
    end

    assign trl_init_start = right_half ? {known[15], known[7]} : {known[8], known[0]};

    // Every enabled cycle of a trellis advances the step counter by one, so
    // the gated registers and the counter never drift apart
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) |-> trl_count == ($past(trl_count) == 8'(LAST_COUNT) ? 8'd0 : $past(trl_count) + 8'd1));

endmodule
