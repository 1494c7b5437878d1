// Burst order and resource hand-over. Each sample bank holds one burst from
// its first beat to the end of its trellis; the oldest burst that has not
// yet entered the trellis is the head, and only the head is estimated. The
// trellis takes the head once its samples, its taps, the trellis and the
// survivor bank to be written are all ready, and passes the survivor bank
// on to the traceback when it ends.
module vamos_seq (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       in_start,
    input  logic       in_s86,
    input  logic       in_done,
    input  logic       in_drop,
    input  logic       in_bank,
    input  logic [3:0] in_pair,
    input  logic [9:0] in_tag,
    output logic [1:0] bank_free,
    output logic       est_start,
    output logic       est_cancel,
    output logic       est_bank,
    output logic [3:0] est_pair,
    input  logic       est_done,
    output logic       est_release,
    output logic       trl_bank,
    output logic       trl_run,
    input  logic       step_enable,
    output logic       step_boundary,
    output logic [7:0] trl_count,
    output logic       vram_wbank,
    output logic       vram_rbank,
    output logic       tb_start,
    input  logic       tb_done,
    output logic [9:0] tb_tag,
    output logic       core_busy,
    output logic [4:0] last_nshift,
    output logic [3:0] last_pair,
    input  logic [4:0] est_nshift
);

    // Last cycle of a trellis, the one after its last survivor write
    localparam int LAST_COUNT = 253;

    // Bank events. in_done can meet the next burst's in_start, so it refers
    // to the bank that was filling before; a drop met by an in_start is that
    // new burst's own drop.
    logic       fill_bank;
    logic [1:0] start_hit;
    logic [1:0] s86_hit;
    logic [1:0] done_hit;
    logic [1:0] drop_hit;

    for (genvar bank = 0; bank < 2; bank++) begin : g_events
        assign start_hit[bank] = in_start && in_bank == 1'(bank);
        assign s86_hit[bank] = in_s86 && fill_bank == 1'(bank);
        assign done_hit[bank] = in_done && fill_bank == 1'(bank);
        assign drop_hit[bank] = in_drop && in_bank == 1'(bank);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
        end else if (in_start) begin
            fill_bank <= in_bank;
        end
    end

    // Bank states
    logic [1:0] live;
    logic [1:0] sampled;
    logic [1:0] complete;
    logic [9:0] bank_tag [2];
    logic [3:0] bank_pair [2];
    logic       head;
    logic       trl_go;
    logic       trl_load;
    logic       trl_end;

    assign trl_load = trl_run && step_enable && trl_count == 8'd0;
    assign trl_end = trl_run && step_enable && trl_count == 8'(LAST_COUNT);

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                live[bank] <= 1'b0;
                sampled[bank] <= 1'b0;
                complete[bank] <= 1'b0;
            end else begin
                if (drop_hit[bank] || (trl_end && trl_bank == 1'(bank))) begin
                    live[bank] <= 1'b0;
                end else if (start_hit[bank]) begin
                    live[bank] <= 1'b1;
                end
                if (start_hit[bank]) begin
                    sampled[bank] <= 1'b0;
                    complete[bank] <= 1'b0;
                end else begin
                    sampled[bank] <= sampled[bank] || s86_hit[bank];
                    complete[bank] <= complete[bank] || done_hit[bank];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (start_hit[bank]) begin
                bank_tag[bank] <= in_tag;
                bank_pair[bank] <= in_pair;
            end
        end
    end

    assign bank_free = ~live;

    // The head moves on when its burst enters the trellis, and a new burst
    // becomes the head when no older one waits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= 1'b0;
        end else if (trl_go) begin
            head <= !head;
        end else if (in_start && !live[head]) begin
            head <= in_bank;
        end
    end

    // Estimator. est_busy: the head's estimation runs or is done. est_held:
    // the trellis has not yet taken the taps, so the next start waits.
    logic est_busy;
    logic est_held;
    logic est_go;
    logic cancel_go;

    assign est_go = !est_busy && !est_held && live[head] && sampled[head] && !drop_hit[head];
    assign cancel_go = est_busy && drop_hit[head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            est_busy <= 1'b0;
            est_held <= 1'b0;
            est_start <= 1'b0;
            est_cancel <= 1'b0;
            est_release <= 1'b0;
            est_bank <= 1'b0;
            est_pair <= 4'd0;
        end else begin
            est_start <= est_go;
            est_cancel <= cancel_go;
            est_release <= trl_load;
            if (est_go) begin
                est_busy <= 1'b1;
                est_bank <= head;
                est_pair <= bank_pair[head];
            end else if (cancel_go || trl_go) begin
                est_busy <= 1'b0;
            end
            if (trl_go) begin
                est_held <= 1'b1;
            end else if (trl_load) begin
                est_held <= 1'b0;
            end
        end
    end

    // Trellis
    logic       vram_full;
    logic       tb_busy;
    logic [9:0] trl_tag;

    assign trl_go = !trl_run && !vram_full && live[head] && complete[head] && est_busy && est_done && !est_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trl_run <= 1'b0;
            trl_bank <= 1'b0;
            trl_count <= 8'd0;
            last_nshift <= 5'd0;
            last_pair <= 4'd0;
        end else begin
            if (trl_go) begin
                trl_run <= 1'b1;
                trl_bank <= head;
            end else if (trl_end) begin
                trl_run <= 1'b0;
            end
            if (trl_run && step_enable) begin
                trl_count <= trl_end ? 8'd0 : trl_count + 8'd1;
            end
            if (trl_load) begin
                last_nshift <= est_nshift;
                last_pair <= est_pair;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (trl_go) begin
            trl_tag <= bank_tag[head];
        end
    end

    assign step_boundary = trl_run && trl_count[0];

    // Survivor banks: the trellis writes vram_wbank and the traceback reads
    // the other, so the banks swap when a traceback starts
    logic tb_go;

    assign tb_go = vram_full && !tb_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vram_full <= 1'b0;
            tb_busy <= 1'b0;
            tb_start <= 1'b0;
            vram_wbank <= 1'b0;
            tb_tag <= 10'd0;
        end else begin
            tb_start <= tb_go;
            if (trl_end) begin
                vram_full <= 1'b1;
            end else if (tb_go) begin
                vram_full <= 1'b0;
            end
            if (tb_go) begin
                tb_busy <= 1'b1;
                vram_wbank <= !vram_wbank;
                tb_tag <= trl_tag;
            end else if (tb_done) begin
                tb_busy <= 1'b0;
            end
        end
    end

    assign vram_rbank = !vram_wbank;

    assign core_busy = |live || trl_run || vram_full || tb_busy;

    // A trellis starts at count 0 and ends only after its last count
    assert property (@(posedge clk) disable iff (!rst_n) $rose(trl_run) |-> trl_count == 8'd0);
    assert property (@(posedge clk) disable iff (!rst_n) $fell(trl_run) |-> $past(trl_count) == 8'(LAST_COUNT));

endmodule
