// Two-stage level synchronizer
module sync_2ff #(
    parameter bit RESET_VALUE = 1'b0,
    parameter bit ASYNC_RESET = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1_q;
    logic stage2_q;

    if (ASYNC_RESET) begin : g_async
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage1_q <= RESET_VALUE;
                stage2_q <= RESET_VALUE;
            end else begin
                stage1_q <= d;
                stage2_q <= stage1_q;
            end
        end
    end else begin : g_sync
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage1_q <= RESET_VALUE;
                stage2_q <= RESET_VALUE;
            end else begin
                stage1_q <= d;
                stage2_q <= stage1_q;
            end
        end
    end

    assign q = stage2_q;

endmodule
