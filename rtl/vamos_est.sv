// Joint channel estimator
//
// We read the pair's training word in cycle 0 and then one weight word every
// four cycles from cycle 1, whatever LANES is, so that the weight SRAMs are
// busy in the same cycles for every build. An AHB access waits through any
// estimator read of any weight SRAM, so at most two cycles (cycles 0 and 1). The
// lanes add their products into a ring of ten tap accumulators that turns
// by one place per cycle, and each tap is rounded as it passes on its last
// turn. A second pass over the samples then forms the residual power.
module vamos_est #(
    parameter int LANES = 1
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         est_start,
    input  logic         est_cancel,
    input  logic         est_bank,
    input  logic [3:0]   est_pair,
    output logic         est_done,
    input  logic         est_release,
    output logic [239:0] est_taps,
    output logic [4:0]   est_nshift,
    output logic [15:0]  est_known,

    output logic         sb_ren,
    output logic [7:0]   sb_addr,
    input  logic [31:0]  sb_data,

    output logic [3:0]   wram_men,
    output logic [3:0]   wram_wen,
    output logic [3:0]   wram_ren,
    output logic [31:0]  wram_addr,
    output logic [63:0]  wram_din,
    output logic [63:0]  wram_bm,
    input  logic [255:0] wram_dout,

    input  logic         wacc_req,
    input  logic         wacc_write,
    input  logic [10:0]  wacc_addr,
    input  logic [31:0]  wacc_wdata,
    output logic         wacc_ack,
    output logic [31:0]  wacc_rdata
);

    // Slot schedule. Cycle 0 follows the edge that takes est_start. Word j
    // is read in cycle 4j+1 and is on the pins in cycle 4j+4, which is lane
    // cycle 4j, the first of the word.
    localparam int TRAINING_READ = 0;
    localparam int TRAINING_ARRIVAL = 3;
    localparam int WEIGHT_READ_LAST = 217;
    localparam int WORD_ARRIVAL_LAST = 220;
    localparam int LANE_FIRST = 4;
    localparam int LANE_LAST = 223;
    localparam int SAMPLE_READ_LAST = 209;
    localparam int WINDOW_LAST = 213;
    localparam int RING_FIRST = 3;
    localparam int CLEAR_FIRST = 7 - LANES;
    localparam int CLEAR_LAST = 16 - LANES;
    localparam int ROUND_FIRST = 217;
    localparam int RING_LAST = 226;
    localparam int SECOND_READ_FIRST = 224;
    localparam int SECOND_READ_LAST = 245;
    localparam int OBSERVE_FIRST = 227;
    localparam int OBSERVE_LAST = 248;
    localparam int ROTATE_LAST = 252;
    localparam int POWER_CLEAR = 229;
    localparam int POWER_FINISH = 254;
    localparam int DONE = 270;

    localparam logic [7:0] FIRST_SAMPLE = 8'd65;
    localparam logic [5:0] TRAINING_WORD = 6'd55;

    // Slot control
    logic       running;
    logic       running_next;
    logic [8:0] cycle;
    logic [8:0] cycle_next;
    logic [3:0] phase;
    logic [3:0] phase_next;
    logic [3:0] pair;
    logic [3:0] pair_next;

    assign running_next = est_start || (running && !est_cancel && cycle != 9'(DONE));
    assign cycle_next = est_start ? 9'd0 : running ? cycle + 9'd1 : cycle;
    assign pair_next = est_start ? est_pair : pair;

    // The phase is the lane cycle modulo 10, which names the tap of lane 0
    assign phase_next = est_start ? 4'd6 : !running ? phase : phase == 4'd9 ? 4'd0 : phase + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            est_done <= 1'b0;
        end else begin
            running <= running_next;
            if (est_start || est_cancel || est_release) begin
                est_done <= 1'b0;
            end else if (running && cycle == 9'(DONE)) begin
                est_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        cycle <= cycle_next;
        phase <= phase_next;
        pair <= pair_next;
    end

    // Slot decode, registered from the next count
    logic       training_read;
    logic       training_arrival;
    logic [3:0] read_select;
    logic       estimator_read;
    logic       word_arrival;
    logic       lane_cycle;
    logic       sample_read;
    logic       window_load;
    logic       ring_turn;
    logic       ring_clear;
    logic       ring_round;
    logic       observe;
    logic       rotate;
    logic       power_clear;
    logic       power_finish;
    logic       read_next;

    assign read_next = running_next && (cycle_next == 9'(TRAINING_READ) || (cycle_next[1:0] == 2'd1 && cycle_next <= 9'(WEIGHT_READ_LAST)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            training_read <= 1'b0;
            training_arrival <= 1'b0;
            read_select <= 4'd0;
            estimator_read <= 1'b0;
            word_arrival <= 1'b0;
            lane_cycle <= 1'b0;
            sample_read <= 1'b0;
            window_load <= 1'b0;
            ring_turn <= 1'b0;
            ring_clear <= 1'b0;
            ring_round <= 1'b0;
            observe <= 1'b0;
            rotate <= 1'b0;
            power_clear <= 1'b0;
            power_finish <= 1'b0;
        end else begin
            training_read <= running_next && cycle_next == 9'(TRAINING_READ);
            training_arrival <= running_next && cycle_next == 9'(TRAINING_ARRIVAL);
            for (int index = 0; index < 4; index++) begin
                read_select[index] <= read_next && pair_next[1:0] == 2'(index);
            end
            estimator_read <= read_next;
            word_arrival <= running_next && cycle_next[1:0] == 2'd0 && cycle_next >= 9'(LANE_FIRST) && cycle_next <= 9'(WORD_ARRIVAL_LAST);
            lane_cycle <= running_next && cycle_next >= 9'(LANE_FIRST) && cycle_next <= 9'(LANE_LAST);
            sample_read <= running_next && (cycle_next == 9'd0 || (phase_next == 4'd5 && cycle_next <= 9'(SAMPLE_READ_LAST)) || (cycle_next >= 9'(SECOND_READ_FIRST) && cycle_next <= 9'(SECOND_READ_LAST)));
            window_load <= running_next && phase_next == 4'd9 && cycle_next <= 9'(WINDOW_LAST);
            ring_turn <= running_next && cycle_next >= 9'(RING_FIRST) && cycle_next <= 9'(RING_LAST);
            ring_clear <= cycle_next >= 9'(CLEAR_FIRST) && cycle_next <= 9'(CLEAR_LAST);
            ring_round <= cycle_next >= 9'(ROUND_FIRST);
            observe <= running_next && cycle_next >= 9'(OBSERVE_FIRST) && cycle_next <= 9'(OBSERVE_LAST);
            rotate <= running_next && cycle_next >= 9'(OBSERVE_FIRST) && cycle_next <= 9'(ROTATE_LAST);
            power_clear <= running_next && cycle_next == 9'(POWER_CLEAR);
            power_finish <= running_next && cycle_next == 9'(POWER_FINISH);
        end
    end

    // Weight SRAM ports
    // All four macros share one address, data and mask register. An AHB
    // access goes ahead only in a cycle without an estimator read, so the
    // two never need the shared registers at the same edge.
    logic       access_active;
    logic [2:0] access_pipe;
    logic       access_go;
    logic [5:0] read_word;
    logic [7:0] address_q;
    logic [31:0] data_q;
    logic       upper_q;

    assign read_word = training_read ? TRAINING_WORD : cycle[7:2];
    assign access_active = |access_pipe || wacc_ack;
    assign access_go = wacc_req && !access_active && !estimator_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wram_men <= 4'd0;
            wram_wen <= 4'd0;
            wram_ren <= 4'd0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                wram_men[index] <= read_select[index] || (access_go && wacc_addr[8:7] == 2'(index));
                wram_wen[index] <= access_go && wacc_write && wacc_addr[8:7] == 2'(index);
                wram_ren[index] <= read_select[index] || (access_go && !wacc_write && wacc_addr[8:7] == 2'(index));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (estimator_read) begin
            address_q <= {pair[3:2], read_word};
        end else if (access_go) begin
            address_q <= {wacc_addr[10:9], wacc_addr[6:1]};
        end
        if (access_go) begin
            data_q <= wacc_wdata;
            upper_q <= wacc_addr[0];
        end
    end

    assign wram_addr = {4{address_q}};
    assign wram_din = {2{data_q}};
    assign wram_bm = {{32{upper_q}}, {32{!upper_q}}};

    // AHB access: issue, macro cycle, pins, then the ack with the data
    logic [63:0] access_word;

    assign access_word = wram_dout[64*wacc_addr[8:7] +: 64];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_pipe <= 3'd0;
            wacc_ack <= 1'b0;
        end else begin
            access_pipe <= {access_pipe[1:0], access_go};
            wacc_ack <= access_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        if (access_pipe[2]) begin
            wacc_rdata <= wacc_addr[0] ? access_word[63:32] : access_word[31:0];
        end
    end

    // Training word
    logic [63:0] word_now;
    logic [25:0] training_0;
    logic [25:0] training_1;

    assign word_now = wram_dout[64*pair[1:0] +: 64];

    // The training fields turn once per observation and 26 times in all,
    // so that they are back in place, and est_known with them, after the pass.
    always_ff @(posedge clk) begin
        if (training_arrival) begin
            training_0 <= word_now[25:0];
            training_1 <= word_now[57:32];
        end else if (rotate) begin
            training_0 <= {training_0[0], training_0[25:1]};
            training_1 <= {training_1[0], training_1[25:1]};
        end
    end

    assign est_known = {training_1[25:22], training_1[3:0], training_0[25:22], training_0[3:0]};

    // Sample port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sb_ren <= 1'b0;
        end else begin
            sb_ren <= sample_read;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_read) begin
            sb_addr <= cycle == 9'd0 || cycle == 9'(SECOND_READ_FIRST) ? FIRST_SAMPLE : sb_addr + 8'd1;
        end
    end

    // Sample window: the current sample, with the next one still on the pins
    logic [23:0] pins_sample;
    logic [23:0] window;

    assign pins_sample = {sb_data[27:16], sb_data[11:0]};

    always_ff @(posedge clk) begin
        if (window_load) begin
            window <= pins_sample;
        end
    end

    // Held weights of the word for the groups after its first
    logic [63:0] word_held;

    always_ff @(posedge clk) begin
        if (word_arrival) begin
            word_held <= word_now;
        end
    end

    // Lanes
    logic [1:0] sub;
    logic       group_start;

    assign sub = cycle[1:0];
    assign group_start = lane_cycle && 32'(sub) % LANES == 0;

    logic [31:0] lane_sum_i [LANES];
    logic [31:0] lane_carry_i [LANES];
    logic [31:0] lane_sum_q [LANES];
    logic [31:0] lane_carry_q [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [15:0] weight;
        logic [23:0] sample;

        always_comb begin
            weight = 16'd0;
            if (group_start && 32'(sub) + lane < 4) begin
                if (sub == 2'd0) begin
                    weight = word_now[16*lane +: 16];
                end else begin
                    weight = word_held[16*(32'(sub)+lane) +: 16];
                end
            end
        end

        assign sample = 32'(phase) + lane >= 10 ? pins_sample : window;

        vamos_est_lane u_lane (
            .clk     (clk),
            .weight  (weight),
            .sample  (sample),
            .sum_i   (lane_sum_i[lane]),
            .carry_i (lane_carry_i[lane]),
            .sum_q   (lane_sum_q[lane]),
            .carry_q (lane_carry_q[lane])
        );
    end

    // Tap ring
    // An entry is a 32-bit sum kept as two halves, with the carry from the
    // low half into the high half held back by one turn in bit 32. Place p
    // holds tap (cycle - 7 + p) mod 10, lane l adds into place l, and from
    // cycle 227 on place p holds tap p.
    function automatic logic [32:0] accumulate(logic [32:0] entry, logic [31:0] sum, logic [31:0] carry);
        logic [31:0] partial_sum;
        logic [31:0] partial_carry;
        logic [16:0] low;
        logic [15:0] high;

        partial_sum = entry[31:0] ^ sum ^ carry;
        partial_carry = ((entry[31:0] & sum) | (entry[31:0] & carry) | (sum & carry)) << 1;
        low = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
        high = partial_sum[31:16] + partial_carry[31:16] + {15'd0, entry[32]};
        accumulate = {low[16], high, low[15:0]};
    endfunction

    // (sum + 2^14) >> 15, saturated to 12 bits; the low half adds 0, 1 or
    // 2 after the shift, as its two top bits say.
    function automatic logic [11:0] round_tap(logic [32:0] entry);
        logic [16:0] upper;
        logic        half;

        upper = 17'($signed(entry[31:16])) + {16'd0, entry[32]} + {16'd0, entry[15] & entry[14]};
        half = entry[15] ^ entry[14];
        if (upper[16:10] == {7{upper[16]}}) begin
            round_tap = {upper[10:0], half};
        end else if (upper[16]) begin
            round_tap = 12'h800;
        end else begin
            round_tap = 12'h7FF;
        end
    endfunction

    logic [32:0] ring_i [10];
    logic [32:0] ring_q [10];

    for (genvar place = 0; place < 10; place++) begin : g_place
        if (place < LANES) begin : g_lane_place
            logic [32:0] arriving_i;
            logic [32:0] arriving_q;

            // An entry reaches the top lane place as zero on its first turn,
            // which clears the ring for the new burst.
            if (place == LANES - 1) begin : g_clear
                assign arriving_i = ring_clear ? 33'd0 : ring_i[place+1];
                assign arriving_q = ring_clear ? 33'd0 : ring_q[place+1];
            end else begin : g_pass
                assign arriving_i = ring_i[place+1];
                assign arriving_q = ring_q[place+1];
            end

            always_ff @(posedge clk) begin
                if (ring_turn) begin
                    ring_i[place] <= accumulate(arriving_i, lane_sum_i[place], lane_carry_i[place]);
                    ring_q[place] <= accumulate(arriving_q, lane_sum_q[place], lane_carry_q[place]);
                end
            end
        end else if (place == 9) begin : g_round_place
            // On the last turn the entry leaving place 0 is rounded, and its
            // low 12 bits hold the tap from then on.
            always_ff @(posedge clk) begin
                if (ring_turn) begin
                    ring_i[9] <= ring_round ? {ring_i[0][32:12], round_tap(ring_i[0])} : ring_i[0];
                    ring_q[9] <= ring_round ? {ring_q[0][32:12], round_tap(ring_q[0])} : ring_q[0];
                end
            end
        end else begin : g_shift_place
            always_ff @(posedge clk) begin
                if (ring_turn) begin
                    ring_i[place] <= ring_i[place+1];
                    ring_q[place] <= ring_q[place+1];
                end
            end
        end
    end

    for (genvar tap = 0; tap < 10; tap++) begin : g_taps
        assign est_taps[24*tap +: 12] = ring_i[tap][11:0];
        assign est_taps[24*tap+12 +: 12] = ring_q[tap][11:0];
    end

    // Residual power
    logic [9:0] symbols;

    for (genvar k = 0; k < 5; k++) begin : g_symbol
        assign symbols[k] = training_0[4-k];
        assign symbols[5+k] = training_1[4-k];
    end

    vamos_est_power u_power (
        .clk     (clk),
        .taps    (est_taps),
        .sample  (pins_sample),
        .symbols (symbols),
        .observe (observe),
        .clear   (power_clear),
        .finish  (power_finish),
        .nshift  (est_nshift)
    );

endmodule
