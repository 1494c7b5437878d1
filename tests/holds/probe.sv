// Value recorder for the hold comparison: writes an entry whenever it changes
module holds_recorder #(
    parameter int ENTRIES = 1,
    parameter string STREAM = "clk"
) (
    input logic                     clock,
    input logic [ENTRIES-1:0][63:0] values
);

    longint unsigned cycle;
    longint unsigned sampled;
    logic [63:0] previous [ENTRIES];
    bit started;
    int file;

    initial begin
        string path;
        cycle = 0;
        sampled = 0;
        started = 1'b0;
        if (!$value$plusargs("holds_log=%s", path)) $fatal(1, "HOLDS PROBE: no +holds_log=PATH given");
        file = $fopen({path, ".", STREAM}, "w");
        if (file == 0) $fatal(1, "HOLDS PROBE: cannot write %s.%s", path, STREAM);
    end

    // Cycle n is the one after the n-th rising edge
    always @(posedge clock) cycle <= cycle + 1;

    // Sampled at the falling edge, when every register of the cycle has settled. The SRAM pins then
    // hold what the macros take at the next rising edge, because their drivers change only just after one.
    always @(negedge clock) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (!started || values[index] != previous[index]) begin
                $fwrite(file, "%0d %0d %0h\n", cycle, index, values[index]);
                previous[index] = values[index];
            end
        end
        started = 1'b1;
        sampled = cycle;
    end

    final begin
        if (started) $fwrite(file, "end %0d\n", sampled + 1);
        $fclose(file);
    end

endmodule
