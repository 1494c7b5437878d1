// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;

    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic [9:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic [7:0]  scan_out;

    localparam realtime CLK_PERIOD = 6.993ns;
    localparam realtime HCLK_PERIOD = 10ns;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    vamos_mud dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (32'd0),
        .s_axis_tuser  (14'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (1'b0),
        .haddr         (14'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Control outputs, sampled on their own clocks from the minimum reset length on
    localparam realtime RESET_LENGTH = 200ns;
    localparam realtime RESET_MINIMUM = 100ns;
    localparam realtime IDLE_LENGTH = 20us;

    localparam int REPORT_LIMIT = 20;

    bit checking = 1'b0;
    int errors = 0;
    int clk_samples = 0;
    int hclk_samples = 0;

    always @(posedge clk) begin
        if (checking) begin
            clk_samples++;
            if ($isunknown({s_axis_tready, m_axis_tvalid}) && ++errors <= REPORT_LIMIT)
                $error("clk control output unknown at %t: tready %b tvalid %b", $realtime, s_axis_tready, m_axis_tvalid);
            if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) && ++errors <= REPORT_LIMIT)
                $error("port handshake not low in reset at %t: tready %b tvalid %b", $realtime, s_axis_tready, m_axis_tvalid);
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast) && ++errors <= REPORT_LIMIT)
                $error("m_axis_tlast unknown while valid at %t", $realtime);
        end
    end

    always @(posedge hclk) begin
        if (checking) begin
            hclk_samples++;
            if ($isunknown({hreadyout, hresp}) && ++errors <= REPORT_LIMIT)
                $error("AHB control output unknown at %t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        end
    end

    // Reset, then idle
    initial begin
        $timeformat(-9, 3, " ns", 0);
        #RESET_MINIMUM;
        checking = 1'b1;
        #(RESET_LENGTH - RESET_MINIMUM);
        rst_n = 1'b1;
        hresetn = 1'b1;
        #IDLE_LENGTH;

        // Every cycle of each clock is sampled
        if (clk_samples < int'(IDLE_LENGTH / CLK_PERIOD) || hclk_samples < int'(IDLE_LENGTH / HCLK_PERIOD)) begin
            errors++;
            $error("too few samples: %0d on clk, %0d on hclk", clk_samples, hclk_samples);
        end
        if (errors == 0)
            $display("XCHECK PASS: %0d clk and %0d hclk samples", clk_samples, hclk_samples);
        else
            $error("XCHECK FAIL: %0d errors, the first %0d reported", errors, REPORT_LIMIT);
        $finish;
    end

endmodule
