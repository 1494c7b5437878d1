// TREADY stalls of 31 cycles within one burst of the base revision

`timescale 1ns / 1ps

// Every delay below comes from run-time values that are never zero
/* verilator lint_off ZERODLY */

module stall_tb;

    localparam int FILE_BURSTS = 40;
    localparam int SAMPLES = 156;
    localparam int BURST_LINES = 157;
    localparam int WEIGHT_WORDS = 2048;
    localparam int SOFT_BEATS = 58;

    localparam int CLK_PERIOD_PS = 6993;
    localparam int HCLK_HALF_PS = 5000;
    localparam int HCLK_PHASE_PS = 2311;
    localparam int SAMPLE_LEAD_PS = 200;
    localparam int DRIVE_LAG_PS = 1000;

    localparam logic [1:0] HTRANS_IDLE = 2'd0;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

    localparam logic [13:0] CTRL = 14'h2004;
    localparam logic [13:0] STATUS = 14'h2008;
    localparam logic [13:0] OVERFLOWS = 14'h2010;

    localparam int BURST = 3;
    localparam logic [9:0] TAG = 10'h2A5;
    localparam logic [7:0] SOFT_GAIN = 8'h10;
    localparam int STALL_CYCLES = 31;
    localparam int BURST_LIMIT_CYCLES = 3000;
    localparam int SETTLE_CYCLES = 200;
    localparam int AHB_WAIT_LIMIT = 64;
    localparam int CASES = 2 * (SOFT_BEATS - 1);

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] s_axis_tdata = '0;
    logic [13:0] s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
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
    logic [7:0]  scan_out;

    assign hready = hreadyout;

    vamos_mud #(.LANES(1)) dut (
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // Case data
    logic [31:0] weights [WEIGHT_WORDS];
    logic [31:0] bursts [FILE_BURSTS * BURST_LINES];
    logic [31:0] expect_g16 [FILE_BURSTS * SOFT_BEATS];
    logic [31:0] load_low [FILE_BURSTS * BURST_LINES];
    logic [31:0] load_high [FILE_BURSTS * BURST_LINES];

    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Clocks
    event clk_sample, clk_drive, hclk_sample, hclk_drive;

    initial begin : core_clock
        forever begin
            #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2 - SAMPLE_LEAD_PS) * 1ps);
            -> clk_sample;
            #(SAMPLE_LEAD_PS * 1ps);
            clk = 1'b1;
            #(DRIVE_LAG_PS * 1ps);
            -> clk_drive;
            #((CLK_PERIOD_PS / 2 - DRIVE_LAG_PS) * 1ps);
            clk = 1'b0;
        end
    end

    initial begin : fabric_clock
        #(HCLK_PHASE_PS * 1ps);
        forever begin
            #((HCLK_HALF_PS - SAMPLE_LEAD_PS) * 1ps);
            -> hclk_sample;
            #(SAMPLE_LEAD_PS * 1ps);
            hclk = 1'b1;
            #(DRIVE_LAG_PS * 1ps);
            -> hclk_drive;
            #((HCLK_HALF_PS - DRIVE_LAG_PS) * 1ps);
            hclk = 1'b0;
        end
    end

    task automatic wait_clk(int cycles);
        repeat (cycles) @(clk_drive);
    endtask

    // Sample source, at full rate
    int  source_beats = 0;
    int  source_burst = 0;
    int  source_sent = 0;
    bit  source_offer = 1'b0;

    initial begin : source
        forever begin
            @(clk_sample);
            if (source_offer && s_axis_tready) begin
                source_sent++;
                source_offer = 1'b0;
            end
            @(clk_drive);
            if (!source_offer && source_sent < source_beats) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata = bursts[source_burst * BURST_LINES + 1 + source_sent];
                s_axis_tuser = source_sent == 0 ? {TAG, bursts[source_burst * BURST_LINES][3:0]} : 14'(random32());
                s_axis_tlast = source_sent + 1 == source_beats;
                source_offer = 1'b1;
            end else if (!source_offer) begin
                s_axis_tvalid = 1'b0;
                s_axis_tdata = random32();
                s_axis_tlast = 1'b0;
            end
        end
    end

    task automatic send(int burst, int beats);
        source_burst = burst;
        source_beats = beats;
        source_sent = 0;
        while (source_sent < source_beats) @(clk_drive);
    endtask

    // Soft sink and its stall
    typedef struct packed {
        logic [31:0] data;
        logic [9:0]  user;
        logic        last;
    } beat_t;

    typedef beat_t beat_list_t[$];

    beat_t beats[$];
    int    stall_after = -1;
    int    stall_delay = 0;
    int    high_left = 0;
    int    low_left = 0;
    int    low_cycles = 0;
    bit    stalled = 1'b0;
    int    hold_errors = 0;
    string hold_error = "";
    bit    last_seen = 1'b0;

    initial begin : sink
        bit    stopped = 1'b0;
        beat_t held;

        forever begin
            @(clk_sample);

            // A beat offered and refused must be offered again unchanged
            if (rst_n && stopped) begin
                if (!m_axis_tvalid || m_axis_tdata != held.data || m_axis_tuser != held.user
                    || m_axis_tlast != held.last) begin
                    if (hold_errors == 0)
                        hold_error = $sformatf("beat %0d changed under TREADY low from %h %h %b to valid %b %h %h %b",
                                               beats.size(), held.data, held.user, held.last, m_axis_tvalid,
                                               m_axis_tdata, m_axis_tuser, m_axis_tlast);
                    hold_errors++;
                end
            end
            stopped = rst_n && m_axis_tvalid && !m_axis_tready;
            held = '{m_axis_tdata, m_axis_tuser, m_axis_tlast};

            if (rst_n && m_axis_tvalid && m_axis_tready) begin
                beats.push_back('{m_axis_tdata, m_axis_tuser, m_axis_tlast});
                if (m_axis_tlast) last_seen = 1'b1;
                if (beats.size() - 1 == stall_after) begin
                    high_left = stall_delay;
                    low_left = STALL_CYCLES;
                    stalled = 1'b1;
                end
            end

            @(clk_drive);
            if (high_left > 0) begin
                m_axis_tready = 1'b1;
                high_left--;
            end else if (low_left > 0) begin
                m_axis_tready = 1'b0;
                low_left--;
                low_cycles++;
            end else begin
                m_axis_tready = 1'b1;
            end
        end
    end

    // AHB master, one transfer at a time
    task automatic ahb(bit write, logic [13:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                       output bit ok);
        int waits;

        ok = 1'b1;
        rdata = '0;
        @(hclk_drive);
        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr = addr;
        hwrite = write;
        hsize = 3'd2;
        waits = 0;
        forever begin
            @(hclk_sample);
            if (hready) break;
            if (++waits > AHB_WAIT_LIMIT) begin
                ok = 1'b0;
                break;
            end
        end
        @(hclk_drive);
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        haddr = 14'(random32());
        hwdata = write ? wdata : random32();
        if (!ok) return;
        waits = 0;
        forever begin
            @(hclk_sample);
            if (hready) break;
            if (++waits > AHB_WAIT_LIMIT) begin
                ok = 1'b0;
                break;
            end
        end
        if (ok) begin
            rdata = hrdata;
            ok = hresp == 1'b0;
        end
    endtask

    task automatic load_pair(int pair, output bit ok);
        logic [31:0] unused;
        bit done;

        ok = 1'b1;
        for (int i = 0; i < 112; i++) begin
            ahb(1'b1, 14'(512 * pair + 4 * i), weights[128 * pair + i], unused, done);
            ok &= done;
        end
    endtask

    // Checks of one run against the beats it should give
    function automatic string compare(beat_list_t expected, logic [31:0] status, logic [31:0] overflows);
        string problems;
        int    first_difference;
        int    lasts;
        int    first_last;

        if (beats.size() == 0) return "no beats";
        problems = "";

        first_difference = -1;
        for (int i = 0; i < beats.size() && i < expected.size(); i++)
            if (first_difference < 0 && beats[i] != expected[i]) first_difference = i;
        if (beats.size() != expected.size())
            problems = {problems, $sformatf(", %0d beats of %0d", beats.size(), expected.size())};

        lasts = 0;
        first_last = -1;
        foreach (beats[i])
            if (beats[i].last) begin
                lasts++;
                if (first_last < 0) first_last = i;
            end
        if (lasts != 1 || !beats[beats.size() - 1].last)
            problems = {problems, $sformatf(", %0d TLAST, the first on beat %0d", lasts, first_last)};
        else if (beats.size() != expected.size())
            problems = {problems, $sformatf(", TLAST on beat %0d", first_last)};

        if (first_difference >= 0)
            problems = {problems, $sformatf(", beat %0d is %h %h %b, expected %h %h %b", first_difference,
                                            beats[first_difference].data, beats[first_difference].user,
                                            beats[first_difference].last, expected[first_difference].data,
                                            expected[first_difference].user, expected[first_difference].last)};
        if (status[0]) problems = {problems, ", STATUS.OVERFLOW set"};
        if (overflows != 0) problems = {problems, $sformatf(", OVERFLOWS reads %0d", overflows)};
        return problems.len() > 0 ? problems.substr(2, problems.len() - 1) : "";
    endfunction

    function automatic beat_list_t model_beats();
        beat_list_t expected;
        for (int i = 0; i < SOFT_BEATS; i++)
            expected.push_back('{expect_g16[BURST * SOFT_BEATS + i], TAG, i == SOFT_BEATS - 1});
        return expected;
    endfunction

    // One run: a core reset, CTRL, the discarded lead beat and the burst
    beat_t reference[$];

    task automatic run_burst(int after, int delay, output string reason);
        logic [31:0] unused;
        logic [31:0] status;
        logic [31:0] overflows;
        bit ok;

        reason = "";
        rst_n = 1'b0;
        wait_clk(30);
        rst_n = 1'b1;
        wait_clk(20);

        ahb(1'b1, CTRL, {24'h0, SOFT_GAIN}, unused, ok);
        if (!ok) begin
            reason = "CTRL write failed";
            return;
        end

        beats.delete();
        last_seen = 1'b0;
        stall_after = after;
        stall_delay = delay;
        stalled = 1'b0;
        low_cycles = 0;
        hold_errors = 0;

        // The intake discards everything up to the first TLAST after reset
        send(0, 1);
        send(BURST, SAMPLES);

        for (int i = 0; i < BURST_LIMIT_CYCLES && !last_seen; i++) @(clk_drive);
        if (!last_seen) begin
            reason = $sformatf("no TLAST within %0d cycles, %0d beats", BURST_LIMIT_CYCLES, beats.size());
            return;
        end
        wait_clk(SETTLE_CYCLES);

        ahb(1'b0, STATUS, '0, status, ok);
        if (!ok) begin
            reason = "STATUS read failed";
            return;
        end
        ahb(1'b0, OVERFLOWS, '0, overflows, ok);
        if (!ok) begin
            reason = "OVERFLOWS read failed";
            return;
        end

        if (hold_errors > 0) begin
            reason = $sformatf("%s, %0d such cycles", hold_error, hold_errors);
            return;
        end
        if (after >= 0 && (!stalled || low_cycles != STALL_CYCLES)) begin
            reason = $sformatf("stall not applied, %0d low cycles", low_cycles);
            return;
        end
        reason = compare(after >= 0 ? reference : model_beats(), status, overflows);
    endtask

    // Case files are read twice over different fills to catch short files
    task automatic load_case(string path, int count, output bit ok);
        for (int i = 0; i < count; i++) begin
            load_low[i] = 32'h0000_0000;
            load_high[i] = 32'hFFFF_FFFF;
        end
        $readmemh(path, load_low, 0, count - 1);
        $readmemh(path, load_high, 0, count - 1);
        ok = 1'b1;
        for (int i = 0; i < count; i++)
            if (load_low[i] !== load_high[i]) ok = 1'b0;
        if (!ok) $display("STALL ERROR: case file %s missing or short", path);
    endtask

    int passed = 0;

    initial begin : main
        string case_dir;
        string reason;
        bit    ok;
        bit    all_ok;

        case_dir = "tests/cases";
        void'($value$plusargs("case_dir=%s", case_dir));
        load_case({case_dir, "/weights.hex"}, WEIGHT_WORDS, ok);
        all_ok = ok;
        for (int i = 0; i < WEIGHT_WORDS; i++) weights[i] = load_low[i];
        load_case({case_dir, "/main_bursts.hex"}, FILE_BURSTS * BURST_LINES, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * BURST_LINES; i++) bursts[i] = load_low[i];
        load_case({case_dir, "/main_expect_g16.hex"}, FILE_BURSTS * SOFT_BEATS, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * SOFT_BEATS; i++) expect_g16[i] = load_low[i];
        if (!all_ok) begin
            $display("STALL TESTS FAIL %0d of %0d", CASES, CASES);
            $fatal(1);
        end

        // Both resets, then the burst's pair of weights, which survive rst_n
        wait_clk(30);
        @(hclk_drive);
        hresetn = 1'b1;
        rst_n = 1'b1;
        wait_clk(20);
        load_pair(int'(bursts[BURST * BURST_LINES][3:0]), ok);
        if (!ok) begin
            $display("STALL FAIL reference: weight write failed");
            $display("STALL TESTS FAIL %0d of %0d", CASES, CASES);
            $fatal(1);
        end

        // Reference with TREADY high, checked against the model's soft values
        run_burst(-1, 0, reason);
        if (reason != "") begin
            $display("STALL FAIL reference: %s", reason);
            $display("STALL TESTS FAIL %0d of %0d", CASES, CASES);
            $fatal(1);
        end
        reference = beats;
        $display("STALL REFERENCE %0d beats, TLAST on beat %0d, tag %h", reference.size(), reference.size() - 1,
                 reference[0].user);

        // Phase A stalls one cycle after beat k is taken, phase B at once
        for (int k = 0; k < SOFT_BEATS - 1; k++) begin
            for (int phase = 0; phase < 2; phase++) begin
                run_burst(k, phase == 0 ? 1 : 0, reason);
                if (reason == "") begin
                    passed++;
                    $display("STALL PASS k=%0d phase=%s", k, phase == 0 ? "A" : "B");
                end else begin
                    $display("STALL FAIL k=%0d phase=%s: %s", k, phase == 0 ? "A" : "B", reason);
                end
            end
        end

        if (passed == CASES) begin
            $display("STALL TESTS PASS %0d", CASES);
            $finish;
        end else begin
            $display("STALL TESTS FAIL %0d of %0d", CASES - passed, CASES);
            $fatal(1);
        end
    end

    initial begin : watchdog
        #(5ms);
        $display("STALL ERROR: still running after 5 ms");
        $display("STALL TESTS FAIL %0d of %0d", CASES - passed, CASES);
        $fatal(1);
    end

endmodule
