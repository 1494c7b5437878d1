// Self-checking top-level bench of vamos_mud

`timescale 1ns / 1ps

// Every delay below comes from run-time values that are never zero
/* verilator lint_off ZERODLY */

module vamos_mud_tb;

    // Block constants
    localparam int FILE_BURSTS = 40;
    localparam int POWER_BURSTS = 12;
    localparam int ALL_BURSTS = FILE_BURSTS + POWER_BURSTS;
    localparam int SAMPLES = 156;
    localparam int BURST_LINES = 157;
    localparam int SOFT_BEATS = 58;
    localparam int WEIGHT_WORDS = 2048;
    localparam int OUTPUT_BUFFER = 16;
    localparam int FIRST_BEAT_LATENCY = 474;
    localparam int FIRST_BEAT_SPACING = 275;
    localparam int DEFAULT_LANES = 1;
    localparam logic [31:0] ID_VALUE = 32'h564D_5544;
    localparam logic [31:0] CTRL_RESET = 32'h0000_0010;

    localparam logic [13:0] ADDR_ID = 14'h2000;
    localparam logic [13:0] ADDR_CTRL = 14'h2004;
    localparam logic [13:0] ADDR_STATUS = 14'h2008;
    localparam logic [13:0] ADDR_FRAME_DROPS = 14'h200C;
    localparam logic [13:0] ADDR_OVERFLOWS = 14'h2010;
    localparam logic [13:0] ADDR_BURSTS = 14'h2014;
    localparam logic [13:0] ADDR_LAST_BURST = 14'h2018;
    localparam logic [13:0] ADDR_CONFIG = 14'h201C;

    localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
    localparam logic [31:0] STATUS_FRAME_ERROR = 32'h2;
    localparam logic [31:0] STATUS_BUSY = 32'h4;

    localparam logic [1:0] HTRANS_IDLE = 2'd0;
    localparam logic [1:0] HTRANS_BUSY = 2'd1;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

    // Bench timing in ps. Inputs change one nanosecond after an edge and
    // outputs are read 200 ps before it, so the bench never races the design
    // and gate-level runs see the same values as RTL runs.
    localparam int SAMPLE_LEAD_PS = 200;
    localparam int DRIVE_LAG_PS = 1000;
    localparam int HCLK_HALF_PS = 5000;
    localparam int HCLK_PHASE_PS = 2311;
    localparam int RESET_MIN_PS = 100_000;

    localparam int AHB_WAIT_LIMIT = 400;
    localparam int PRINT_LIMIT = 40;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] s_axis_tdata = '0;
    logic [13:0] s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [31:0] m_axis_tdata;
    logic [9:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;
    logic        hsel = 1'b0;
    logic [13:0] haddr = '0;
    logic [1:0]  htrans = HTRANS_IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Another slave's data phase is modelled by holding hready low
    logic hready_hold = 1'b0;
    assign hready = hready_hold ? 1'b0 : hreadyout;

    vamos_mud dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run state
    string test_name = "";
    string case_dir = "tests/cases";
    int errors = 0;
    int unsigned random_state = 32'h1234_5679;
    bit clocks_ready = 1'b0;
    bit judge_stream = 1'b0;
    int clk_period_ps;
    longint clk_cycle = 0;
    longint hclk_cycle = 0;
    realtime hclk_next_rise;
    event clk_sample, clk_drive, hclk_sample, hclk_drive;

    // Case files
    logic [31:0] weights [WEIGHT_WORDS];
    // Bursts 0 to 39 from the main files, 40 on from the residual-power files
    logic [31:0] bursts [ALL_BURSTS * BURST_LINES];
    logic [31:0] expect_g16 [ALL_BURSTS * SOFT_BEATS];
    logic [31:0] expect_g40 [ALL_BURSTS * SOFT_BEATS];
    logic [31:0] last_burst_values [ALL_BURSTS];
    logic [31:0] load_low [FILE_BURSTS * BURST_LINES];
    logic [31:0] load_high [FILE_BURSTS * BURST_LINES];

    // Weight window as the bench believes it to be
    logic [31:0] shadow [WEIGHT_WORDS];

    // Reporting
    function automatic void fail(string message);
        errors++;
        if (errors <= PRINT_LIMIT)
            $display("BENCH FAIL at %t (%s): %s", $realtime, test_name, message);
        else if (errors == PRINT_LIMIT + 1)
            $display("BENCH FAIL at %t (%s): further failures not printed", $realtime, test_name);
    endfunction

    function automatic void note(string message);
        $display("INFO %t (%s): %s", $realtime, test_name, message);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failure(s) in test %s", errors, test_name);
        $finish;
    endtask

    task automatic fatal(string message);
        fail(message);
        finish_run();
    endtask

    // Deterministic random numbers, the same on every simulator
    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % $unsigned(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // Clocks
    initial begin : core_clock
        real period_ns;
        int high_ps;
        int low_ps;

        period_ns = 6.993;
        if (!$value$plusargs("period_ns=%f", period_ns))
            $display("INFO: no +period_ns given, using %0.3f", period_ns);
        clk_period_ps = int'($floor(period_ns * 1000.0 + 0.5));
        high_ps = clk_period_ps / 2;
        low_ps = clk_period_ps - high_ps;
        clocks_ready = 1'b1;
        forever begin
            #((low_ps - SAMPLE_LEAD_PS) * 1ps);
            -> clk_sample;
            #(SAMPLE_LEAD_PS * 1ps);
            clk = 1'b1;
            clk_cycle++;
            #(DRIVE_LAG_PS * 1ps);
            -> clk_drive;
            #((high_ps - DRIVE_LAG_PS) * 1ps);
            clk = 1'b0;
        end
    end

    initial begin : fabric_clock
        #(HCLK_PHASE_PS * 1ps);
        forever begin
            hclk_next_rise = $realtime + HCLK_HALF_PS * 1ps;
            #((HCLK_HALF_PS - SAMPLE_LEAD_PS) * 1ps);
            -> hclk_sample;
            #(SAMPLE_LEAD_PS * 1ps);
            hclk = 1'b1;
            hclk_cycle++;
            #(DRIVE_LAG_PS * 1ps);
            -> hclk_drive;
            #((HCLK_HALF_PS - DRIVE_LAG_PS) * 1ps);
            hclk = 1'b0;
        end
    end

    task automatic wait_clk(int cycles);
        repeat (cycles) @(clk_drive);
    endtask

    task automatic wait_hclk(int cycles);
        repeat (cycles) @(hclk_drive);
    endtask

    // Resets
    int core_resets = 0;

    task automatic start_core_reset(int length_ps);
        rst_n = 1'b0;
        core_resets++;
        fork
            begin
                #(length_ps * 1ps);
                rst_n = 1'b1;
            end
        join_none
    endtask

    // Align an asynchronous assertion away from the hclk sampling window
    task automatic clear_of_hclk_edge();
        if (hclk_next_rise - $realtime < 600ps && hclk_next_rise >= $realtime)
            #(1000ps);
    endtask

    // The simulator's time precision must hold both periods exactly
    task automatic measure_clocks();
        realtime first;
        realtime second;
        int clk_ps;
        int hclk_ps;
        @(posedge clk) first = $realtime;
        @(posedge clk) second = $realtime;
        clk_ps = int'((second - first) / 1ps);
        @(posedge hclk) first = $realtime;
        @(posedge hclk) second = $realtime;
        hclk_ps = int'((second - first) / 1ps);
        note($sformatf("clk period %0d ps, hclk period %0d ps", clk_ps, hclk_ps));
        if (clk_ps != clk_period_ps || hclk_ps != 2 * HCLK_HALF_PS)
            fatal($sformatf("clocks run at %0d and %0d ps instead of %0d and %0d ps; the time precision must be 1 ps",
                            clk_ps, hclk_ps, clk_period_ps, 2 * HCLK_HALF_PS));
    endtask

    // Case file loading: each file is read twice over different fills, so
    // a missing or short file shows up as a mismatch instead of as data.
    task automatic load_case(string name, int count, output bit ok);
        string path;
        int loaded;
        path = {case_dir, "/", name};
        for (int i = 0; i < count; i++) begin
            load_low[i] = 32'h0000_0000;
            load_high[i] = 32'hFFFF_FFFF;
        end
        $readmemh(path, load_low, 0, count - 1);
        $readmemh(path, load_high, 0, count - 1);
        loaded = count;
        for (int i = 0; i < count; i++)
            if (load_low[i] !== load_high[i]) begin
                loaded = i;
                break;
            end
        ok = loaded == count;
        if (!ok)
            fail($sformatf("case file %s missing or short: %0d of %0d lines read", path, loaded, count));
    endtask

    task automatic load_cases();
        bit ok;
        bit all_ok;
        load_case("weights.hex", WEIGHT_WORDS, ok);
        all_ok = ok;
        for (int i = 0; i < WEIGHT_WORDS; i++) weights[i] = load_low[i];
        load_case("main_bursts.hex", FILE_BURSTS * BURST_LINES, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * BURST_LINES; i++) bursts[i] = load_low[i];
        load_case("main_expect_g16.hex", FILE_BURSTS * SOFT_BEATS, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * SOFT_BEATS; i++) expect_g16[i] = load_low[i];
        load_case("main_expect_g40.hex", FILE_BURSTS * SOFT_BEATS, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * SOFT_BEATS; i++) expect_g40[i] = load_low[i];
        load_case("tb_power_bursts.hex", POWER_BURSTS * BURST_LINES, ok);
        all_ok &= ok;
        for (int i = 0; i < POWER_BURSTS * BURST_LINES; i++) bursts[FILE_BURSTS * BURST_LINES + i] = load_low[i];
        load_case("tb_power_expect_g16.hex", POWER_BURSTS * SOFT_BEATS, ok);
        all_ok &= ok;
        for (int i = 0; i < POWER_BURSTS * SOFT_BEATS; i++) expect_g16[FILE_BURSTS * SOFT_BEATS + i] = load_low[i];
        load_case("tb_power_expect_g40.hex", POWER_BURSTS * SOFT_BEATS, ok);
        all_ok &= ok;
        for (int i = 0; i < POWER_BURSTS * SOFT_BEATS; i++) expect_g40[FILE_BURSTS * SOFT_BEATS + i] = load_low[i];
        load_case("tb_last_burst.hex", ALL_BURSTS, ok);
        all_ok &= ok;
        for (int i = 0; i < ALL_BURSTS; i++) last_burst_values[i] = load_low[i];
        if (!all_ok)
            fatal("case files could not be read");
    endtask

    function automatic logic [3:0] pair_of(int burst);
        return bursts[burst * BURST_LINES][3:0];
    endfunction

    function automatic logic [31:0] sample_of(int burst, int beat);
        return bursts[burst * BURST_LINES + 1 + beat % SAMPLES];
    endfunction

    function automatic logic [31:0] soft_of(int burst, int beat, int gain);
        return gain == 40 ? expect_g40[burst * SOFT_BEATS + beat] : expect_g16[burst * SOFT_BEATS + beat];
    endfunction

    // Bursts offered at the sample port
    typedef struct {
        int          burst;
        logic [9:0]  tag;
        int          beats;
        int          tlast_at;
        int          gap_percent;
        int          pause_after;
        int          pause_cycles;
        longint      not_before;
        int          reset_at;
        int          reset_ps;
        int          first_wait;
        int          stall_at;
        int          stall_len;
        bit          may_truncate;
        bit          must_truncate;
    } item_t;

    // Soft bursts the scoreboard waits for
    typedef struct {
        int          burst;
        logic [9:0]  tag;
        int          gain;
        int          first_wait;
        int          stall_at;
        int          stall_len;
        bit          may_truncate;
        bit          must_truncate;
        longint      tlast_cycle;
        bit          full_rate;
    } expect_t;

    int tags_issued = 0;
    int current_gain = 16;

    // A whole burst at full rate, soft beats taken at once
    item_t plain_item = '{burst: 0, tag: '0, beats: SAMPLES, tlast_at: SAMPLES, gap_percent: 0, pause_after: 0,
                          pause_cycles: 0, not_before: 0, reset_at: 0, reset_ps: 0, first_wait: 0, stall_at: -1,
                          stall_len: 0, may_truncate: 1'b0, must_truncate: 1'b0};

    function automatic item_t make_item(int burst);
        item_t item;
        item = plain_item;
        item.burst = burst % FILE_BURSTS;
        item.tag = 10'((tags_issued * 389 + 77) % 1024);
        tags_issued++;
        return item;
    endfunction

    item_t source_queue[$];
    item_t source_item;
    bit source_busy = 1'b0;
    bit source_offer = 1'b0;
    bit source_paused = 1'b0;
    int source_sent = 0;
    int source_pause_left = 0;
    int items_completed = 0;

    // Intake model: which offered beats make a burst, which are dropped
    bit intake_discard = 1'b1;
    int intake_count = 0;
    bit intake_clean = 1'b0;
    item_t intake_item;
    longint intake_first_cycle = 0;
    int model_drops = 0;
    int model_valid = 0;
    expect_t expect_queue[$];

    function automatic void push_expect(item_t item);
        expect_t entry;
        entry.burst = item.burst;
        entry.tag = item.tag;
        entry.gain = current_gain;
        entry.first_wait = item.first_wait;
        entry.stall_at = item.stall_at;
        entry.stall_len = item.stall_len;
        entry.may_truncate = item.may_truncate;
        entry.must_truncate = item.must_truncate;
        entry.tlast_cycle = clk_cycle;
        entry.full_rate = clk_cycle - intake_first_cycle == SAMPLES - 1;
        expect_queue.push_back(entry);
        model_valid++;
    endfunction

    function automatic void intake_beat(item_t item, int beat, bit last);
        if (intake_discard) begin
            if (last) begin
                intake_discard = 1'b0;
                intake_count = 0;
            end
            return;
        end
        if (intake_count == 0) begin
            intake_item = item;
            intake_clean = beat == 0;
            intake_first_cycle = clk_cycle;
        end
        intake_count++;
        if (last) begin
            if (intake_count == SAMPLES) begin
                if (!intake_clean || item.beats != SAMPLES || item.tag != intake_item.tag)
                    fail("bench stimulus error: a framed burst is not one whole case burst");
                else
                    push_expect(item);
            end else if (model_drops < 16'hFFFF) begin
                model_drops++;
            end
            intake_count = 0;
        end else if (intake_count == SAMPLES) begin
            if (model_drops < 16'hFFFF) model_drops++;
            intake_discard = 1'b1;
            intake_count = 0;
        end
    endfunction

    function automatic void source_sample();
        if (source_offer && s_axis_tready === 1'b1) begin
            if (rst_n !== 1'b1) begin
                intake_discard = 1'b1;
                intake_count = 0;
            end else begin
                intake_beat(source_item, source_sent, s_axis_tlast);
            end
            source_sent++;
            source_offer = 1'b0;
            if (source_sent == source_item.beats) begin
                source_busy = 1'b0;
                items_completed++;
            end
        end
    endfunction

    task automatic source_drive();
        logic [31:0] junk;
        if (source_offer) return;
        if (!source_busy && source_queue.size() > 0 && clk_cycle >= source_queue[0].not_before) begin
            source_item = source_queue.pop_front();
            source_busy = 1'b1;
            source_paused = 1'b0;
            source_sent = 0;
            source_pause_left = 0;
        end
        junk = random32();
        if (source_busy && !source_paused && source_item.pause_after > 0
            && source_sent == source_item.pause_after) begin
            source_paused = 1'b1;
            source_pause_left = source_item.pause_cycles;
        end
        if (!source_busy || source_pause_left > 0 || chance(source_item.gap_percent)) begin
            if (source_pause_left > 0) source_pause_left--;
            s_axis_tvalid = 1'b0;
            s_axis_tdata = junk;
            s_axis_tuser = junk[29:16];
            s_axis_tlast = junk[31];
            return;
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata = (sample_of(source_item.burst, source_sent) & 32'h0FFF_0FFF) | (junk & 32'hF000_F000);
        s_axis_tuser = source_sent == 0 ? {source_item.tag, pair_of(source_item.burst)} : junk[29:16];
        s_axis_tlast = source_sent + 1 == source_item.tlast_at;
        source_offer = 1'b1;
        if (source_item.reset_at == source_sent + 1)
            start_core_reset(source_item.reset_ps);
    endtask

    function automatic void send(item_t item);
        source_queue.push_back(item);
    endfunction

    task automatic send_burst(int burst);
        send(make_item(burst));
    endtask

    // Burst of the residual-power files
    function automatic item_t make_power_item(int index);
        item_t item;
        item = make_item(0);
        item.burst = FILE_BURSTS + index % POWER_BURSTS;
        return item;
    endfunction

    // Soft stream scoreboard and sink
    int sink_beat = 0;
    int sink_first_waited = 0;
    bit sink_first_seen = 1'b0;
    longint previous_first_valid = -1;
    bit ready_steady = 1'b1;
    int timed_bursts = 0;
    int sink_hold_left = 0;
    int sink_stall_left = 0;
    bit sink_stalling = 1'b0;
    bit sink_stall_done = 1'b0;
    int sink_hold_after_tlast = 0;
    int sink_gap_percent = 0;
    bit sink_force_low = 1'b0;
    int sink_reset_at_beat = -1;
    int sink_reset_ps = 0;
    bit sink_reset_request = 1'b0;
    longint tlast_cycles[$];
    int received_bursts = 0;
    int bursts_since_reset = 0;
    int truncated_bursts = 0;
    int received_beats = 0;
    bit previous_valid = 1'b0;
    bit previous_ready = 1'b0;
    logic [31:0] previous_data;
    logic [9:0] previous_user;
    logic previous_last;

    function automatic void check_soft_beat();
        expect_t entry;
        logic [31:0] expected;
        bit expected_last;
        received_beats++;
        if (expect_queue.size() == 0) begin
            fail($sformatf("soft beat with no burst outstanding: tdata %h tuser %h tlast %b",
                           m_axis_tdata, m_axis_tuser, m_axis_tlast));
            return;
        end
        entry = expect_queue[0];
        if (sink_beat >= SOFT_BEATS) begin
            fail($sformatf("burst tag %h: beat %0d beyond the last, tlast %b", entry.tag, sink_beat, m_axis_tlast));
        end else begin
            expected = soft_of(entry.burst, sink_beat, entry.gain);
            if (m_axis_tdata !== expected)
                fail($sformatf("burst %0d tag %h beat %0d gain %0d: tdata expected %h, seen %h",
                               entry.burst, entry.tag, sink_beat, entry.gain, expected, m_axis_tdata));
        end
        if (m_axis_tuser !== entry.tag)
            fail($sformatf("burst %0d beat %0d: tuser expected %h, seen %h",
                           entry.burst, sink_beat, entry.tag, m_axis_tuser));
        expected_last = sink_beat == SOFT_BEATS - 1;
        if (m_axis_tlast !== expected_last && !(m_axis_tlast === 1'b1 && entry.may_truncate))
            fail($sformatf("burst %0d tag %h beat %0d: tlast expected %b, seen %b",
                           entry.burst, entry.tag, sink_beat, expected_last, m_axis_tlast));
        sink_beat++;
        if (m_axis_tlast === 1'b1) begin
            if (sink_beat < SOFT_BEATS) begin
                truncated_bursts++;
                if (entry.stall_at >= 0 && sink_beat < entry.stall_at + OUTPUT_BUFFER)
                    fail($sformatf("burst tag %h cut at %0d beats, the stall began after %0d, so the %0d-beat buffer lost beats",
                                   entry.tag, sink_beat, entry.stall_at, OUTPUT_BUFFER));
            end else if (entry.must_truncate) begin
                fail($sformatf("burst tag %h: all %0d beats arrived although the stall overflows the buffer",
                               entry.tag, SOFT_BEATS));
            end
            void'(expect_queue.pop_front());
            tlast_cycles.push_back(clk_cycle);
            received_bursts++;
            bursts_since_reset++;
            sink_beat = 0;
            sink_first_waited = 0;
            sink_first_seen = 1'b0;
            sink_stall_done = 1'b0;
            sink_stalling = 1'b0;
            sink_hold_left = sink_hold_after_tlast;
        end
        if (sink_reset_at_beat >= 0 && sink_beat == sink_reset_at_beat + 1) begin
            sink_reset_at_beat = -1;
            sink_reset_request = 1'b1;
        end
    endfunction

    // First soft beat of a burst that came in at full rate, with TREADY high
    // since the block was last empty
    function automatic void check_first_beat();
        expect_t entry;
        longint expected;
        entry = expect_queue[0];
        sink_first_seen = 1'b1;
        expected = entry.tlast_cycle + FIRST_BEAT_LATENCY;
        if (previous_first_valid >= 0 && previous_first_valid + FIRST_BEAT_SPACING > expected)
            expected = previous_first_valid + FIRST_BEAT_SPACING;
        if (entry.full_rate && ready_steady) begin
            timed_bursts++;
            if (clk_cycle != expected)
                fail($sformatf("burst %0d tag %h: first soft beat %0d cycles after TLAST in, expected %0d",
                               entry.burst, entry.tag, clk_cycle - entry.tlast_cycle, expected - entry.tlast_cycle));
        end
        previous_first_valid = clk_cycle;
    endfunction

    function automatic void sink_sample();
        if (rst_n !== 1'b1) begin
            sink_beat = 0;
            sink_first_waited = 0;
            sink_first_seen = 1'b0;
            previous_first_valid = -1;
            ready_steady = 1'b1;
            sink_stall_done = 1'b0;
            sink_stalling = 1'b0;
            sink_hold_left = 0;
            expect_queue.delete();
            intake_discard = 1'b1;
            intake_count = 0;
            model_drops = 0;
            bursts_since_reset = 0;
            current_gain = 16;
            previous_valid = 1'b0;
            return;
        end
        if (!judge_stream) return;
        if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
            fail($sformatf("stream handshake unknown after reset: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid,
                           s_axis_tready));
            return;
        end
        if (previous_valid && !previous_ready) begin
            if (m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid fell before the beat was accepted");
            else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last)
                fail($sformatf("soft beat changed while stalled: %h/%h/%b became %h/%h/%b",
                               previous_data, previous_user, previous_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end
        if (m_axis_tvalid === 1'b1 && sink_beat == 0 && !sink_first_seen && expect_queue.size() > 0)
            check_first_beat();
        if (expect_queue.size() == 0 && sink_beat == 0 && intake_count == 0 && m_axis_tvalid !== 1'b1)
            ready_steady = 1'b1;
        else if (m_axis_tready !== 1'b1)
            ready_steady = 1'b0;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            check_soft_beat();
        else if (m_axis_tvalid === 1'b1 && sink_beat == 0)
            sink_first_waited++;
        previous_valid = m_axis_tvalid === 1'b1;
        previous_ready = m_axis_tready;
        previous_data = m_axis_tdata;
        previous_user = m_axis_tuser;
        previous_last = m_axis_tlast;
    endfunction

    task automatic sink_drive();
        bit ready;
        ready = 1'b1;
        if (sink_reset_request) begin
            sink_reset_request = 1'b0;
            start_core_reset(sink_reset_ps);
        end
        if (sink_hold_left > 0) begin
            sink_hold_left--;
            ready = 1'b0;
        end
        if (expect_queue.size() > 0) begin
            if (sink_beat == 0 && sink_first_waited < expect_queue[0].first_wait)
                ready = 1'b0;
            if (sink_beat == expect_queue[0].stall_at && expect_queue[0].stall_len > 0 && !sink_stall_done) begin
                if (!sink_stalling) begin
                    sink_stalling = 1'b1;
                    sink_stall_left = expect_queue[0].stall_len;
                end
                ready = 1'b0;
                sink_stall_left--;
                if (sink_stall_left == 0) begin
                    sink_stalling = 1'b0;
                    sink_stall_done = 1'b1;
                end
            end
        end
        if (sink_gap_percent > 0 && chance(sink_gap_percent)) ready = 1'b0;
        if (sink_force_low) ready = 1'b0;
        m_axis_tready = ready;
    endtask

    // Reset behaviour of the stream ports
    int reset_low_samples = 0;
    int release_samples = -1;

    function automatic void reset_monitor();
        if (rst_n !== 1'b1) begin
            reset_low_samples++;
            release_samples = 0;
            if (clk_cycle > 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
                fail($sformatf("rst_n low but s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
            return;
        end
        reset_low_samples = 0;
        if (release_samples >= 0) begin
            release_samples++;
            if (s_axis_tready === 1'b1) begin
                release_samples = -1;
            end else if (release_samples >= 5) begin
                fail("s_axis_tready did not rise within 4 clk cycles of rst_n rising");
                release_samples = -1;
            end
        end
    endfunction

    initial begin : stream_process
        forever begin
            @(clk_sample);
            reset_monitor();
            source_sample();
            sink_sample();
            @(clk_drive);
            source_drive();
            sink_drive();
        end
    end

    function automatic bit stream_quiet();
        return source_queue.size() == 0 && !source_busy && !source_offer
            && expect_queue.size() == 0 && sink_beat == 0;
    endfunction

    task automatic wait_quiet(int limit_cycles);
        int cycles;
        cycles = 0;
        while (!stream_quiet()) begin
            @(clk_drive);
            cycles++;
            if (cycles > limit_cycles) begin
                fail($sformatf("stream not finished after %0d cycles: %0d items queued, %0d bursts outstanding, beat %0d",
                               limit_cycles, source_queue.size(), expect_queue.size(), sink_beat));
                return;
            end
        end
        wait_clk(8);
    endtask

    task automatic wait_source_beats(int beats);
        while (!(source_busy && source_sent >= beats)) @(clk_drive);
    endtask

    task automatic wait_received(int count);
        while (received_bursts < count) @(clk_drive);
    endtask

    // AHB master. Transfers in ahb_list are run back to back, each address
    // phase overlapping the previous data phase.
    localparam logic [1:0] CHECK_NONE = 2'd0;
    localparam logic [1:0] CHECK_OKAY = 2'd1;
    localparam logic [1:0] CHECK_DATA = 2'd2;
    localparam logic [1:0] CHECK_ERROR = 2'd3;

    typedef struct {
        bit          select;
        logic [1:0]  trans;
        bit          write;
        logic [13:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        int          hold;
        bit          done;
        bit          aborted;
        bit          error;
        bit          bad_shape;
        logic [31:0] rdata;
        int          waits;
        logic [1:0]  check;
        logic [31:0] expected;
    } ahb_t;

    ahb_t ahb_list[$];
    string ahb_label[$];
    bit ahb_start_now = 1'b0;

    ahb_t plain_transfer = '{select: 1'b1, trans: HTRANS_NONSEQ, write: 1'b0, addr: '0, size: 3'd2, wdata: '0,
                             hold: 0, done: 1'b0, aborted: 1'b0, error: 1'b0, bad_shape: 1'b0, rdata: '0,
                             waits: 0, check: CHECK_NONE, expected: '0};

    function automatic ahb_t transfer(bit write, logic [13:0] addr, logic [31:0] wdata = '0,
                                      logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ);
        ahb_t t;
        t = plain_transfer;
        t.trans = trans;
        t.write = write;
        t.addr = addr;
        t.size = size;
        t.wdata = wdata;
        return t;
    endfunction

    function automatic string response_name(ahb_t t);
        return !t.done ? "no response" : t.error ? "ERROR" : "OKAY";
    endfunction

    // Every list is judged here, once, so that the many call sites stay small
    function automatic void ahb_judge();
        foreach (ahb_list[i]) begin
            ahb_t t;
            string label;
            t = ahb_list[i];
            label = ahb_label.size() == 0 ? "AHB list" : i < ahb_label.size() ? ahb_label[i] : ahb_label[0];
            if (t.bad_shape)
                fail($sformatf("%s: AHB %s %h: response violates the OKAY or two-cycle ERROR shape", label,
                               t.write ? "write" : "read", t.addr));
            case (t.check)
                CHECK_OKAY:
                    if (!t.done || t.error)
                        fail($sformatf("%s: AHB %s %h expected OKAY, got %s", label, t.write ? "write" : "read",
                                       t.addr, response_name(t)));
                CHECK_DATA:
                    if (!t.done || t.error)
                        fail($sformatf("%s: AHB read %h expected OKAY, got %s", label, t.addr, response_name(t)));
                    else if (t.rdata !== t.expected)
                        fail($sformatf("%s (%h): expected %h, read %h", label, t.addr, t.expected, t.rdata));
                CHECK_ERROR:
                    if (!t.done || !t.error)
                        fail($sformatf("%s: AHB %s %h size %0d expected ERROR, got %s", label,
                                       t.write ? "write" : "read", t.addr, t.size, response_name(t)));
                default: ;
            endcase
        end
    endfunction

    function automatic void ahb_present(int index);
        logic [31:0] junk;
        junk = random32();
        if (index < 0) begin
            hsel = 1'b0;
            htrans = junk[31:29] == 3'd0 ? HTRANS_NONSEQ : HTRANS_IDLE;
            haddr = junk[13:0];
            hwrite = junk[14];
            hsize = junk[17:15] ^ junk[20:18] ^ junk[23:21] ^ junk[26:24] ^ {1'b0, junk[28:27]};
        end else begin
            hsel = ahb_list[index].select;
            htrans = ahb_list[index].trans;
            haddr = ahb_list[index].addr;
            hwrite = ahb_list[index].write;
            hsize = ahb_list[index].size;
        end
    endfunction

    task automatic ahb_serve();
        int addr_index;
        int data_index;
        int next_index;
        int hold_left;
        int idle_waits;
        bit error_first;
        bit ready;

        if (ahb_list.size() == 0) return;
        ahb_present(0);
        addr_index = 0;
        next_index = 1;
        data_index = -1;
        hold_left = ahb_list[0].hold;
        hready_hold = hold_left > 0;
        error_first = 1'b0;
        idle_waits = 0;
        forever begin
            @(hclk_sample);
            if (hresetn !== 1'b1) begin
                foreach (ahb_list[i])
                    if (!ahb_list[i].done) ahb_list[i].aborted = 1'b1;
                @(hclk_drive);
                ahb_present(-1);
                hready_hold = 1'b0;
                hwdata = random32();
                return;
            end
            ready = hready === 1'b1;
            if (data_index >= 0) begin
                if (!ready) begin
                    ahb_list[data_index].waits++;
                    if (hready !== 1'b0 || (hresp !== 1'b0 && hresp !== 1'b1))
                        ahb_list[data_index].bad_shape = 1'b1;
                    if (hresp === 1'b1) begin
                        if (error_first) ahb_list[data_index].bad_shape = 1'b1;
                        error_first = 1'b1;
                    end else if (error_first) begin
                        ahb_list[data_index].bad_shape = 1'b1;
                    end
                    if (ahb_list[data_index].waits > AHB_WAIT_LIMIT) begin
                        fail($sformatf("AHB transfer to %h held for %0d cycles", ahb_list[data_index].addr,
                                       AHB_WAIT_LIMIT));
                        foreach (ahb_list[i])
                            if (!ahb_list[i].done) ahb_list[i].aborted = 1'b1;
                        @(hclk_drive);
                        ahb_present(-1);
                        return;
                    end
                end else begin
                    ahb_list[data_index].done = 1'b1;
                    ahb_list[data_index].error = hresp === 1'b1;
                    ahb_list[data_index].rdata = hrdata;
                    if (hresp !== 1'b0 && hresp !== 1'b1) ahb_list[data_index].bad_shape = 1'b1;
                    if ((hresp === 1'b1) != error_first) ahb_list[data_index].bad_shape = 1'b1;
                    error_first = 1'b0;
                end
            end else if (!ready && hold_left == 0) begin
                idle_waits++;
                if (idle_waits > AHB_WAIT_LIMIT) begin
                    fail("hreadyout low with no transfer in its data phase");
                    @(hclk_drive);
                    ahb_present(-1);
                    return;
                end
            end
            @(hclk_drive);
            if (hold_left > 0) hold_left--;
            if (ready) begin
                data_index = addr_index;
                hwdata = data_index >= 0 && ahb_list[data_index].write ? ahb_list[data_index].wdata : random32();
                if (next_index < ahb_list.size()) begin
                    ahb_present(next_index);
                    addr_index = next_index;
                    next_index++;
                end else begin
                    ahb_present(-1);
                    addr_index = -1;
                end
                if (data_index < 0) break;
            end
            hready_hold = hold_left > 0;
        end
        hready_hold = 1'b0;
    endtask

    // The master runs in its own process; callers post a list and wait
    bit ahb_pending = 1'b0;
    event ahb_kick;
    event ahb_done;

    // A single transfer is described here and its outcome left in reply
    bit          single_pending = 1'b0;
    bit          single_write;
    logic [13:0] single_addr;
    logic [31:0] single_wdata;
    logic [2:0]  single_size;
    int          single_hold = 0;
    logic [1:0]  single_check;
    logic [31:0] single_expected;
    string       single_label;
    ahb_t        reply;

    initial begin : ahb_master
        forever begin
            @(hclk_drive or ahb_kick);
            if (ahb_pending) begin
                if (single_pending) begin
                    ahb_list.delete();
                    ahb_label.delete();
                    ahb_list.push_back(transfer(single_write, single_addr, single_wdata, single_size));
                    ahb_list[0].hold = single_hold;
                    ahb_list[0].check = single_check;
                    ahb_list[0].expected = single_expected;
                    ahb_label.push_back(single_label);
                end
                ahb_serve();
                ahb_judge();
                if (single_pending) begin
                    reply = ahb_list[0];
                    single_pending = 1'b0;
                    single_hold = 0;
                end
                ahb_pending = 1'b0;
                -> ahb_done;
            end
        end
    end

    // A list posted with ahb_start_now set starts in the current drive slot
    task automatic ahb_run();
        ahb_pending = 1'b1;
        if (ahb_start_now) begin
            ahb_start_now = 1'b0;
            -> ahb_kick;
        end
        while (ahb_pending) @(ahb_done);
    endtask

    task automatic ahb_xfer(bit write, logic [13:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] check,
                            logic [31:0] expected, string what);
        single_write = write;
        single_addr = addr;
        single_wdata = wdata;
        single_size = size;
        single_check = check;
        single_expected = expected;
        single_label = what;
        single_pending = 1'b1;
        ahb_run();
    endtask

    task automatic ahb_plain(bit write, logic [13:0] addr, logic [31:0] wdata = '0);
        ahb_xfer(write, addr, wdata, 3'd2, CHECK_NONE, '0, "");
    endtask

    task automatic write_ok(logic [13:0] addr, logic [31:0] data);
        ahb_xfer(1'b1, addr, data, 3'd2, CHECK_OKAY, '0, "register write");
    endtask

    task automatic read_ok(logic [13:0] addr, output logic [31:0] data);
        ahb_xfer(1'b0, addr, '0, 3'd2, CHECK_OKAY, '0, "register read");
        data = reply.rdata;
    endtask

    task automatic expect_read(logic [13:0] addr, logic [31:0] expected, string what);
        ahb_xfer(1'b0, addr, '0, 3'd2, CHECK_DATA, expected, what);
    endtask

    task automatic expect_error(string what, bit write, logic [13:0] addr, logic [31:0] wdata = '0,
                                logic [2:0] size = 3'd2);
        ahb_xfer(write, addr, wdata, size, CHECK_ERROR, '0, what);
    endtask

    // Weight window helpers
    function automatic logic [13:0] weight_addr(int pair, int word, int half);
        return 14'(512 * pair + 8 * word + 4 * half);
    endfunction

    function automatic int weight_index(int pair, int word, int half);
        return 128 * pair + 2 * word + half;
    endfunction

    task automatic load_weights();
        ahb_list.delete();
        ahb_label.delete();
        ahb_label.push_back("weight load");
        for (int i = 0; i < WEIGHT_WORDS; i++) begin
            ahb_list.push_back(transfer(1'b1, 14'(4 * i), weights[i]));
            ahb_list[i].check = CHECK_OKAY;
            shadow[i] = weights[i];
        end
        ahb_run();
    endtask

    task automatic check_weights(int first, int count, string what);
        ahb_list.delete();
        ahb_label.delete();
        for (int i = 0; i < count; i++) begin
            ahb_list.push_back(transfer(1'b0, 14'(4 * (first + i))));
            ahb_list[i].check = CHECK_DATA;
            ahb_list[i].expected = shadow[first + i];
            ahb_label.push_back(what);
        end
        ahb_run();
    endtask

    // A core transfer is answered with ERROR until the fabric side has seen
    // the core out of reset, so we poll a core register.
    task automatic wait_core_ready();
        for (int attempt = 0; attempt < 60; attempt++) begin
            ahb_plain(1'b0, ADDR_CTRL);
            if (reply.done && !reply.error) return;
            wait_hclk(4);
        end
        fail("core registers still answer ERROR long after rst_n rose");
    endtask

    task automatic set_gain(int gain);
        write_ok(ADDR_CTRL, 32'(gain));
        current_gain = gain;
    endtask

    task automatic check_counters(int drops, int overflows, int sent, logic [31:0] status, string what);
        expect_read(ADDR_FRAME_DROPS, 32'(drops), {what, ": FRAME_DROPS"});
        expect_read(ADDR_OVERFLOWS, 32'(overflows), {what, ": OVERFLOWS"});
        expect_read(ADDR_BURSTS, 32'(sent % 65536), {what, ": BURSTS"});
        expect_read(ADDR_STATUS, status, {what, ": STATUS"});
    endtask

    // Sends a single beat with TLAST when the intake is still discarding
    task automatic flush_intake();
        item_t item;
        wait_quiet(20000);
        if (intake_discard) begin
            item = make_item(0);
            item.beats = 1;
            item.tlast_at = 1;
            send(item);
            wait_quiet(1000);
        end
    endtask

    // Initial reset of both domains
    task automatic power_on_reset();
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_clk(40);
        @(clk_drive);
        rst_n = 1'b1;
        @(hclk_drive);
        hresetn = 1'b1;
        judge_stream = 1'b1;
        wait_hclk(4);
        wait_core_ready();
        expect_read(ADDR_ID, ID_VALUE, "ID");
        flush_intake();
    endtask

    // Helpers for the tests
    function automatic int burst_with_pair(logic [3:0] pair, int skip);
        for (int i = 0; i < FILE_BURSTS; i++) begin
            int burst;
            burst = (i + skip) % FILE_BURSTS;
            if (pair_of(burst) == pair) return burst;
        end
        return -1;
    endfunction

    function automatic logic [31:0] pattern(int seed);
        return 32'hA5C3_0000 ^ 32'(seed * 32'h9E37_79B1);
    endfunction

    task automatic send_normal(int count, int first, int gap_percent = 0);
        item_t item;
        for (int i = 0; i < count; i++) begin
            item = make_item(first + i);
            item.gap_percent = gap_percent;
            send(item);
        end
    endtask

    task automatic check_recovery(int first, string what);
        flush_intake();
        send_normal(2, first);
        wait_quiet(4000);
        if (!stream_quiet()) fail({what, ": bursts after the reset did not all come out"});
        check_counters(model_drops, 0, bursts_since_reset, model_drops > 0 ? STATUS_FRAME_ERROR : 32'h0, what);
    endtask

    // Pair and nshift of the newest trellis
    task automatic check_last_burst(int burst, string what);
        logic [31:0] data;
        read_ok(ADDR_LAST_BURST, data);
        if (data !== last_burst_values[burst])
            fail($sformatf("%s: LAST_BURST %h, expected %h (burst %0d: pair %0d, nshift %0d)", what, data,
                           last_burst_values[burst], burst, last_burst_values[burst][11:8],
                           last_burst_values[burst][4:0]));
    endtask

    // Hold a fabric reset for exactly the minimum, from and to a drive slot
    task automatic fabric_reset_min();
        hresetn = 1'b0;
        repeat (RESET_MIN_PS / (2 * HCLK_HALF_PS)) @(hclk_drive);
        hresetn = 1'b1;
    endtask

    // Full-rate throughput, then a paced stretch
    task automatic test_workload();
        localparam int FULL_RATE = 24;
        localparam int PACED = 6;
        localparam int MEASURE_FROM = 2;
        localparam int MEASURE_TO = 20;
        item_t item;
        logic [31:0] status;
        longint start;
        real mean;

        load_weights();
        expect_read(ADDR_STATUS, 32'h0, "STATUS before traffic");
        send_normal(FULL_RATE, 0);
        wait_received(4);
        read_ok(ADDR_STATUS, status);
        if (status !== STATUS_BUSY)
            fail($sformatf("STATUS during full-rate traffic: expected BUSY only, read %h", status));
        wait_quiet(FULL_RATE * 800);

        if (tlast_cycles.size() <= MEASURE_TO) begin
            fail($sformatf("only %0d soft bursts for the throughput figure", tlast_cycles.size()));
        end else begin
            mean = real'(tlast_cycles[MEASURE_TO] - tlast_cycles[MEASURE_FROM]) / real'(MEASURE_TO - MEASURE_FROM);
            $display("FIGURE burst_pair_cycles %0d", int'(mean));
            if (mean > 600.0)
                fail($sformatf("sustained interval %0.1f cycles per burst exceeds 600", mean));
        end

        start = clk_cycle + 20;
        for (int i = 0; i < PACED; i++) begin
            item = make_item(FULL_RATE + i);
            item.not_before = start + 600 * i;
            send(item);
        end
        wait_quiet(PACED * 600 + 3000);

        check_counters(0, 0, FULL_RATE + PACED, 32'h0, "after the workload");
        check_last_burst(FULL_RATE + PACED - 1, "after the workload");
        write_ok(ADDR_BURSTS, 32'h0);
        expect_read(ADDR_BURSTS, 32'h0, "BURSTS after a write");
    endtask

    // Backpressure on both streams
    task automatic test_stalls();
        int holds[4] = '{0, 40, 100, 1000};
        int first_waits[3] = '{1, 2, 7};
        int offsets[3] = '{0, 5, 13};
        int stall_at[6] = '{1, 2, 14, 29, 56, 57};
        int stall_len[6] = '{1, 2, 7, 7, 2, 7};
        int next;
        item_t item;

        load_weights();
        next = 0;

        note("TVALID and TREADY gaps");
        sink_gap_percent = 30;
        send_normal(4, next, 35);
        next += 4;
        wait_quiet(10000);
        sink_gap_percent = 0;

        foreach (holds[i]) begin
            note($sformatf("TREADY low for %0d cycles after each TLAST", holds[i]));
            sink_hold_after_tlast = holds[i];
            send_normal(3, next);
            next += 3;
            wait_quiet(3 * (800 + holds[i]));
        end

        foreach (offsets[j]) begin
            note($sformatf("first-beat holds after a %0d-cycle gap", offsets[j]));
            sink_hold_after_tlast = offsets[j];
            foreach (first_waits[i]) begin
                item = make_item(next++);
                item.first_wait = first_waits[i];
                send(item);
            end
            wait_quiet(4000);
        end
        sink_hold_after_tlast = 0;

        note("short TREADY stalls inside a burst");
        foreach (stall_at[i]) begin
            item = make_item(next++);
            item.stall_at = stall_at[i];
            item.stall_len = stall_len[i];
            item.first_wait = i % 3;
            send(item);
        end
        wait_quiet(6000);

        if (truncated_bursts != 0)
            fail($sformatf("%0d bursts cut short without an overflowing stall", truncated_bursts));
        check_counters(0, 0, received_bursts, 32'h0, "after the stalls");
    endtask

    // Output buffer overflow
    task automatic test_overflow();
        item_t item;

        load_weights();

        note("stall after the first beat");
        send_burst(0);
        item = make_item(1);
        item.stall_at = 1;
        item.stall_len = 400;
        item.may_truncate = 1'b1;
        item.must_truncate = 1'b1;
        send(item);
        send_burst(2);
        wait_quiet(6000);
        if (truncated_bursts != 1)
            fail($sformatf("expected one burst cut short, saw %0d", truncated_bursts));
        expect_read(ADDR_STATUS, STATUS_OVERFLOW, "STATUS after an overflow");
        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS after an overflow");
        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS read again");
        write_ok(ADDR_STATUS, STATUS_FRAME_ERROR);
        expect_read(ADDR_STATUS, STATUS_OVERFLOW, "STATUS after writing 1 to FRAME_ERROR only");
        write_ok(ADDR_STATUS, STATUS_OVERFLOW);
        expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing OVERFLOW");
        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS after clearing the flag");
        write_ok(ADDR_OVERFLOWS, 32'h0000_1234);
        expect_read(ADDR_OVERFLOWS, 32'h0, "OVERFLOWS after a write");

        note("stall in mid-burst, stalls that fit, a long first-beat hold");
        item = make_item(3);
        item.stall_at = 20;
        item.stall_len = 300;
        item.may_truncate = 1'b1;
        item.must_truncate = 1'b1;
        send(item);
        item = make_item(4);
        item.stall_at = SOFT_BEATS - 13;
        item.stall_len = 200;
        send(item);
        item = make_item(5);
        item.first_wait = 500;
        send(item);
        send_normal(2, 6);
        item = make_item(8);
        item.stall_at = 33;
        item.stall_len = 1000;
        item.may_truncate = 1'b1;
        item.must_truncate = 1'b1;
        send(item);
        send_normal(2, 9);
        wait_quiet(12000);
        if (truncated_bursts != 3)
            fail($sformatf("expected three bursts cut short in all, saw %0d", truncated_bursts));
        check_counters(0, 2, received_bursts, STATUS_OVERFLOW, "after the overflows");
    endtask

    // Input framing errors and a source pause
    task automatic test_framing();
        item_t item;
        int lengths[6] = '{155, 157, 600, 1, 100, 87};
        int normal;
        logic [31:0] status;

        load_weights();
        normal = 0;
        send_burst(normal++);
        foreach (lengths[i]) begin
            item = make_item(10 + i);
            item.beats = lengths[i];
            item.tlast_at = lengths[i];
            item.gap_percent = i == 2 ? 10 : 0;
            send(item);
            send_burst(normal++);
        end
        wait_quiet(20000);
        if (model_drops != 6)
            fail($sformatf("bench intake model counted %0d drops, expected 6", model_drops));
        check_counters(6, 0, normal, STATUS_FRAME_ERROR, "after the framing errors");
        expect_read(ADDR_FRAME_DROPS, 32'd6, "FRAME_DROPS read again");
        write_ok(ADDR_STATUS, STATUS_OVERFLOW);
        expect_read(ADDR_STATUS, STATUS_FRAME_ERROR, "STATUS after writing 1 to OVERFLOW only");
        write_ok(ADDR_STATUS, STATUS_FRAME_ERROR);
        expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing FRAME_ERROR");
        write_ok(ADDR_FRAME_DROPS, 32'hFFFF_FFFF);
        expect_read(ADDR_FRAME_DROPS, 32'h0, "FRAME_DROPS after a write");

        note("source pause of 600 cycles after sample 86");
        item = make_item(20);
        item.pause_after = 87;
        item.pause_cycles = 600;
        send(item);
        send_burst(21);
        wait_source_beats(87);
        wait_clk(300);
        read_ok(ADDR_STATUS, status);
        if (status !== STATUS_BUSY)
            fail($sformatf("STATUS during the source pause: expected BUSY only, read %h", status));
        wait_quiet(4000);

        note("pause after sample 86 with the next burst's estimation behind it");
        item = make_item(22);
        item.pause_after = 87;
        item.pause_cycles = 600;
        item.gap_percent = 20;
        send(item);
        item = make_item(23);
        item.pause_after = 120;
        item.pause_cycles = 50;
        send(item);
        send_burst(24);
        wait_quiet(6000);

        note("drop after the clear");
        item = make_item(25);
        item.beats = 10;
        item.tlast_at = 10;
        send(item);
        send_burst(26);
        wait_quiet(3000);
        check_counters(1, 0, normal + 6, STATUS_FRAME_ERROR, "after a further drop");

        // Both drops come after the estimation has started
        note("drop at beat 120 after a pause that outlasts its estimation, the next burst after an idle");
        item = make_item(27);
        item.beats = 120;
        item.tlast_at = 120;
        item.pause_after = 100;
        item.pause_cycles = 400;
        send(item);
        wait_quiet(1000);
        wait_clk(400);
        send_burst(28);
        wait_quiet(3000);
        note("no TLAST on beat 155 and 90 beats more, the next burst at once");
        item = make_item(29);
        item.beats = SAMPLES + 91;
        item.tlast_at = SAMPLES + 91;
        send(item);
        send_burst(30);
        wait_quiet(3000);
        check_counters(3, 0, normal + 8, STATUS_FRAME_ERROR, "after the drops behind an estimation");
    endtask

    // Soft gain
    task automatic test_gain();
        item_t item;

        load_weights();
        set_gain(40);
        expect_read(ADDR_CTRL, 32'd40, "CTRL");
        sink_gap_percent = 20;
        for (int i = 0; i < 8; i++) begin
            item = make_item(i);
            item.gap_percent = i % 2 == 0 ? 0 : 25;
            send(item);
        end
        wait_quiet(10000);
        sink_gap_percent = 0;
        set_gain(16);
        send_normal(2, 8);
        wait_quiet(3000);
        set_gain(40);
        send_normal(2, 10);
        wait_quiet(3000);
        check_counters(0, 0, 12, 32'h0, "after the gain runs");

        note("residual power on a power of two, one burst at a time");
        set_gain(16);
        for (int i = 0; i < POWER_BURSTS; i++) begin
            send(make_power_item(i));
            wait_quiet(3000);
            check_last_burst(FILE_BURSTS + i, "residual power on a power of two");
        end
        note("the same at full rate");
        set_gain(40);
        for (int i = 0; i < POWER_BURSTS; i++) send(make_power_item(i));
        wait_quiet(POWER_BURSTS * 800);
        check_last_burst(ALL_BURSTS - 1, "residual power at full rate");
        check_counters(0, 0, 12 + 2 * POWER_BURSTS, 32'h0, "after the residual-power bursts");
    endtask

    // AHB-Lite slave and registers
    task automatic test_ahb();
        logic [13:0] registers[8] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_DROPS, ADDR_OVERFLOWS,
                                      ADDR_BURSTS, ADDR_LAST_BURST, ADDR_CONFIG};
        logic [31:0] resets[8] = '{ID_VALUE, CTRL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'(DEFAULT_LANES)};
        logic [13:0] unmapped[6] = '{14'h2020, 14'h2024, 14'h2040, 14'h2100, 14'h3000, 14'h3FFC};
        logic [2:0] sizes[7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
        logic [13:0] targets[4];
        ahb_t request;
        item_t item;
        logic [31:0] status;
        int burst;
        int second;
        int pair;

        note("reset values");
        foreach (registers[i]) begin
            expect_read(registers[i], resets[i], "reset value");
        end

        note("read-only registers and unlisted bits");
        write_ok(ADDR_ID, 32'hFFFF_FFFF);
        expect_read(ADDR_ID, ID_VALUE, "ID after a write");
        write_ok(ADDR_CONFIG, 32'h0);
        expect_read(ADDR_CONFIG, 32'(DEFAULT_LANES), "CONFIG after a write");
        write_ok(ADDR_LAST_BURST, 32'hFFFF_FFFF);
        expect_read(ADDR_LAST_BURST, 32'h0, "LAST_BURST after a write");
        write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
        expect_read(ADDR_CTRL, 32'h0000_00FF, "CTRL after writing all ones");
        write_ok(ADDR_CTRL, 32'h5A5A_5AA5);
        expect_read(ADDR_CTRL, 32'h0000_00A5, "CTRL after writing a5");
        write_ok(ADDR_CTRL, CTRL_RESET);
        write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_read(ADDR_STATUS, 32'h0, "STATUS after writing all ones");
        foreach (registers[i]) begin
            if (registers[i] inside {ADDR_FRAME_DROPS, ADDR_OVERFLOWS, ADDR_BURSTS}) begin
                write_ok(registers[i], 32'hFFFF_FFFF);
                expect_read(registers[i], 32'h0, "counter after a write");
            end
        end

        note("unmapped addresses");
        foreach (unmapped[i]) begin
            expect_error("unmapped read", 1'b0, unmapped[i]);
            expect_error("unmapped write", 1'b1, unmapped[i], 32'hFFFF_FFFF);
        end

        load_weights();
        targets = '{ADDR_ID, ADDR_CTRL, weight_addr(3, 60, 0), 14'h2020};

        note("wrong sizes and unaligned addresses");
        for (int i = 0; i < $size(sizes) * $size(targets); i++) begin
            int s;
            int t;
            s = i / $size(targets);
            t = i % $size(targets);
            expect_error("wrong-size read", 1'b0, targets[t], '0, sizes[s]);
            expect_error("wrong-size write", 1'b1, targets[t], 32'h0000_0077, sizes[s]);
        end
        for (int i = 0; i < 3 * $size(targets); i++) begin
            int offset;
            int t;
            offset = 1 + i / $size(targets);
            t = i % $size(targets);
            expect_error("unaligned read", 1'b0, targets[t] | 14'(offset));
            expect_error("unaligned write", 1'b1, targets[t] | 14'(offset), 32'h0000_0077);
        end
        expect_error("halfword write to STATUS", 1'b1, ADDR_STATUS | 14'd2, 32'hFFFF_FFFF, 3'd1);
        expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after refused writes");
        check_weights(weight_index(3, 60, 0), 2, "weight after refused writes");

        note("IDLE, BUSY, unselected and held address phases");
        ahb_list.delete();
        ahb_label.delete();
        request = transfer(1'b1, ADDR_CTRL, 32'h55, 3'd2, HTRANS_IDLE);
        ahb_list.push_back(request);
        request = transfer(1'b1, ADDR_CTRL, 32'h66, 3'd2, HTRANS_BUSY);
        ahb_list.push_back(request);
        request = transfer(1'b0, ADDR_CTRL, '0, 3'd2, HTRANS_BUSY);
        ahb_list.push_back(request);
        request = transfer(1'b1, ADDR_CTRL, 32'h77, 3'd2, HTRANS_NONSEQ);
        request.select = 1'b0;
        ahb_list.push_back(request);
        request = transfer(1'b0, 14'h3000, '0, 3'd2, HTRANS_IDLE);
        ahb_list.push_back(request);
        ahb_run();
        foreach (ahb_list[i])
            if (ahb_list[i].select && (!ahb_list[i].done || ahb_list[i].error || ahb_list[i].waits != 0))
                fail($sformatf("%s transfer %0d: expected a zero-wait OKAY, got %s with %0d wait states",
                               ahb_list[i].trans == HTRANS_IDLE ? "IDLE" : "BUSY", i,
                               ahb_list[i].error ? "ERROR" : "OKAY", ahb_list[i].waits));
        expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY and unselected writes");
        single_hold = 3;
        write_ok(ADDR_CTRL, 32'h3C);
        expect_read(ADDR_CTRL, 32'h3C, "CTRL written behind a held address phase");

        note("back-to-back transfers");
        ahb_list.delete();
        ahb_label.delete();
        ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h21));
        ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
        ahb_list.push_back(transfer(1'b0, ADDR_ID));
        ahb_list.push_back(transfer(1'b1, ADDR_CTRL, 32'h0, 3'd0));
        ahb_list.push_back(transfer(1'b0, ADDR_CONFIG));
        ahb_list.push_back(transfer(1'b1, weight_addr(5, 57, 1), 32'h1357_9BDF));
        ahb_list.push_back(transfer(1'b0, weight_addr(5, 57, 1)));
        ahb_list.push_back(transfer(1'b0, 14'h2030));
        ahb_list.push_back(transfer(1'b1, ADDR_CTRL, CTRL_RESET));
        ahb_list.push_back(transfer(1'b0, ADDR_CTRL));
        ahb_run();
        shadow[weight_index(5, 57, 1)] = 32'h1357_9BDF;
        if (ahb_list[1].error || ahb_list[1].rdata !== 32'h21) fail("read after write to CTRL did not return the written value");
        if (ahb_list[2].error || ahb_list[2].rdata !== ID_VALUE) fail("back-to-back ID read");
        if (!ahb_list[3].error) fail("byte write in a back-to-back sequence: expected ERROR");
        if (ahb_list[4].error || ahb_list[4].rdata !== 32'(DEFAULT_LANES)) fail("CONFIG read behind an ERROR");
        if (ahb_list[6].error || ahb_list[6].rdata !== 32'h1357_9BDF) fail("weight read after write did not return the written value");
        if (!ahb_list[7].error) fail("unmapped read in a back-to-back sequence: expected ERROR");
        if (ahb_list[9].error || ahb_list[9].rdata !== CTRL_RESET) fail("CTRL read at the end of the sequence");

        note("weight window map and halves");
        ahb_list.delete();
        ahb_label.delete();
        for (int i = 0; i < 256; i++) begin
            int index;
            index = weight_index(i / 16, 56 + (i / 2) % 8, i % 2);
            shadow[index] = pattern(index);
            ahb_list.push_back(transfer(1'b1, 14'(4 * index), shadow[index]));
        end
        ahb_run();
        foreach (ahb_list[i]) if (!ahb_list[i].done || ahb_list[i].error) fail("weight pattern write refused");
        check_weights(0, WEIGHT_WORDS, "weight window read-back");

        note("weight rewrite during an estimation");
        burst = 7;
        pair = int'(pair_of(burst));
        second = burst_with_pair(4'(pair), burst + 1);
        send_burst(burst);
        send_burst(second);
        wait_source_beats(87);
        ahb_list.delete();
        ahb_label.delete();
        for (int i = 0; i < 128; i++) begin
            int index;
            index = 128 * pair + (i < 2 ? 110 + i : i < 112 ? i - 2 : i);
            if (i >= 112) shadow[index] = ~pattern(index);
            ahb_list.push_back(transfer(1'b1, 14'(4 * index), i < 112 ? weights[index] : shadow[index]));
        end
        ahb_run();
        foreach (ahb_list[i]) if (!ahb_list[i].done || ahb_list[i].error) fail("weight rewrite refused");
        wait_quiet(4000);
        check_weights(128 * pair, 128, "pair rewritten during its estimation");

        note("W1C and write-clear with events, BUSY");
        item = make_item(3);
        item.beats = 3;
        item.tlast_at = 3;
        send(item);
        wait_quiet(1000);
        expect_read(ADDR_STATUS, STATUS_FRAME_ERROR, "STATUS after a drop");
        expect_read(ADDR_FRAME_DROPS, 32'h1, "FRAME_DROPS after a drop");
        expect_read(ADDR_FRAME_DROPS, 32'h1, "FRAME_DROPS read again");
        write_ok(ADDR_STATUS, 32'h0);
        expect_read(ADDR_STATUS, STATUS_FRAME_ERROR, "STATUS after writing 0");
        write_ok(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_BUSY);
        expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing FRAME_ERROR");
        write_ok(ADDR_FRAME_DROPS, 32'h0);
        expect_read(ADDR_FRAME_DROPS, 32'h0, "FRAME_DROPS after writing 0");
        item = make_item(4);
        item.pause_after = 40;
        item.pause_cycles = 2000;
        send(item);
        wait_source_beats(40);
        wait_clk(100);
        read_ok(ADDR_STATUS, status);
        if (status !== STATUS_BUSY) fail($sformatf("STATUS with a burst in the intake: expected BUSY only, read %h", status));
        wait_quiet(4000);
        expect_read(ADDR_STATUS, 32'h0, "STATUS when idle");
        expect_read(ADDR_BURSTS, 32'h3, "BURSTS");
        check_last_burst(4, "after the AHB run");
    endtask

    // Core reset alone
    task automatic test_reset_core();
        int beats[3] = '{1, 50, 156};
        item_t item;
        logic [31:0] data;
        logic [31:0] fresh;
        int index;
        int write_waits;
        int read_waits;
        int next;
        bit accepted;

        load_weights();
        next = 0;

        foreach (beats[i]) begin
            note($sformatf("rst_n at input beat %0d", beats[i]));
            send_normal(1, next++);
            item = make_item(next++);
            item.reset_at = beats[i];
            item.reset_ps = 150_000;
            send(item);
            send_normal(1, next++);
            wait_quiet(6000);
            check_recovery(next, "rst_n at an input beat");
            next += 2;
        end

        note("rst_n during output");
        sink_reset_at_beat = 20;
        sink_reset_ps = 150_000;
        send_normal(3, next);
        next += 3;
        wait_quiet(6000);
        if (sink_reset_at_beat >= 0) fail("no soft burst reached beat 20 for the reset during output");
        sink_reset_at_beat = -1;
        check_recovery(next, "rst_n during output");
        next += 2;

        note("core transfers while rst_n is low");
        write_ok(ADDR_CTRL, 32'h5A);
        index = weight_index(1, 60, 0);
        @(clk_drive);
        rst_n = 1'b0;
        wait_hclk(20);
        expect_error("CTRL read in core reset", 1'b0, ADDR_CTRL);
        expect_error("CTRL write in core reset", 1'b1, ADDR_CTRL, 32'h33);
        expect_error("weight read in core reset", 1'b0, weight_addr(1, 60, 0));
        expect_error("weight write in core reset", 1'b1, weight_addr(1, 60, 0), ~shadow[index]);
        expect_error("STATUS read in core reset", 1'b0, ADDR_STATUS);
        expect_read(ADDR_ID, ID_VALUE, "ID in core reset");
        expect_read(ADDR_CONFIG, 32'(DEFAULT_LANES), "CONFIG in core reset");

        note("an access on each port in the first cycle after rst_n rises");
        send_normal(1, next++);
        send_normal(1, next++);
        wait_clk(20);
        @(clk_drive);
        rst_n = 1'b1;
        ahb_plain(1'b1, ADDR_CTRL, 32'h22);
        accepted = reply.done && !reply.error;
        wait_core_ready();
        expect_read(ADDR_CTRL, accepted ? 32'h22 : CTRL_RESET,
                    accepted ? "CTRL after an OKAY write in the first cycle" : "CTRL after an ERROR write in the first cycle");
        set_gain(16);
        check_weights(index, 1, "weight written while in core reset");
        wait_quiet(6000);
        check_recovery(next, "first cycle after rst_n");
        next += 2;

        note("rst_n at its minimum length in mid-traffic");
        send_normal(4, next, 10);
        next += 4;
        wait_clk(500);
        @(clk_drive);
        start_core_reset(RESET_MIN_PS);
        wait_quiet(6000);
        check_recovery(next, "minimum rst_n");
        next += 2;

        note("rst_n in each cycle of a weight write");
        index = weight_index(2, 57, 0);
        shadow[index] = pattern(1000);
        ahb_plain(1'b1, weight_addr(2, 57, 0), shadow[index]);
        write_waits = reply.waits;
        for (int k = 0; k <= write_waits + 4; k++) begin
            int pair;
            int word;
            int half;
            pair = k % 16;
            word = 56 + (k / 16) % 8;
            half = (k / 4) % 2;
            index = weight_index(pair, word, half);
            fresh = pattern(2000 + k);
            fork
                ahb_plain(1'b1, weight_addr(pair, word, half), fresh);
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    @(clk_drive);
                    start_core_reset(RESET_MIN_PS);
                end
            join
            accepted = reply.done && !reply.error;
            wait_clk(30);
            wait_core_ready();
            read_ok(weight_addr(pair, word, half), data);
            if (accepted && data !== fresh)
                fail($sformatf("weight write answered OKAY with rst_n in cycle %0d, but read %h: old %h, written %h",
                               k, data, shadow[index], fresh));
            else if (data !== fresh && data !== shadow[index])
                fail($sformatf("weight under rst_n (cycle %0d): read %h, neither old %h nor new %h", k, data,
                               shadow[index], fresh));
            shadow[index] = data;
        end
        check_weights(0, WEIGHT_WORDS, "full read-back after rst_n during weight writes");

        note("rst_n in each cycle of a register read and a weight read");
        write_ok(ADDR_CTRL, 32'h5A);
        ahb_plain(1'b0, ADDR_CTRL);
        read_waits = reply.waits;
        for (int k = 0; k <= read_waits + 4; k++) begin
            write_ok(ADDR_CTRL, 32'h5A);
            fork
                ahb_plain(1'b0, ADDR_CTRL);
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    @(clk_drive);
                    start_core_reset(RESET_MIN_PS);
                end
            join
            if (reply.done && !reply.error && reply.rdata !== 32'h5A && reply.rdata !== CTRL_RESET)
                fail($sformatf("CTRL read under rst_n (cycle %0d): OKAY with %h", k, reply.rdata));
            wait_clk(30);
            wait_core_ready();
            index = weight_index(k % 16, k % 55, k % 2);
            fork
                ahb_plain(1'b0, weight_addr(k % 16, k % 55, k % 2));
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    @(clk_drive);
                    start_core_reset(RESET_MIN_PS);
                end
            join
            if (reply.done && !reply.error && reply.rdata !== shadow[index])
                fail($sformatf("weight read under rst_n (cycle %0d): OKAY with %h, expected %h", k, reply.rdata,
                               shadow[index]));
            wait_clk(30);
            wait_core_ready();
        end
        expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after the last core reset");
        check_recovery(next, "after the register reads");
        next += 2;
    endtask

    // Fabric reset alone
    task automatic test_reset_fabric();
        logic [31:0] data;
        logic [31:0] fresh;
        logic [31:0] third;
        int burst;
        int pair;
        int word;
        int half;
        int index;
        int estimate_waits;
        int read_waits;
        int sent;

        load_weights();
        set_gain(40);

        note("hresetn in mid-traffic");
        send_normal(8, 0, 5);
        sent = 8;
        wait_received(1);
        @(hclk_drive);
        fabric_reset_min();
        ahb_start_now = 1'b1;
        read_ok(ADDR_BURSTS, data);
        if (data < 1 || data > 8) fail($sformatf("BURSTS right after hresetn: %0d", data));
        wait_received(3);
        wait_clk(200);
        @(hclk_drive);
        hresetn = 1'b0;
        wait_hclk(100);
        hresetn = 1'b1;
        ahb_start_now = 1'b1;
        expect_read(ADDR_CTRL, 32'd40, "CTRL right after a long hresetn");
        for (int i = 0; i < 3; i++) begin
            wait_clk(150 + 97 * i);
            @(hclk_drive);
            fabric_reset_min();
            ahb_start_now = 1'b1;
            expect_read(ADDR_ID, ID_VALUE, "ID right after hresetn");
        end
        wait_quiet(10000);
        check_counters(0, 0, sent, 32'h0, "after hresetn in mid-traffic");
        expect_read(ADDR_CTRL, 32'd40, "CTRL after hresetn");

        note("weight write waiting out an estimation");
        burst = 11;
        pair = int'(pair_of(burst));
        index = weight_index(pair, 60, 0);
        send_burst(burst);
        sent++;
        wait_source_beats(87);
        shadow[index] = pattern(3000);
        ahb_plain(1'b1, weight_addr(pair, 60, 0), shadow[index]);
        estimate_waits = reply.waits;
        note($sformatf("weight write during an estimation took %0d wait states", estimate_waits));
        wait_quiet(4000);
        check_weights(index, 1, "weight written during an estimation");

        note("hresetn in each cycle of a weight write during an estimation");
        for (int k = 0; k <= estimate_waits + 4; k++) begin
            burst = (12 + k) % FILE_BURSTS;
            pair = int'(pair_of(burst));
            word = 56 + k % 8;
            half = (k / 8) % 2;
            index = weight_index(pair, word, half);
            fresh = pattern(4000 + k);
            third = pattern(5000 + k);
            send_burst(burst);
            sent++;
            wait_source_beats(87);
            fork
                ahb_plain(1'b1, weight_addr(pair, word, half), fresh);
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    fabric_reset_min();
                end
            join
            if (reply.done && reply.error)
                fail($sformatf("weight write before hresetn (cycle %0d) answered ERROR", k));
            ahb_start_now = 1'b1;
            write_ok(weight_addr(pair, word, half), third);
            read_ok(weight_addr(pair, word, half), data);
            if (data !== third)
                fail($sformatf("first write after hresetn (hresetn in cycle %0d): wrote %h, read %h (abandoned write %h, old %h)",
                               k, third, data, fresh, shadow[index]));
            shadow[index] = data;
            wait_quiet(4000);
        end

        note("hresetn in each cycle of a register read and a weight read");
        ahb_plain(1'b0, ADDR_CTRL);
        read_waits = reply.waits;
        for (int k = 0; k <= read_waits + 4; k++) begin
            fork
                ahb_plain(1'b0, ADDR_CTRL);
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    fabric_reset_min();
                end
            join
            if (reply.done && (reply.error || reply.rdata !== 32'd40))
                fail($sformatf("CTRL read completed before hresetn (cycle %0d) with %s %h", k,
                               reply.error ? "ERROR" : "OKAY", reply.rdata));
            index = weight_index((k + 3) % 16, k % 55, 1);
            ahb_start_now = 1'b1;
            expect_read(weight_addr((k + 3) % 16, k % 55, 1), shadow[index], "first weight read after hresetn");
            fork
                ahb_plain(1'b0, weight_addr(k % 16, 20, 0));
                begin
                    @(hclk_drive);
                    repeat (k) @(hclk_drive);
                    fabric_reset_min();
                end
            join
            ahb_start_now = 1'b1;
            expect_read(ADDR_CTRL, 32'd40, "first CTRL read after hresetn");
        end
        check_weights(0, WEIGHT_WORDS, "full read-back after hresetn");
        check_counters(0, 0, sent, 32'h0, "after the fabric resets");
    endtask

    // Both resets together at seeded points of traffic
    task automatic test_reset_both();
        localparam int ROUNDS = 6;
        bit stop;
        int index;
        int next;
        realtime reset_time;

        load_weights();
        next = 0;
        for (int round = 0; round < ROUNDS; round++) begin
            send_normal(3, next, random_below(3) * 10);
            next += 3;
            stop = 1'b0;
            reset_time = 0;
            fork
                begin
                    while (!stop) begin
                        index = random_below(WEIGHT_WORDS);
                        ahb_plain(1'b0, 14'(4 * index));
                        if (reply.done && !reply.error && reply.rdata !== shadow[index])
                            fail($sformatf("round %0d: weight %h read OKAY %h, expected %h", round, 4 * index,
                                           reply.rdata, shadow[index]));
                        if (reply.done && reply.error && reset_time == 0)
                            fail($sformatf("round %0d: weight read ERROR with no reset", round));
                        wait_hclk(random_below(30));
                    end
                end
                begin
                    wait_clk(50 + random_below(1200));
                    @(clk_drive);
                    clear_of_hclk_edge();
                    note($sformatf("round %0d: both resets", round));
                    reset_time = $realtime;
                    rst_n = 1'b0;
                    hresetn = 1'b0;
                    core_resets++;
                    #(RESET_MIN_PS * 1ps);
                    rst_n = 1'b1;
                    hresetn = 1'b1;
                    stop = 1'b1;
                end
            join
            wait_clk(20);
            wait_core_ready();
            expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
            expect_read(ADDR_ID, ID_VALUE, "ID after both resets");
            wait_quiet(8000);
            check_recovery(next, "both resets");
            next += 2;
        end
        check_weights(0, WEIGHT_WORDS, "full read-back after both resets");
    endtask

    // BURSTS through bit 15 and its wrap, at the sustained rate
    task automatic send_stream(int count);
        for (int i = 0; i < count; i++) begin
            while (source_queue.size() >= 4) @(clk_drive);
            send_burst(i);
        end
        wait_quiet(4000);
    endtask

    task automatic test_burst_count();
        localparam int HALF = 32768;
        int sent;

        load_weights();
        send_stream(HALF - 1);
        expect_read(ADDR_BURSTS, 32'h7FFF, "BURSTS after 32,767 bursts");
        send_stream(1);
        expect_read(ADDR_BURSTS, 32'h8000, "BURSTS after 32,768 bursts");
        sent = HALF;

        // The wrap doubles the run, so it is left to +wrap
        if ($test$plusargs("wrap")) begin
            send_stream(HALF - 1);
            expect_read(ADDR_BURSTS, 32'hFFFF, "BURSTS after 65,535 bursts");
            send_stream(1);
            expect_read(ADDR_BURSTS, 32'h0000, "BURSTS after 65,536 bursts");
            sent += HALF;
        end

        check_counters(0, 0, sent, 32'h0, "after the long stream");
        if (received_bursts != sent)
            fail($sformatf("%0d soft bursts received, expected %0d", received_bursts, sent));
    endtask

    // Watchdog
    initial begin : watchdog
        int limit_us;
        string name;
        limit_us = 2000;
        // burst_count takes about 71 ms at 6.993 ns, twice that with +wrap
        if ($value$plusargs("test=%s", name) && name == "burst_count")
            limit_us = $test$plusargs("wrap") ? 200_000 : 100_000;
        void'($value$plusargs("watchdog_us=%d", limit_us));
        #(limit_us * 1us);
        fatal($sformatf("watchdog: run still going after %0d us of simulated time", limit_us));
    end

    // Each test runs in a process of its own, which keeps the compiled bench small
    event test_start;
    bit test_done = 1'b0;

    initial begin @(test_start); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "stalls") begin test_stalls(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "overflow") begin test_overflow(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "framing") begin test_framing(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "gain") begin test_gain(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "ahb") begin test_ahb(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "reset_core") begin test_reset_core(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "reset_fabric") begin test_reset_fabric(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "reset_both") begin test_reset_both(); test_done = 1'b1; end end
    initial begin @(test_start); if (test_name == "burst_count") begin test_burst_count(); test_done = 1'b1; end end

    // Run selection
    initial begin : main
        int seed;
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        void'($value$plusargs("case_dir=%s", case_dir));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
        if (random_state == 0) random_state = 1;
        wait (clocks_ready);
        if (clk_period_ps < 2 * DRIVE_LAG_PS + SAMPLE_LEAD_PS)
            fatal($sformatf("clk period %0d ps too short for the bench", clk_period_ps));
        measure_clocks();
        if (!(test_name inside {"workload", "stalls", "overflow", "framing", "gain", "ahb", "reset_core",
                                "reset_fabric", "reset_both", "burst_count"}))
            fatal($sformatf("unknown test '%s'", test_name));
        load_cases();
        power_on_reset();
        -> test_start;
        while (!test_done) @(clk_drive);
        wait_clk(300);
        if (!stream_quiet())
            fail($sformatf("stream still busy at the end: %0d bursts outstanding", expect_queue.size()));
        note($sformatf("%0d bursts received, %0d cut short, %0d beats, %0d first beats timed", received_bursts,
                       truncated_bursts, received_beats, timed_bursts));
        finish_run();
    end

endmodule
