// VAMOS joint two-user detector, top level
module vamos_mud #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [31:0] s_axis_tdata,
    input  logic [13:0] s_axis_tuser,
    input  logic        s_axis_tlast,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic [9:0]  m_axis_tuser,
    output logic        m_axis_tlast,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets
    logic core_rst_n;
    logic fabric_rst_n;

    reset_sync #(.ASYNC_ASSERT(0)) u_rst_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // The fabric releases hresetn on an hclk edge, so the front end takes it straight and sees
    // an address phase in the first cycle after it
    assign fabric_rst_n = hresetn;

    // Intake to sample banks
    logic [1:0]  bank_free;
    logic [1:0]  sa_wen;
    logic [7:0]  sa_addr;
    logic [31:0] sa_din;
    logic        in_start;
    logic        in_s86;
    logic        in_done;
    logic        in_drop;
    logic        in_bank;
    logic [3:0]  in_pair;
    logic [9:0]  in_tag;

    vamos_intake u_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .bank_free     (bank_free),
        .sa_wen        (sa_wen),
        .sa_addr       (sa_addr),
        .sa_din        (sa_din),
        .in_start      (in_start),
        .in_s86        (in_s86),
        .in_done       (in_done),
        .in_drop       (in_drop),
        .in_bank       (in_bank),
        .in_pair       (in_pair),
        .in_tag        (in_tag)
    );

    // Estimator
    logic         est_start;
    logic         est_cancel;
    logic         est_bank;
    logic [3:0]   est_pair;
    logic         est_done;
    logic         est_release;
    logic [239:0] est_taps;
    logic [4:0]   est_nshift;
    logic [15:0]  est_known;
    logic         est_ren;
    logic [7:0]   est_addr;
    logic [31:0]  est_sample;

    logic [3:0]   wram_men;
    logic [3:0]   wram_wen;
    logic [3:0]   wram_ren;
    logic [31:0]  wram_addr;
    logic [63:0]  wram_din;
    logic [63:0]  wram_bm;
    logic [255:0] wram_dout;

    logic         wacc_req;
    logic         wacc_write;
    logic [10:0]  wacc_addr;
    logic [31:0]  wacc_wdata;
    logic         wacc_ack;
    logic [31:0]  wacc_rdata;

    vamos_est #(.LANES(LANES)) u_est (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .est_start   (est_start),
        .est_cancel  (est_cancel),
        .est_bank    (est_bank),
        .est_pair    (est_pair),
        .est_done    (est_done),
        .est_release (est_release),
        .est_taps    (est_taps),
        .est_nshift  (est_nshift),
        .est_known   (est_known),
        .sb_ren      (est_ren),
        .sb_addr     (est_addr),
        .sb_data     (est_sample),
        .wram_men    (wram_men),
        .wram_wen    (wram_wen),
        .wram_ren    (wram_ren),
        .wram_addr   (wram_addr),
        .wram_din    (wram_din),
        .wram_bm     (wram_bm),
        .wram_dout   (wram_dout),
        .wacc_req    (wacc_req),
        .wacc_write  (wacc_write),
        .wacc_addr   (wacc_addr),
        .wacc_wdata  (wacc_wdata),
        .wacc_ack    (wacc_ack),
        .wacc_rdata  (wacc_rdata)
    );

    // Sequencer
    logic         trl_bank;
    logic         trl_run;
    logic         trellis_enable;
    logic         step_enable;
    logic         step_boundary;
    logic [7:0]   trl_count;
    logic         vram_wbank;
    logic         vram_rbank;
    logic         tb_start;
    logic         tb_done;
    logic [9:0]   tb_tag;
    logic         core_busy;
    logic [4:0]   last_nshift;
    logic [3:0]   last_pair;

    logic         trl_ren;
    logic [7:0]   trl_addr;
    logic [31:0]  trl_sample;
    logic         acs_men;
    logic [7:0]   acs_addr;
    logic [63:0]  acs_din;

    vamos_seq u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .in_start       (in_start),
        .in_s86         (in_s86),
        .in_done        (in_done),
        .in_drop        (in_drop),
        .in_bank        (in_bank),
        .in_pair        (in_pair),
        .in_tag         (in_tag),
        .bank_free      (bank_free),
        .est_start      (est_start),
        .est_cancel     (est_cancel),
        .est_bank       (est_bank),
        .est_pair       (est_pair),
        .est_done       (est_done),
        .est_release    (est_release),
        .trl_bank       (trl_bank),
        .trl_run        (trl_run),
        .step_enable    (step_enable),
        .step_boundary  (step_boundary),
        .trl_count      (trl_count),
        .vram_wbank     (vram_wbank),
        .vram_rbank     (vram_rbank),
        .tb_start       (tb_start),
        .tb_done        (tb_done),
        .tb_tag         (tb_tag),
        .core_busy      (core_busy),
        .last_nshift    (last_nshift),
        .last_pair      (last_pair),
        .est_nshift     (est_nshift)
    );

    // Trellis, clocked below one gate. The gate also runs while the core
    // is in reset, so that the gated enables reset with everything else.
    logic clk_trellis;
    logic trellis_clock_enable;

    assign trellis_clock_enable = trellis_enable || !core_rst_n;

    clock_gate u_cg_trellis (
        .clk     (clk),
        .enable  (trellis_clock_enable),
        .scan_en (scan_en),
        .gclk    (clk_trellis)
    );

    // Branch metrics and add-compare-select
    logic [383:0] trl_head;
    logic [95:0]  trl_tail;
    logic [15:0]  trl_history;
    logic [4:0]   trl_nshift;
    logic         trl_init;
    logic [1:0]   trl_init_winner;
    logic [1:0]   trl_init_start;

    vamos_bmu u_bmu (
        .clk             (clk_trellis),
        .rst_n           (core_rst_n),
        .trl_count       (trl_count),
        .est_taps        (est_taps),
        .est_nshift      (est_nshift),
        .est_known       (est_known),
        .sb_ren          (trl_ren),
        .sb_addr         (trl_addr),
        .sb_data         (trl_sample),
        .trl_history     (trl_history),
        .trl_head        (trl_head),
        .trl_tail        (trl_tail),
        .trl_nshift      (trl_nshift),
        .trl_init        (trl_init),
        .trl_init_winner (trl_init_winner),
        .trl_init_start  (trl_init_start)
    );

    vamos_acs u_acs (
        .clk             (clk_trellis),
        .rst_n           (core_rst_n),
        .trl_count       (trl_count),
        .trl_head        (trl_head),
        .trl_tail        (trl_tail),
        .trl_nshift      (trl_nshift),
        .trl_init        (trl_init),
        .trl_init_winner (trl_init_winner),
        .trl_init_start  (trl_init_start),
        .trl_history     (trl_history),
        .vram_men        (acs_men),
        .vram_addr       (acs_addr),
        .vram_din        (acs_din)
    );

    // Soft output
    logic         soft_men;
    logic [7:0]   soft_addr;
    logic         traceback_enable;
    logic [63:0]  soft_word;
    logic [7:0]   soft_gain;
    logic         ev_overflow;
    logic         ev_burst_sent;
    logic         buffer_busy;

    vamos_soft u_soft (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port_rst_n       (rst_n),
        .tb_start         (tb_start),
        .tb_tag           (tb_tag),
        .tb_done          (tb_done),
        .trl_run          (trl_run),
        .step_boundary    (step_boundary),
        .trellis_enable   (trellis_enable),
        .step_enable      (step_enable),
        .traceback_enable (traceback_enable),
        .vram_men         (soft_men),
        .vram_addr        (soft_addr),
        .vram_data        (soft_word),
        .soft_gain        (soft_gain),
        .ev_overflow      (ev_overflow),
        .ev_burst_sent    (ev_burst_sent),
        .buffer_busy      (buffer_busy),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tlast     (m_axis_tlast)
    );

    // Registers and AHB
    logic         br_req;
    logic         br_write;
    logic [11:0]  br_addr;
    logic [31:0]  br_wdata;
    logic         br_ack;
    logic [31:0]  br_rdata;
    logic         br_error;
    logic         br_busy;
    logic         br_alive;

    vamos_regs u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .br_req        (br_req),
        .br_write      (br_write),
        .br_addr       (br_addr),
        .br_wdata      (br_wdata),
        .br_ack        (br_ack),
        .br_rdata      (br_rdata),
        .br_error      (br_error),
        .br_busy       (br_busy),
        .br_alive      (br_alive),
        .wacc_req      (wacc_req),
        .wacc_write    (wacc_write),
        .wacc_addr     (wacc_addr),
        .wacc_wdata    (wacc_wdata),
        .wacc_ack      (wacc_ack),
        .wacc_rdata    (wacc_rdata),
        .soft_gain     (soft_gain),
        .ev_frame_drop (in_drop),
        .ev_overflow   (ev_overflow),
        .ev_burst_sent (ev_burst_sent),
        .core_busy     (core_busy || buffer_busy),
        .last_nshift   (last_nshift),
        .last_pair     (last_pair)
    );

    vamos_ahb #(.LANES(LANES)) u_ahb (
        .hclk      (hclk),
        .hresetn   (fabric_rst_n),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .br_req    (br_req),
        .br_write  (br_write),
        .br_addr   (br_addr),
        .br_wdata  (br_wdata),
        .br_ack    (br_ack),
        .br_rdata  (br_rdata),
        .br_error  (br_error),
        .br_busy   (br_busy),
        .br_alive  (br_alive)
    );

    // Sample banks: port A from the intake, port B to the estimator or the trellis
    logic [1:0]   sb_ren;
    logic [7:0]   sb_addr [2];
    logic [1:0]   sb_capture;
    logic [31:0]  sb_dout [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_sbuf
        assign sb_ren[bank] = trl_run && trl_bank == bank ? trl_ren : est_ren && est_bank == bank;
        assign sb_addr[bank] = trl_run && trl_bank == bank ? trl_addr : est_addr;
        assign sb_capture[bank] = trl_run && trl_bank == bank ? trellis_enable : 1'b1;
    end

    sram_dp_256x32 u_sbuf0 (
        .clk       (clk),
        .a_wen     (sa_wen[0]),
        .a_addr    (sa_addr),
        .a_din     (sa_din),
        .b_ren     (sb_ren[0]),
        .b_addr    (sb_addr[0]),
        .b_capture (sb_capture[0]),
        .b_dout    (sb_dout[0])
    );

    sram_dp_256x32 u_sbuf1 (
        .clk       (clk),
        .a_wen     (sa_wen[1]),
        .a_addr    (sa_addr),
        .a_din     (sa_din),
        .b_ren     (sb_ren[1]),
        .b_addr    (sb_addr[1]),
        .b_capture (sb_capture[1]),
        .b_dout    (sb_dout[1])
    );

    assign est_sample = sb_dout[est_bank];
    assign trl_sample = sb_dout[trl_bank];

    // Weight SRAMs, all inputs from the estimator
    for (genvar index = 0; index < 4; index++) begin : g_wram
        sram_sp_256x64 u_wram (
            .clk     (clk),
            .men     (wram_men[index]),
            .wen     (wram_wen[index]),
            .ren     (wram_ren[index]),
            .addr    (wram_addr[8*index +: 8]),
            .din     (wram_din),
            .bm      (wram_bm),
            .capture (1'b1),
            .dout    (wram_dout[64*index +: 64])
        );
    end

    // Survivor banks: the trellis writes one while the traceback reads the other
    logic [1:0]   vr_men;
    logic [1:0]   vr_wen;
    logic [1:0]   vr_ren;
    logic [7:0]   vr_addr [2];
    logic [63:0]  vr_dout [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_vram_select
        assign vr_men[bank] = vram_wbank == bank ? acs_men : soft_men;
        assign vr_wen[bank] = vram_wbank == bank ? acs_men : 1'b0;
        assign vr_ren[bank] = vram_wbank == bank ? 1'b0 : soft_men;
        assign vr_addr[bank] = vram_wbank == bank ? acs_addr : soft_addr;
    end

    sram_sp_256x64 u_vram0 (
        .clk     (clk),
        .men     (vr_men[0]),
        .wen     (vr_wen[0]),
        .ren     (vr_ren[0]),
        .addr    (vr_addr[0]),
        .din     (acs_din),
        .bm      ({64{1'b1}}),
        .capture (traceback_enable),
        .dout    (vr_dout[0])
    );

    sram_sp_256x64 u_vram1 (
        .clk     (clk),
        .men     (vr_men[1]),
        .wen     (vr_wen[1]),
        .ren     (vr_ren[1]),
        .addr    (vr_addr[1]),
        .din     (acs_din),
        .bm      ({64{1'b1}}),
        .capture (traceback_enable),
        .dout    (vr_dout[1])
    );

    assign soft_word = vr_dout[vram_rbank];

endmodule
