// Cycle counter for the power probe: counts the clock edges at which each signal is high
module power_probe #(
    parameter int COUNT = 1,
    parameter logic [COUNT-1:0] DELAYED = '0,
    parameter string DOMAIN = "clk"
) (
    input logic             clock,
    input logic             active,
    input logic [COUNT-1:0] signal
);

    longint unsigned high [COUNT];
    longint unsigned total;
    logic [COUNT-1:0] previous;
    logic [COUNT-1:0] sampled;

    initial begin
        total = 0;
        previous = '0;
        for (int index = 0; index < COUNT; index++) high[index] = 0;
    end

    // A delayed signal is counted at the edge after the one where it was high ($past)
    assign sampled = (DELAYED & previous) | (~DELAYED & signal);

    always @(posedge clock) begin
        previous <= signal;
        if (active) begin
            total <= total + 1;
            for (int index = 0; index < COUNT; index++) begin
                if (sampled[index]) high[index] <= high[index] + 1;
            end
        end
    end

    final begin
        string path;
        int file;
        if (!$value$plusargs("power_counts=%s", path)) begin
            $display("POWER PROBE: no +power_counts=PATH given");
        end else begin
            file = $fopen({path, ".", DOMAIN}, "w");
            for (int index = 0; index < COUNT; index++) $fwrite(file, "%0d %0d %0d\n", index, high[index], total);
            $fclose(file);
        end
    end

endmodule
