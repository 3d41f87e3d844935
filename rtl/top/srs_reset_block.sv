// ============================================================================
// srs_reset_block.sv
// Core and APB reset synchronizers with delay stages
// ============================================================================

module srs_reset_block (
    input  logic clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    output logic core_rst_n,
    output logic apb_rst_n,
    output logic core_apb_rst_n
);

    logic core_sync_rst_n;
    logic core_stage1;
    logic core_stage2;
    logic apb_sync_rst_n;
    logic apb_stage1;
    logic apb_stage2;

    // Core domain
    srs_reset_sync u_core_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_sync_rst_n)
    );

    // Two plain stages after the synchronizer make the assertion synchronous
    // as well, so no synchronous-reset flop sees the reset fall mid-cycle.
    always_ff @(posedge clk) begin
        core_stage1 <= core_sync_rst_n;
        core_stage2 <= core_stage1;
    end

    assign core_rst_n = core_stage2;

    // APB domain
    srs_reset_sync u_apb_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .sync_rst_n  (apb_sync_rst_n)
    );

    always_ff @(posedge pclk) begin
        apb_stage1 <= apb_sync_rst_n;
        apb_stage2 <= apb_stage1;
    end

    assign apb_rst_n = apb_stage2;

    // Core reset seen in the APB domain
    // Taken straight from the synchronizer, without plain stages, so that
    // the APB slave sees a core reset at its first pclk edge however short
    // the pulse. A slave register that misses the fall at that edge sees it
    // at the next, because the synchronizer holds it until the second edge
    // after rst_n rises.
    srs_reset_sync u_core_apb_sync (
        .clk         (pclk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_apb_rst_n)
    );

endmodule
