// ============================================================================
// srs_tracker.sv
// Beam tracker partition
// ============================================================================

module srs_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out,
    input  logic        report_valid,
    input  logic [63:0] report_data,
    input  logic        report_last,
    output logic        report_ready,
    input  logic        symbol_pulse,
    input  logic [3:0]  filter_shift,
    input  logic [4:0]  power_shift,
    input  logic [7:0]  age_tick,
    input  logic [25:0] power_floor,
    input  logic [7:0]  leak_threshold,
    input  logic [5:0]  age_limit,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [7:0]  table_address,
    input  logic [31:0] table_wdata,
    output logic        table_ack,
    output logic [31:0] table_rdata,
    output logic        init_done,
    input  logic [79:0] sched_req_data,
    input  logic        sched_req_valid,
    output logic        sched_req_ready,
    output logic [63:0] sched_rsp_data,
    output logic        sched_rsp_valid,
    input  logic        sched_rsp_ready
);

    // Chains are stitched after synthesis.
    assign scan_out = 5'd0;

    // ------------------------------------------------------------------------
    // Boundary reset and settings
    // ------------------------------------------------------------------------
    logic        reset_n;
    logic        symbol_pulse_held;
    logic [3:0]  filter_shift_held;
    logic [4:0]  power_shift_held;
    logic [7:0]  age_tick_held;
    logic [25:0] power_floor_held;
    logic [7:0]  leak_threshold_held;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_pulse_held <= 1'b0;
        end else begin
            symbol_pulse_held <= symbol_pulse;
        end
    end

    always_ff @(posedge clk) begin
        filter_shift_held   <= filter_shift;
        power_shift_held    <= power_shift;
        age_tick_held       <= age_tick;
        power_floor_held    <= power_floor;
        leak_threshold_held <= leak_threshold;
    end

    // ------------------------------------------------------------------------
    // Post-reset clear
    // ------------------------------------------------------------------------
    logic       clear_active;
    logic [6:0] clear_address;

    srs_table_clear u_clear (
        .clk           (clk),
        .rst_n         (reset_n),
        .clear_active  (clear_active),
        .clear_address (clear_address),
        .init_done     (init_done)
    );

    // ------------------------------------------------------------------------
    // Report merge
    // ------------------------------------------------------------------------
    logic        update_valid;
    logic [5:0]  update_user;
    logic [4:0]  update_beam;
    logic [25:0] update_power;

    srs_tracker_merge u_merge (
        .clk          (clk),
        .rst_n        (reset_n),
        .init_done    (init_done),
        .power_shift  (power_shift_held),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_last  (report_last),
        .report_ready (report_ready),
        .update_valid (update_valid),
        .update_user  (update_user),
        .update_beam  (update_beam),
        .update_power (update_power)
    );

    // ------------------------------------------------------------------------
    // Ager
    // ------------------------------------------------------------------------
    logic       age_request;
    logic       age_grant;
    logic [2:0] age_bank;
    logic [6:0] age_address;

    srs_ager u_ager (
        .clk          (clk),
        .rst_n        (reset_n),
        .init_done    (init_done),
        .symbol_pulse (symbol_pulse_held),
        .age_tick     (age_tick_held),
        .age_grant    (age_grant),
        .age_request  (age_request),
        .age_bank     (age_bank),
        .age_address  (age_address)
    );

    // ------------------------------------------------------------------------
    // Query engine and leakage table
    // ------------------------------------------------------------------------
    logic        query_request;
    logic [2:0]  query_bank;
    logic [6:0]  query_address;
    logic        query_grant;
    logic        query_valid;
    logic [25:0] query_low_power;
    logic [25:0] query_high_power;
    logic        leak_read;
    logic [7:0]  leak_address;
    logic [31:0] leak_data;

    srs_query u_query (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .init_done       (init_done),
        .power_floor     (power_floor_held),
        .leak_threshold  (leak_threshold_held),
        .sched_req_data  (sched_req_data),
        .sched_req_valid (sched_req_valid),
        .sched_req_ready (sched_req_ready),
        .sched_rsp_data  (sched_rsp_data),
        .sched_rsp_valid (sched_rsp_valid),
        .sched_rsp_ready (sched_rsp_ready),
        .read_request    (query_request),
        .read_bank       (query_bank),
        .read_address    (query_address),
        .read_grant      (query_grant),
        .word_valid      (query_valid),
        .word_low_power  (query_low_power),
        .word_high_power (query_high_power),
        .leak_read       (leak_read),
        .leak_address    (leak_address),
        .leak_data       (leak_data)
    );

    srs_leakage_port u_leakage (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .table_request (table_request),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_ack     (table_ack),
        .table_rdata   (table_rdata),
        .query_read    (leak_read),
        .query_address (leak_address),
        .read_data     (leak_data)
    );

    // ------------------------------------------------------------------------
    // Update pipeline and filter banks
    // ------------------------------------------------------------------------
    logic [7:0]   bank_read_enable;
    logic [6:0]   bank_read_address;
    logic [511:0] bank_rdata;
    logic [7:0]   bank_write_enable;
    logic [6:0]   bank_write_address;
    logic [63:0]  bank_wdata;
    logic [63:0]  bank_wmask;

    srs_update_pipeline u_pipeline (
        .clk                (clk),
        .rst_n              (reset_n),
        .filter_shift       (filter_shift_held),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .update_valid       (update_valid),
        .update_user        (update_user),
        .update_beam        (update_beam),
        .update_power       (update_power),
        .age_request        (age_request),
        .age_bank           (age_bank),
        .age_address        (age_address),
        .age_grant          (age_grant),
        .query_request      (query_request),
        .query_bank         (query_bank),
        .query_address      (query_address),
        .query_grant        (query_grant),
        .query_valid        (query_valid),
        .query_low_power    (query_low_power),
        .query_high_power   (query_high_power),
        .bank_read_enable   (bank_read_enable),
        .bank_read_address  (bank_read_address),
        .bank_rdata         (bank_rdata),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_wdata         (bank_wdata),
        .bank_wmask         (bank_wmask)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        srs_filter_bank u_bank (
            .clk           (clk),
            .read_enable   (bank_read_enable[bank]),
            .read_address  (bank_read_address),
            .rdata         (bank_rdata[64 * bank +: 64]),
            .write_enable  (bank_write_enable[bank]),
            .write_address (bank_write_address),
            .wdata         (bank_wdata),
            .wmask         (bank_wmask)
        );
    end

endmodule
