// The trellis loop and the survivor words. In the first cycle of a step we
// form all 16 candidate metrics in carry-save form, and in the second we add
// them out, compare the four candidates of each new state and load the
// winner's metric, tail and history. Beside the compare we keep, per user,
// the best candidate with the other bit, and in the next cycle we turn the
// two differences into reliabilities and write the step's survivor word.
module vamos_acs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [7:0]   trl_count,
    input  logic [383:0] trl_head,
    input  logic [95:0]  trl_tail,
    input  logic [4:0]   trl_nshift,
    input  logic         trl_init,
    input  logic [1:0]   trl_init_winner,
    input  logic [1:0]   trl_init_start,
    output logic [15:0]  trl_history,
    output logic         vram_men,
    output logic [7:0]   vram_addr,
    output logic [63:0]  vram_din
);

    // Schedule in trellis cycles, as in the branch-metric unit
    localparam int LEFT_START = 4;
    localparam int RIGHT_START = 130;
    localparam int STEPS = 61;
    localparam int RIGHT_BASE = 64;

    // Modular compare: a is below b if the 27-bit difference is negative
    function automatic logic below(input logic [26:0] a, input logic [26:0] b);
        logic [26:0] difference;
        difference = a - b;
        return difference[26];
    endfunction

    function automatic logic [6:0] reliability(input logic [25:0] distance, input logic [4:0] shift);
        logic [25:0] scaled;
        scaled = distance >> shift;
        return scaled[25:7] != 19'd0 ? 7'd127 : scaled[6:0];
    endfunction

    // Count decode
    logic select;
    logic step_select;
    logic word_write;
    logic [6:0] word_index;

    assign select = trl_count[0] || trl_init;
    assign step_select = trl_count[0]
        && ((trl_count >= 8'(LEFT_START + 1) && trl_count <= 8'(LEFT_START + 2 * STEPS - 1))
         || (trl_count >= 8'(RIGHT_START + 1) && trl_count <= 8'(RIGHT_START + 2 * STEPS - 1)));
    assign word_write = !trl_count[0]
        && ((trl_count >= 8'(LEFT_START + 2) && trl_count <= 8'(LEFT_START + 2 * STEPS))
         || (trl_count >= 8'(RIGHT_START + 2) && trl_count <= 8'(RIGHT_START + 2 * STEPS)));
    assign word_index = trl_count < 8'(RIGHT_START)
        ? trl_count[7:1] - 7'(LEFT_START / 2 + 1)
        : trl_count[7:1] - 7'(RIGHT_START / 2 + 1 - RIGHT_BASE);

    // Selection registers
    logic [26:0] metric [4];
    logic [11:0] tail_re [4];
    logic [11:0] tail_im [4];
    logic [1:0]  winner [4];
    logic [1:0]  prior [4];

    for (genvar s = 0; s < 4; s++) begin : g_history
        assign trl_history[4 * s +: 4] = {prior[s], winner[s]};
    end

    // First stage: carry-save candidate metrics of every branch p to s. The
    // partial and rival registers load every cycle; their inputs hold through
    // both cycles of a step, so they carry the step's values where used.
    logic [26:0] partial_sum [16];
    logic [26:0] partial_carry [16];

    for (genvar p = 0; p < 4; p++) begin : g_from
        for (genvar s = 0; s < 4; s++) begin : g_to
            logic [26:0] sum;
            logic [26:0] carry;

            vamos_branch u_branch (
                .head_re (trl_head[24 * (4 * p + s) +: 12]),
                .head_im (trl_head[24 * (4 * p + s) + 12 +: 12]),
                .tail_re (tail_re[p]),
                .tail_im (tail_im[p]),
                .metric  (metric[p]),
                .sum     (sum),
                .carry   (carry)
            );

            always_ff @(posedge clk) begin
                partial_sum[4 * p + s] <= sum;
                partial_carry[4 * p + s] <= carry;
            end
        end
    end

    // Second stage: add out, compare, select
    logic [25:0] rival [4][2];

    for (genvar s = 0; s < 4; s++) begin : g_state
        logic [26:0] candidate [4];
        logic        below_10;
        logic        below_20;
        logic        below_30;
        logic        below_21;
        logic        below_31;
        logic        below_32;
        logic [3:0]  wins;
        logic [3:0]  pick;
        logic [3:0]  follow;
        logic [26:0] metric_next;
        logic [11:0] tail_re_next;
        logic [11:0] tail_im_next;
        logic [1:0]  prior_next;
        logic [1:0]  winner_bits;

        for (genvar p = 0; p < 4; p++) begin : g_add
            assign candidate[p] = partial_sum[4 * p + s] + partial_carry[4 * p + s];
        end

        // All six compares in parallel; on a tie the lower predecessor wins
        assign below_10 = below(candidate[1], candidate[0]);
        assign below_20 = below(candidate[2], candidate[0]);
        assign below_30 = below(candidate[3], candidate[0]);
        assign below_21 = below(candidate[2], candidate[1]);
        assign below_31 = below(candidate[3], candidate[1]);
        assign below_32 = below(candidate[3], candidate[2]);

        assign wins[0] = !below_10 && !below_20 && !below_30;
        assign wins[1] = below_10 && !below_21 && !below_31;
        assign wins[2] = below_20 && below_21 && !below_32;
        assign wins[3] = below_30 && below_31 && below_32;

        // A forced selection loads the start metrics, 0 for the start state
        // and 2^24 for the others, and takes the given predecessor's tail and
        // history
        assign pick = wins & {4{!trl_init}};
        assign follow = trl_init ? 4'b0001 << trl_init_winner : wins;

        always_comb begin
            metric_next = '0;
            tail_re_next = '0;
            tail_im_next = '0;
            prior_next = '0;
            for (int p = 0; p < 4; p++) begin
                metric_next = metric_next | (candidate[p] & {27{pick[p]}});
                tail_re_next = tail_re_next | (trl_tail[24 * p +: 12] & {12{follow[p]}});
                tail_im_next = tail_im_next | (trl_tail[24 * p + 12 +: 12] & {12{follow[p]}});
                prior_next = prior_next | (winner[p] & {2{follow[p]}});
            end
            metric_next[24] = metric_next[24] | (trl_init && trl_init_start != 2'(s));
        end

        assign winner_bits = {follow[2] || follow[3], follow[1] || follow[3]};

        always_ff @(posedge clk) begin
            if (select) begin
                metric[s] <= metric_next;
                tail_re[s] <= tail_re_next;
                tail_im[s] <= tail_im_next;
                winner[s] <= winner_bits;
                prior[s] <= prior_next;
            end
        end

        // Best candidate whose bit of each user differs from the winner's. Its
        // distance to the winner stays below 2^26, so 26 bits do.
        always_ff @(posedge clk) begin
            if (wins[1] || wins[3]) begin
                rival[s][0] <= below_20 ? candidate[2][25:0] : candidate[0][25:0];
            end else begin
                rival[s][0] <= below_31 ? candidate[3][25:0] : candidate[1][25:0];
            end
            if (wins[2] || wins[3]) begin
                rival[s][1] <= below_10 ? candidate[1][25:0] : candidate[0][25:0];
            end else begin
                rival[s][1] <= below_32 ? candidate[3][25:0] : candidate[2][25:0];
            end
        end

        // The winner is unique while the candidates spread less than 2^26
        assert property (@(posedge clk) disable iff (!rst_n) step_select |-> $onehot(wins));
    end

    // Survivor word, one cycle after the selection
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vram_men <= 1'b0;
        end else begin
            vram_men <= word_write;
        end
    end

    always_ff @(posedge clk) begin
        vram_addr <= {1'b0, word_index};
        for (int s = 0; s < 4; s++) begin
            vram_din[16 * s +: 2] <= winner[s];
            vram_din[16 * s + 2 +: 7] <= reliability(rival[s][0] - metric[s][25:0], trl_nshift);
            vram_din[16 * s + 9 +: 7] <= reliability(rival[s][1] - metric[s][25:0], trl_nshift);
        end
    end

    // A step takes exactly two enabled cycles, and each word lands at the
    // address of the step whose selection was loaded two cycles before it
    assert property (@(posedge clk) disable iff (!rst_n)
        step_select && trl_count != 8'(LEFT_START + 1) && trl_count != 8'(RIGHT_START + 1)
        |-> !$past(step_select) && $past(step_select, 2));

    assert property (@(posedge clk) disable iff (!rst_n)
        vram_men |-> $past(step_select, 2) && vram_addr == ($past(trl_count, 2) < 8'(RIGHT_START)
            ? 8'(($past(trl_count, 2) - 8'(LEFT_START + 1)) >> 1)
            : 8'(RIGHT_BASE) + 8'(($past(trl_count, 2) - 8'(RIGHT_START + 1)) >> 1)));

endmodule
