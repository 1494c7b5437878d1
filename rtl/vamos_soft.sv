// Soft output: traceback, soft values, output buffer and stream master
//
// The traceback reads one survivor word a cycle (60 down to 1, then 124 down
// to 65), carries the excess of the four states backward and packs the soft
// values of two symbols a beat into a 16-beat buffer that feeds the stream.
// Every register from the word address to the beat register, and the bank's
// read path, stops with traceback_enable, so a hold of any length only delays
// the words in flight. Only a burst's first beat waits for room in the buffer;
// a later beat that finds it full ends the burst.
module vamos_soft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,

    input  logic        tb_start,
    input  logic [9:0]  tb_tag,
    output logic        tb_done,

    input  logic        trl_run,
    input  logic        step_boundary,
    output logic        trellis_enable,
    output logic        step_enable,
    output logic        traceback_enable,

    output logic        vram_men,
    output logic [7:0]  vram_addr,
    input  logic [63:0] vram_data,

    input  logic [7:0]  soft_gain,
    output logic        ev_overflow,
    output logic        ev_burst_sent,
    output logic        buffer_busy,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic [9:0]  m_axis_tuser,
    output logic        m_axis_tlast
);

    typedef struct packed {
        logic start;
        logic emit;
        logic second;
        logic last;
    } tag_t;

    function automatic logic [6:0] minimum(input logic [6:0] a, input logic [6:0] b);
        minimum = a < b ? a : b;
    endfunction

    // Cost of leaving a state towards target: 0, R0, R1 or max(R0, R1)
    function automatic logic [6:0] leave_cost(input logic [15:0] entry, input logic rel0_larger,
                                              input logic [1:0] target);
        case (entry[1:0] ^ target)
            2'd0: leave_cost = 7'd0;
            2'd1: leave_cost = entry[8:2];
            2'd2: leave_cost = entry[15:9];
            default: leave_cost = rel0_larger ? entry[8:2] : entry[15:9];
        endcase
    endfunction

    // The six compares run side by side and the first smallest sum is selected,
    // so the excess loop holds one adder, one comparator and a select. Saturating
    // after the minimum gives the same value as saturating every sum.
    function automatic logic [6:0] minimum_saturate(input logic [3:0][7:0] sum);
        logic       le01;
        logic       le02;
        logic       le03;
        logic       le12;
        logic       le13;
        logic       le23;
        logic [7:0] lowest;
        le01 = sum[0] <= sum[1];
        le02 = sum[0] <= sum[2];
        le03 = sum[0] <= sum[3];
        le12 = sum[1] <= sum[2];
        le13 = sum[1] <= sum[3];
        le23 = sum[2] <= sum[3];
        lowest = {8{le01 && le02 && le03}} & sum[0]
               | {8{!le01 && le12 && le13}} & sum[1]
               | {8{!le02 && !le12 && le23}} & sum[2]
               | {8{!le03 && !le13 && !le23}} & sum[3];
        minimum_saturate = lowest[7] ? 7'd127 : lowest[6:0];
    endfunction

    function automatic logic [4:0] scale(input logic [6:0] magnitude, input logic [7:0] gain);
        logic [14:0] product;
        product = magnitude * gain;
        scale = |product[14:9] ? 5'd31 : product[8:4];
    endfunction

    function automatic logic [5:0] signed_value(input logic [4:0] value, input logic negative);
        signed_value = negative ? 6'd0 - {1'b0, value} : {1'b0, value};
    endfunction

    logic        running;
    logic        waiting;
    logic        first_pending;
    logic        dropping;
    logic        pop;

    // Word address
    logic        half;
    logic [5:0]  step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vram_men <= 1'b0;
        end else if (tb_start) begin
            vram_men <= 1'b1;
        end else if (traceback_enable && half && step == 6'd1) begin
            vram_men <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (tb_start) begin
            half <= 1'b0;
            step <= 6'd60;
        end else if (traceback_enable && vram_men) begin
            half <= half || step == 6'd1;
            step <= step == 6'd1 ? 6'd60 : step - 6'd1;
        end
    end

    assign vram_addr = {1'b0, half, step};

    // Word tags, in step with the words
    tag_t issue_tag;
    tag_t read_tag;
    tag_t pin_tag;
    tag_t word_tag;
    tag_t excess_tag;
    tag_t magnitude_tag;
    tag_t value_tag;

    assign issue_tag.start = vram_men && step == 6'd60;
    assign issue_tag.emit = vram_men && step <= 6'd58;
    assign issue_tag.second = step[0];
    assign issue_tag.last = half && step == 6'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_tag <= '0;
            pin_tag <= '0;
            word_tag <= '0;
            excess_tag <= '0;
            magnitude_tag <= '0;
            value_tag <= '0;
        end else if (traceback_enable) begin
            read_tag <= issue_tag;
            pin_tag <= read_tag;
            word_tag <= pin_tag;
            excess_tag <= word_tag;
            magnitude_tag <= excess_tag;
            value_tag <= magnitude_tag;
        end
    end

    // Word and the max(R0, R1) selects, ahead of the excess loop
    logic [63:0] word;
    logic [3:0]  rel0_larger;

    always_ff @(posedge clk) begin
        if (traceback_enable) begin
            word <= vram_data;
            for (int s = 0; s < 4; s++) begin
                rel0_larger[s] <= vram_data[16*s+2 +: 7] >= vram_data[16*s+9 +: 7];
            end
        end
    end

    // Excess recursion
    logic [3:0][6:0] excess;
    logic [1:0]      state;
    logic [3:0][6:0] excess_from;
    logic [1:0]      state_from;
    logic [3:0][6:0] excess_next;

    always_comb begin
        // Each half starts from E = (0, 127, 127, 127) in state 0
        excess_from[0] = word_tag.start ? 7'd0 : excess[0];
        excess_from[1] = word_tag.start ? 7'd127 : excess[1];
        excess_from[2] = word_tag.start ? 7'd127 : excess[2];
        excess_from[3] = word_tag.start ? 7'd127 : excess[3];
        state_from = word_tag.start ? 2'd0 : state;

        for (int p = 0; p < 4; p++) begin
            excess_next[p] = minimum_saturate({
                {1'b0, excess_from[3]} + {1'b0, leave_cost(word[63:48], rel0_larger[3], 2'(p))},
                {1'b0, excess_from[2]} + {1'b0, leave_cost(word[47:32], rel0_larger[2], 2'(p))},
                {1'b0, excess_from[1]} + {1'b0, leave_cost(word[31:16], rel0_larger[1], 2'(p))},
                {1'b0, excess_from[0]} + {1'b0, leave_cost(word[15:0], rel0_larger[0], 2'(p))}});
        end
    end

    always_ff @(posedge clk) begin
        if (traceback_enable) begin
            excess <= excess_next;
            state <= word[16*state_from +: 2];
        end
    end

    // Magnitudes: smallest excess over the states of the opposite bit
    logic [1:0][6:0] magnitude;
    logic [1:0]      magnitude_sign;

    always_ff @(posedge clk) begin
        if (traceback_enable) begin
            magnitude[0] <= state[0] ? minimum(excess[0], excess[2]) : minimum(excess[1], excess[3]);
            magnitude[1] <= state[1] ? minimum(excess[0], excess[1]) : minimum(excess[2], excess[3]);
            magnitude_sign <= state;
        end
    end

    // Soft values; a new gain is taken only after a beat's second symbol
    logic [7:0]      gain;
    logic [1:0][4:0] value;
    logic [1:0]      value_sign;

    always_ff @(posedge clk) begin
        if (!running || traceback_enable && magnitude_tag.emit && magnitude_tag.second) begin
            gain <= soft_gain;
        end
    end

    always_ff @(posedge clk) begin
        if (traceback_enable) begin
            value[0] <= scale(magnitude[0], gain);
            value[1] <= scale(magnitude[1], gain);
            value_sign <= magnitude_sign;
        end
    end

    // Beat register
    logic        beat_complete;
    logic        beat_valid;
    logic [23:0] beat_data;
    logic        beat_last;
    logic        beat_hold;
    logic        beat_leave;
    logic        beat_write;
    logic        overflow;
    logic        finish;
    logic [4:0]  occupancy;

    assign beat_complete = traceback_enable && value_tag.emit && value_tag.second;

    always_ff @(posedge clk) begin
        if (traceback_enable && value_tag.emit) begin
            if (value_tag.second) begin
                beat_data[23:18] <= signed_value(value[1], value_sign[1]);
                beat_data[17:12] <= signed_value(value[0], value_sign[0]);
                beat_last <= value_tag.last;
            end else begin
                beat_data[11:6] <= signed_value(value[1], value_sign[1]);
                beat_data[5:0] <= signed_value(value[0], value_sign[0]);
            end
        end
    end

    // A first beat waits for room; dropping and waiting never meet. A beat that
    // meets a full buffer is written when the stream takes the oldest beat at the
    // same edge, into the entry that the pop frees, and overflows only otherwise.
    assign beat_hold = waiting && occupancy[4];
    assign beat_leave = beat_valid && !beat_hold;
    assign beat_write = beat_leave && !dropping && (!occupancy[4] || pop);
    assign overflow = beat_leave && !dropping && occupancy[4] && !pop;
    assign finish = beat_leave && beat_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (beat_complete) begin
            beat_valid <= 1'b1;
        end else if (beat_leave) begin
            beat_valid <= 1'b0;
        end
    end

    // Burst control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            first_pending <= 1'b0;
            waiting <= 1'b0;
            dropping <= 1'b0;
            tb_done <= 1'b0;
            ev_overflow <= 1'b0;
        end else begin
            if (tb_start) begin
                running <= 1'b1;
            end else if (finish) begin
                running <= 1'b0;
            end

            if (tb_start) begin
                first_pending <= 1'b1;
            end else if (beat_complete) begin
                first_pending <= 1'b0;
            end

            // The first beat is the newest in the buffer until it is taken
            if (beat_complete && first_pending) begin
                waiting <= 1'b1;
            end else if (pop && occupancy == 5'd1 && !beat_valid) begin
                waiting <= 1'b0;
            end

            if (finish) begin
                dropping <= 1'b0;
            end else if (overflow) begin
                dropping <= 1'b1;
            end

            tb_done <= finish;
            ev_overflow <= overflow;
        end
    end

    // Output buffer; the stream shows a copy of its oldest beat
    logic [15:0][23:0] buffer_data;
    logic [15:0]       buffer_last;
    logic [3:0]        write_pointer;
    logic [3:0]        read_pointer;
    logic [23:0]       head;
    logic [9:0]        burst_tag;

    always_ff @(posedge clk) begin
        if (beat_write) begin
            buffer_data[write_pointer] <= beat_data;
            buffer_last[write_pointer] <= beat_last;
        end

        // An overflow ends the burst at its newest beat in the buffer
        if (overflow) begin
            buffer_last[write_pointer - 4'd1] <= 1'b1;
        end
    end

    // The read pointer names the beat after the oldest one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd1;
        end else begin
            if (beat_write) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Occupancy and the enables that a hold acts on
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 5'd0;
        end else if (beat_write && !pop) begin
            occupancy <= occupancy + 5'd1;
        end else if (pop && !beat_write) begin
            occupancy <= occupancy - 5'd1;
        end
    end

    // Only the beat register lies beyond traceback_enable, so after a hold
    // starts at most one more beat reaches the buffer.
    assign trellis_enable = trl_run;
    assign step_enable = trl_run;
    assign traceback_enable = running && !waiting;

    // Stream registers; below two stored beats the next head is the one being written
    always_ff @(posedge clk) begin
        if (occupancy == 5'd0 || pop) begin
            if (occupancy >= 5'd2) begin
                head <= buffer_data[read_pointer];
                m_axis_tlast <= buffer_last[read_pointer];
            end else begin
                head <= beat_data;
                m_axis_tlast <= beat_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tb_start) begin
            burst_tag <= tb_tag;
        end
    end

    // The tag on the stream changes when a burst's TLAST leaves
    always_ff @(posedge clk) begin
        if (occupancy == 5'd0 || pop && m_axis_tlast) begin
            m_axis_tuser <= burst_tag;
        end
    end

    // Internal pops ignore the raw reset, which the core reset follows within
    // two cycles, so that no register samples the asynchronous port.
    assign pop = occupancy != 5'd0 && m_axis_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_burst_sent <= 1'b0;
        end else begin
            ev_burst_sent <= pop && m_axis_tlast;
        end
    end

    assign m_axis_tvalid = occupancy != 5'd0 && port_rst_n;

    // Busy bit, from the register alone so that the raw reset reaches no clk register
    assign buffer_busy = occupancy != 5'd0;
    assign m_axis_tdata = {{2{head[23]}}, head[23:18], {2{head[17]}}, head[17:12],
                           {2{head[11]}}, head[11:6], {2{head[5]}}, head[5:0]};

endmodule
