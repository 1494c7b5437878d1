// Sample stream intake
//
// We frame bursts on TLAST and write sample k of a burst to address k of
// its bank. Outside a burst we discard beats up to and including the next
// TLAST, which is where we start after reset and after a burst without TLAST
// on its last beat. TREADY is a register; it is low only in front of beat 0
// while the bank is held, and for one cycle after a burst of a single beat.
module vamos_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [31:0] s_axis_tdata,
    input  logic [13:0] s_axis_tuser,
    input  logic        s_axis_tlast,

    input  logic [1:0]  bank_free,
    output logic [1:0]  sa_wen,
    output logic [7:0]  sa_addr,
    output logic [31:0] sa_din,

    output logic        in_start,
    output logic        in_s86,
    output logic        in_done,
    output logic        in_drop,
    output logic        in_bank,
    output logic [3:0]  in_pair,
    output logic [9:0]  in_tag
);

    localparam logic [7:0] LAST_BEAT = 8'd155;

    logic       ready_q;
    logic       framed_q;
    logic [7:0] beat_q;
    logic       bank_q;
    logic       single_drop_q;

    logic       accept;
    logic       take;
    logic       first;
    logic       last;
    logic       complete;
    logic       early_end;
    logic       missing_end;

    logic       framed_next;
    logic [7:0] beat_next;
    logic       bank_next;

    // The port drops TREADY as soon as rst_n falls. The core follows two
    // edges later and discards whatever it took in between.
    assign s_axis_tready = ready_q & port_rst_n;

    // Beat classification
    assign accept = s_axis_tvalid & ready_q;
    assign take = accept & framed_q;
    assign first = beat_q == 8'd0;
    assign last = beat_q == LAST_BEAT;
    assign complete = take & last & s_axis_tlast;
    assign early_end = take & !last & s_axis_tlast;
    assign missing_end = take & last & !s_axis_tlast;

    // Framing state
    always_comb begin
        framed_next = framed_q;
        beat_next = beat_q;
        bank_next = bank_q;
        if (accept) begin
            if (!framed_q) begin
                framed_next = s_axis_tlast;
                beat_next = 8'd0;
            end else if (s_axis_tlast) begin
                beat_next = 8'd0;
            end else if (last) begin
                framed_next = 1'b0;
            end else begin
                beat_next = beat_q + 8'd1;
            end
        end
        if (complete) begin
            bank_next = !bank_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framed_q <= 1'b0;
            beat_q <= 8'd0;
            bank_q <= 1'b0;
            ready_q <= 1'b0;
            single_drop_q <= 1'b0;
        end else begin
            framed_q <= framed_next;
            beat_q <= beat_next;
            bank_q <= bank_next;
            // A burst of one beat gets its drop a cycle after its start, and
            // the gap keeps the next start apart from that drop.
            single_drop_q <= early_end & first;
            ready_q <= !framed_next || beat_next != 8'd0 || (bank_free[bank_next] && !(early_end && first));
        end
    end

    // Bank write port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sa_wen <= 2'b00;
        end else begin
            sa_wen[0] <= take & !bank_q;
            sa_wen[1] <= take & bank_q;
        end
    end

    logic [11:0] sample_i;
    logic [11:0] sample_q;

    always_ff @(posedge clk) begin
        sa_addr <= beat_q;
        sample_i <= s_axis_tdata[11:0];
        sample_q <= s_axis_tdata[27:16];
    end

    // The ignored bits of TDATA are written as zeros, so they need no flip-flops
    assign sa_din = {4'd0, sample_q, 4'd0, sample_i};

    // Events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_start <= 1'b0;
            in_s86 <= 1'b0;
            in_done <= 1'b0;
            in_drop <= 1'b0;
        end else begin
            in_start <= take & first;
            in_s86 <= take & beat_q == 8'd86;
            in_done <= complete;
            in_drop <= (early_end & !first) | missing_end | single_drop_q;
        end
    end

    // Burst attributes, held from one start to the next
    always_ff @(posedge clk) begin
        if (take && first) begin
            in_bank <= bank_q;
            in_pair <= s_axis_tuser[3:0];
            in_tag <= s_axis_tuser[13:4];
        end
    end

endmodule
