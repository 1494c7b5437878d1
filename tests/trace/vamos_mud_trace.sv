// Port trace of vamos_mud under a fixed stimulus, recorded or compared

`timescale 1ns / 1ps

// Every delay below comes from run-time values that are never zero
/* verilator lint_off ZERODLY */

module vamos_mud_trace #(
    parameter int LANES = 2
);

    localparam int FILE_BURSTS = 40;
    localparam int SAMPLES = 156;
    localparam int BURST_LINES = 157;
    localparam int WEIGHT_WORDS = 2048;

    localparam int CLK_PERIOD_PS = 6993;
    localparam int HCLK_HALF_PS = 5000;
    localparam int HCLK_PHASE_PS = 2311;
    localparam int SAMPLE_LEAD_PS = 200;
    localparam int DRIVE_LAG_PS = 1000;

    localparam logic [1:0] HTRANS_IDLE = 2'd0;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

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
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    assign hready = hreadyout;

    vamos_mud #(.LANES(LANES)) dut (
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

    // Case data
    logic [31:0] weights [WEIGHT_WORDS];
    logic [31:0] bursts [FILE_BURSTS * BURST_LINES];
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
    longint clk_cycle = 0;

    initial begin : core_clock
        forever begin
            #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2 - SAMPLE_LEAD_PS) * 1ps);
            -> clk_sample;
            #(SAMPLE_LEAD_PS * 1ps);
            clk = 1'b1;
            clk_cycle++;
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

    // Trace lines, one per rising edge, held until the end of the run
    string clk_lines[$];
    string hclk_lines[$];
    longint clk_times[$];
    longint hclk_times[$];

    function automatic longint edge_ps();
        return longint'($realtime / 1ps) + longint'(SAMPLE_LEAD_PS);
    endfunction

    initial begin : clk_recorder
        forever begin
            @(clk_sample);
            clk_times.push_back(edge_ps());
            clk_lines.push_back($sformatf("C %0d %b %b %b %h %h %b %b %b %h %h %b %b %b %h %h", edge_ps(), rst_n,
                                          s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tuser, s_axis_tlast,
                                          m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                          scan_en, test_mode, scan_in, scan_out));
        end
    end

    initial begin : hclk_recorder
        forever begin
            @(hclk_sample);
            hclk_times.push_back(edge_ps());
            hclk_lines.push_back($sformatf("H %0d %b %b %h %h %b %h %h %b %b %b %h", edge_ps(), hresetn, hsel, haddr,
                                           htrans, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata));
        end
    end

    // Sample source
    typedef struct {
        int burst;
        int beats;
        int gap_percent;
        int reset_at;
    } item_t;

    item_t source_queue[$];
    item_t source_item;
    bit source_busy = 1'b0;
    bit source_offer = 1'b0;
    int source_sent = 0;
    int tag_count = 0;

    initial begin : source
        forever begin
            @(clk_sample);
            if (source_offer && s_axis_tready) begin
                source_sent++;
                source_offer = 1'b0;
                if (source_sent == source_item.beats) source_busy = 1'b0;
            end
            @(clk_drive);
            if (!source_offer) begin
                if (!source_busy && source_queue.size() > 0) begin
                    source_item = source_queue.pop_front();
                    source_busy = 1'b1;
                    source_sent = 0;
                    tag_count++;
                end
                if (source_busy && random32() % 100 >= source_item.gap_percent) begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata = bursts[source_item.burst * BURST_LINES + 1 + source_sent % SAMPLES];
                    s_axis_tuser = source_sent == 0
                        ? {10'(tag_count * 389 + 77), bursts[source_item.burst * BURST_LINES][3:0]}
                        : 14'(random32());
                    s_axis_tlast = source_sent + 1 == source_item.beats;
                    source_offer = 1'b1;
                    if (source_item.reset_at == source_sent + 1) begin
                        rst_n = 1'b0;
                        fork
                            begin
                                #(150ns);
                                rst_n = 1'b1;
                            end
                        join_none
                    end
                end else begin
                    s_axis_tvalid = 1'b0;
                    s_axis_tdata = random32();
                    s_axis_tlast = 1'b0;
                end
            end
        end
    end

    task automatic send(int burst, int beats = SAMPLES, int gap_percent = 0, int reset_at = 0);
        item_t item;
        item.burst = burst;
        item.beats = beats;
        item.gap_percent = gap_percent;
        item.reset_at = reset_at;
        source_queue.push_back(item);
    endtask

    // Soft sink: TREADY low for hold_after_last cycles after each TLAST, and
    // for stall_cycles once stall_at beats of the current burst are taken
    int hold_after_last = 0;
    int stall_at = -1;
    int stall_cycles = 0;
    int hold_left = 0;
    bit tready_high = 1'b0;
    int beat = 0;
    int received = 0;

    initial begin : sink
        forever begin
            @(clk_sample);
            if (!rst_n) begin
                beat = 0;
            end else if (m_axis_tvalid && m_axis_tready) begin
                beat++;
                if (m_axis_tlast) begin
                    beat = 0;
                    received++;
                    hold_left = hold_after_last;
                end else if (beat == stall_at) begin
                    hold_left = stall_cycles;
                    stall_at = -1;
                end
            end
            @(clk_drive);
            m_axis_tready = hold_left == 0 || tready_high;
            if (hold_left > 0) hold_left--;
        end
    end

    // AHB master, one transfer at a time
    task automatic ahb(bit write, logic [13:0] addr, logic [31:0] wdata = '0, logic [2:0] size = 3'd2);
        @(hclk_drive);
        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr = addr;
        hwrite = write;
        hsize = size;
        forever begin
            @(hclk_sample);
            if (!hresetn) break;
            if (hready) begin
                @(hclk_drive);
                hsel = 1'b0;
                htrans = HTRANS_IDLE;
                haddr = 14'(random32());
                hwdata = write ? wdata : random32();
                break;
            end
            @(hclk_drive);
        end
        forever begin
            @(hclk_sample);
            if (!hresetn) break;
            if (hready) break;
        end
        @(hclk_drive);
        if (!hresetn) begin
            hsel = 1'b0;
            htrans = HTRANS_IDLE;
        end
    endtask

    task automatic load_pair(int pair);
        for (int i = 0; i < 112; i++)
            ahb(1'b1, 14'(512 * pair + 4 * i), weights[128 * pair + i]);
    endtask

    task automatic wait_clk(int cycles);
        repeat (cycles) @(clk_drive);
    endtask

    task automatic wait_source();
        while (source_busy || source_queue.size() > 0) @(clk_drive);
    endtask

    task automatic wait_received(int count);
        for (int i = 0; i < 40000 && received < count; i++) @(clk_drive);
    endtask

    task automatic wait_sent(int beats);
        while (!(source_busy && source_sent >= beats)) @(clk_drive);
    endtask

    // Bursts of pairs 1 and 3 only, so that two pairs of weights suffice. The
    // stimulus never reads CONFIG, the one register that differs with LANES.
    int pair_bursts[7] = '{3, 2, 5, 7, 10, 20, 31};

    task automatic stimulus();
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_clk(30);
        @(clk_drive);
        rst_n = 1'b1;
        @(hclk_drive);
        hresetn = 1'b1;
        wait_clk(10);

        load_pair(1);
        load_pair(3);
        for (int i = 0; i < 7; i++)
            ahb(1'b0, 14'h2000 + 14'(4 * i));

        // Discarded up to the first TLAST after reset, then full rate
        send(0, 1);
        send(pair_bursts[0]);
        send(pair_bursts[1]);
        send(pair_bursts[2]);
        wait_received(3);

        // Gaps, a hold after TLAST, an overflow
        hold_after_last = 40;
        send(pair_bursts[3], SAMPLES, 30);
        send(pair_bursts[4]);
        wait_received(5);
        hold_after_last = 300;
        stall_at = 5;
        stall_cycles = 300;
        send(pair_bursts[5]);
        send(pair_bursts[6]);
        wait_received(7);
        hold_after_last = 0;

        // Framing errors
        send(pair_bursts[0], 155);
        send(pair_bursts[1], 157);
        send(pair_bursts[2]);
        wait_received(8);
        ahb(1'b0, 14'h2008);
        ahb(1'b0, 14'h200C);
        ahb(1'b1, 14'h2008, 32'h3);
        ahb(1'b1, 14'h200C, 32'h0);
        ahb(1'b1, 14'h2004, 32'h28);
        ahb(1'b0, 14'h2004);
        ahb(1'b0, 14'h2020);
        ahb(1'b1, 14'h2004, 32'h0, 3'd1);

        // A weight write and read during an estimation
        send(pair_bursts[3]);
        wait_sent(90);
        ahb(1'b1, 14'(512 * 1 + 8 * 60), 32'h1234_5678);
        ahb(1'b0, 14'(512 * 1 + 8 * 60));
        ahb(1'b0, 14'(512 * 3 + 8 * 10 + 4));
        wait_received(9);

        // Core reset at input beat 60, then recovery
        send(pair_bursts[4], SAMPLES, 0, 60);
        send(pair_bursts[5]);
        wait_source();
        wait_clk(1200);
        ahb(1'b1, 14'h2004, 32'h10);

        // Fabric reset during a weight write
        fork
            ahb(1'b1, 14'(512 * 3 + 8 * 61), 32'h0BAD_CAFE);
            begin
                repeat (3) @(hclk_drive);
                hresetn = 1'b0;
                repeat (10) @(hclk_drive);
                hresetn = 1'b1;
            end
        join
        repeat (4) @(hclk_drive);
        ahb(1'b0, 14'(512 * 3 + 8 * 61));
        send(pair_bursts[6]);
        send(pair_bursts[0], SAMPLES, 20);
        wait_source();
        wait_clk(1500);
        for (int i = 0; i < 7; i++)
            ahb(1'b0, 14'h2000 + 14'(4 * i));
        wait_clk(50);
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
        if (!ok) $display("TRACE ERROR: case file %s missing or short", path);
    endtask

    // Output: record writes the trace, compare checks it line by line
    task automatic finish_trace(string mode, string path, string command);
        int file;
        int clk_index;
        int hclk_index;
        int line_number;
        string line;
        string expected;
        bit take_clk;
        int compared;

        if (mode == "record") begin
            file = $fopen(path, "w");
            if (file == 0) begin
                $display("TRACE ERROR: cannot write %s", path);
                $fatal(1);
            end
            $fwrite(file, "# generated by tests/trace/vamos_mud_trace.sv, command: %s\n", command);
            $fwrite(file, "# C time rst_n s_tvalid s_tready s_tdata s_tuser s_tlast m_tvalid m_tready m_tdata m_tuser m_tlast scan_en test_mode scan_in scan_out\n");
            $fwrite(file, "# H time hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata\n");
        end else begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("TRACE ERROR: cannot read %s", path);
                $fatal(1);
            end
        end

        clk_index = 0;
        hclk_index = 0;
        line_number = 0;
        compared = 0;
        while (clk_index < clk_lines.size() || hclk_index < hclk_lines.size()) begin
            take_clk = hclk_index >= hclk_lines.size()
                || (clk_index < clk_lines.size() && clk_times[clk_index] <= hclk_times[hclk_index]);
            if (take_clk) begin
                line = clk_lines[clk_index];
                clk_index++;
            end else begin
                line = hclk_lines[hclk_index];
                hclk_index++;
            end
            if (mode == "record") begin
                $fwrite(file, "%s\n", line);
                continue;
            end
            do begin
                expected = "";
                line_number++;
                if ($fgets(expected, file) == 0) begin
                    $display("TRACE MISMATCH: reference ends at line %0d, run continues with", line_number);
                    $display("  got:      %s", line);
                    $fatal(1);
                end
            end while (expected.len() > 0 && expected[0] == "#");
            if (expected.len() > 0 && expected[expected.len() - 1] == "\n")
                expected = expected.substr(0, expected.len() - 2);
            compared++;
            if (expected != line) begin
                $display("TRACE MISMATCH at line %0d of %s", line_number, path);
                $display("  expected: %s", expected);
                $display("  got:      %s", line);
                $fatal(1);
            end
        end
        if (mode == "compare") begin
            expected = "";
            if ($fgets(expected, file) != 0 && expected.len() > 1) begin
                $display("TRACE MISMATCH: reference has more lines after line %0d: %s", line_number, expected);
                $fatal(1);
            end
            $display("TRACE MATCH: %0d lines equal", compared);
        end else begin
            $display("TRACE RECORDED: %0d lines in %s", clk_lines.size() + hclk_lines.size(), path);
        end
        $fclose(file);
    endtask

    initial begin : main
        string mode;
        string path;
        string command;
        string case_dir;
        bit ok;
        bit all_ok;

        if (!$value$plusargs("mode=%s", mode) || !(mode inside {"record", "compare"})) begin
            $display("TRACE ERROR: +mode=record or +mode=compare required");
            $fatal(1);
        end
        if (!$value$plusargs("trace=%s", path)) path = "tests/trace/reference.trace";
        tready_high = $test$plusargs("tready_high");
        if (!$value$plusargs("command=%s", command)) command = "tests/trace/run.sh";
        case_dir = "tests/cases";
        void'($value$plusargs("case_dir=%s", case_dir));

        load_case({case_dir, "/weights.hex"}, WEIGHT_WORDS, ok);
        all_ok = ok;
        for (int i = 0; i < WEIGHT_WORDS; i++) weights[i] = load_low[i];
        load_case({case_dir, "/main_bursts.hex"}, FILE_BURSTS * BURST_LINES, ok);
        all_ok &= ok;
        for (int i = 0; i < FILE_BURSTS * BURST_LINES; i++) bursts[i] = load_low[i];
        if (!all_ok) $fatal(1);

        stimulus();
        @(clk_drive);
        finish_trace(mode, path, command);
        $finish;
    end

    initial begin : watchdog
        #(5ms);
        $display("TRACE ERROR: stimulus still running after 5 ms");
        $fatal(1);
    end

endmodule
