// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_tb;

    `include "chains.svh"

    localparam realtime PERIOD = 40ns;
    localparam int PATTERN_EXTRA = 16;

    // Both clocks in phase, as the tester drives them in shift
    logic clk = 1'b0;
    logic hclk;

    always #(PERIOD / 2) clk = ~clk;
    assign hclk = clk;

    logic [SCAN_CHAINS-1:0] scan_in = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    vamos_mud dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  (32'd0),
        .s_axis_tuser  (14'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (14'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (),
        .hresp         (),
        .hrdata        (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Patterns: one xorshift stream a chain, length + PATTERN_EXTRA bits
    int longest = 0;
    bit pattern [SCAN_CHAINS][$];
    bit seen [SCAN_CHAINS][$];

    function automatic bit [31:0] next_state(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        bit [31:0] state;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101);
            for (int bit_index = 0; bit_index < SCAN_LENGTH[chain] + PATTERN_EXTRA; bit_index++) begin
                state = next_state(state);
                pattern[chain].push_back(state[31]);
            end
            if (SCAN_LENGTH[chain] > longest)
                longest = SCAN_LENGTH[chain];
        end
    end

    // Shift: sample and drive at the falling edge, so that the chains capture at the rising one.
    // The sample at falling edge n holds the bit driven at falling edge n - length.
    int cycles;

    initial begin
        cycles = 2 * longest + PATTERN_EXTRA + 1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
            end
        end
        check();
    end

    // Shifts after which a chain's output follows its pattern, or -1
    function automatic int delay_found(int chain);
        for (int delay = 0; delay + pattern[chain].size() <= seen[chain].size(); delay++) begin
            bit follows = 1'b1;
            for (int bit_index = 0; bit_index < pattern[chain].size() && follows; bit_index++)
                follows = seen[chain][bit_index + delay] == (pattern[chain][bit_index] ^ SCAN_INVERTED[chain]);
            if (follows)
                return delay;
        end
        return -1;
    endfunction

    task automatic check();
        int failures = 0;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            int length = SCAN_LENGTH[chain];
            int mismatches = 0;
            int first = -1;
            for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++) begin
                if (seen[chain][bit_index + length] != (pattern[chain][bit_index] ^ SCAN_INVERTED[chain])) begin
                    mismatches++;
                    if (first < 0)
                        first = bit_index;
                end
            end
            if (mismatches == 0) begin
                $display("chain %0d: %0d bits through %0d flip-flops", chain, pattern[chain].size(), length);
            end else begin
                int delay = delay_found(chain);
                failures++;
                $display("chain %0d: %0d of %0d bits wrong, the first at bit %0d; expected after %0d shifts, %s",
                         chain, mismatches, pattern[chain].size(), first, length,
                         delay < 0 ? "found at no delay" : $sformatf("found after %0d", delay));
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", SCAN_CHAINS, cycles);
            $finish;
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, SCAN_CHAINS);
            $fatal(1, "scan shift failed");
        end
    endtask

endmodule
