// ============================================================================
// srs_lane_descriptor.sv
// Pending and processor copies of the occasion descriptor
// ============================================================================

module srs_lane_descriptor (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        start_accept,
    input  logic [9:0]  desc_root,
    input  logic [6:0]  desc_occasion,
    input  logic [7:0]  desc_user_valid,
    input  logic [47:0] desc_user,

    input  logic        take,
    input  logic        pending_frame_error,
    input  logic [4:0]  pending_beam,
    input  logic [6:0]  pending_occasion,

    output logic [10:0] root_step,
    output logic [6:0]  occasion,
    output logic [7:0]  user_valid,
    output logic [47:0] user,
    output logic [4:0]  beam,
    output logic        symbol_error
);

    localparam logic [11:0] PHASE_PERIOD = 12'd1574;

    // ------------------------------------------------------------------------
    // Pending copy, loaded with command_start
    // ------------------------------------------------------------------------

    logic        pending_clk;
    logic [9:0]  pending_root;
    logic [6:0]  pending_desc_occasion;
    logic [7:0]  pending_user_valid;
    logic [47:0] pending_user;

    srs_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (start_accept),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_root          <= desc_root;
        pending_desc_occasion <= desc_occasion;
        pending_user_valid    <= desc_user_valid;
        pending_user          <= desc_user;
    end

    // ------------------------------------------------------------------------
    // Processor copy, loaded when the reader starts the symbol
    // ------------------------------------------------------------------------

    logic        processor_clk;
    logic [11:0] root_double;
    logic [11:0] root_wrapped;

    assign root_double  = {1'b0, pending_root, 1'b0};
    assign root_wrapped = root_double - PHASE_PERIOD;

    srs_clock_gate u_processor_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (processor_clk)
    );

    always_ff @(posedge processor_clk) begin
        root_step    <= root_wrapped[11] ? root_double[10:0] : root_wrapped[10:0];
        occasion     <= pending_desc_occasion;
        user_valid   <= pending_user_valid;
        user         <= pending_user;
        beam         <= pending_beam;
        symbol_error <= pending_frame_error | (pending_occasion != pending_desc_occasion);
    end

endmodule
