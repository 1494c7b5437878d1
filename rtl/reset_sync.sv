// Reset synchronizer with scan bypass
module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1_q;
    logic stage2_q;

    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage1_q <= 1'b0;
                stage2_q <= 1'b0;
            end else begin
                stage1_q <= 1'b1;
                stage2_q <= stage1_q;
            end
        end
    end else begin : g_sync_both
        // Both edges go through the stages, so the domain enters and leaves
        // reset on clock edges only and no SRAM input moves between edges.
        always_ff @(posedge clk) begin
            stage1_q <= rst_in_n;
            stage2_q <= stage1_q;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
