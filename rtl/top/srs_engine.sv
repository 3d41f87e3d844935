// ============================================================================
// srs_engine.sv
// Genova-SRS engine top level
// ============================================================================

module srs_engine (
    input  logic        clk,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        presetn,

    input  logic [63:0] sample0_tdata,
    input  logic        sample0_tvalid,
    output logic        sample0_tready,
    input  logic        sample0_tlast,
    input  logic [13:0] sample0_tuser,

    input  logic [63:0] sample1_tdata,
    input  logic        sample1_tvalid,
    output logic        sample1_tready,
    input  logic        sample1_tlast,
    input  logic [13:0] sample1_tuser,

    input  logic [63:0] sample2_tdata,
    input  logic        sample2_tvalid,
    output logic        sample2_tready,
    input  logic        sample2_tlast,
    input  logic [13:0] sample2_tuser,

    input  logic [63:0] sample3_tdata,
    input  logic        sample3_tvalid,
    output logic        sample3_tready,
    input  logic        sample3_tlast,
    input  logic [13:0] sample3_tuser,

    output logic [63:0] report_tdata,
    output logic        report_tvalid,
    input  logic        report_tready,
    output logic        report_tlast,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic [79:0] sched_req_data,
    input  logic        sched_req_valid,
    output logic        sched_req_ready,
    output logic [63:0] sched_rsp_data,
    output logic        sched_rsp_valid,
    input  logic        sched_rsp_ready,

    input  logic        scan_en,
    input  logic [24:0] scan_in,
    output logic [24:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;
    logic core_apb_rst_n;

    srs_reset_block u_reset (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .core_rst_n     (core_rst_n),
        .apb_rst_n      (apb_rst_n),
        .core_apb_rst_n (core_apb_rst_n)
    );

    // ------------------------------------------------------------------------
    // APB crossing
    // ------------------------------------------------------------------------

    logic        apb_request;
    logic [9:0]  apb_request_address;
    logic        apb_request_write;
    logic [31:0] apb_request_wdata;
    logic        apb_acknowledge;
    logic        apb_busy;
    logic [31:0] apb_response_rdata;
    logic        apb_response_error;
    logic        apb_response_abort;

    srs_apb_slave u_apb_slave (
        .pclk            (pclk),
        .rst_n           (apb_rst_n),
        .core_rst_n      (core_apb_rst_n),
        .scan_en         (scan_en),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (apb_request),
        .request_address (apb_request_address),
        .request_write   (apb_request_write),
        .request_wdata   (apb_request_wdata),
        .acknowledge     (apb_acknowledge),
        .busy            (apb_busy),
        .response_rdata  (apb_response_rdata),
        .response_error  (apb_response_error),
        .response_abort  (apb_response_abort)
    );

    logic        access_valid;
    logic [9:0]  access_address;
    logic        access_write;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;
    logic        access_error;

    srs_apb_bridge_core u_apb_bridge (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .request         (apb_request),
        .request_address (apb_request_address),
        .request_write   (apb_request_write),
        .request_wdata   (apb_request_wdata),
        .acknowledge     (apb_acknowledge),
        .busy            (apb_busy),
        .response_rdata  (apb_response_rdata),
        .response_error  (apb_response_error),
        .response_abort  (apb_response_abort),
        .access_valid    (access_valid),
        .access_address  (access_address),
        .access_write    (access_write),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .access_error    (access_error)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [3:0]  frame_error;
    logic [3:0]  command_drop;
    logic        config_error;
    logic        occasion_error;
    logic        queue_drop;
    logic        command_start;
    logic        init_done;

    logic [3:0]  filter_shift;
    logic [4:0]  power_shift;
    logic [5:0]  age_limit;
    logic [7:0]  age_tick;
    logic [25:0] power_floor;
    logic [7:0]  leak_threshold;

    logic        config_request;
    logic        config_write;
    logic [6:0]  config_word;
    logic [63:0] config_wdata;
    logic        config_done;
    logic [63:0] config_rdata;

    logic        table_request;
    logic        table_write;
    logic [7:0]  table_address;
    logic [31:0] table_wdata;
    logic        table_ack;
    logic [31:0] table_rdata;

    srs_registers u_registers (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .access_valid   (access_valid),
        .access_address (access_address),
        .access_write   (access_write),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .frame_error    (frame_error),
        .symbol_drop    (command_drop),
        .config_error   (config_error),
        .occasion_error (occasion_error),
        .queue_drop     (queue_drop),
        .symbol_start   (command_start),
        .init_done      (init_done),
        .filter_shift   (filter_shift),
        .power_shift    (power_shift),
        .age_limit      (age_limit),
        .age_tick       (age_tick),
        .power_floor    (power_floor),
        .leak_threshold (leak_threshold),
        .config_request (config_request),
        .config_write   (config_write),
        .config_word    (config_word),
        .config_wdata   (config_wdata),
        .config_done    (config_done),
        .config_rdata   (config_rdata),
        .table_request  (table_request),
        .table_write    (table_write),
        .table_address  (table_address),
        .table_wdata    (table_wdata),
        .table_ack      (table_ack),
        .table_rdata    (table_rdata)
    );

    // ------------------------------------------------------------------------
    // Configuration memory and scan
    // ------------------------------------------------------------------------

    logic        config_ram_enable;
    logic        config_ram_write;
    logic [6:0]  config_ram_address;

    logic        scan_request;
    logic [1:0]  scan_request_slot;
    logic [6:0]  scan_request_occasion;
    logic        scan_busy;
    logic [1:0]  scan_slot;
    logic        scan_done;
    logic [9:0]  scan_root;
    logic [7:0]  scan_user_valid;
    logic [47:0] scan_user;

    srs_config_ram u_config_ram (
        .clk     (clk),
        .enable  (config_ram_enable),
        .write   (config_ram_write),
        .address (config_ram_address),
        .wdata   (config_wdata),
        .rdata   (config_rdata)
    );

    srs_config_scan u_config_scan (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .config_request        (config_request),
        .config_write          (config_write),
        .config_word           (config_word),
        .config_done           (config_done),
        .scan_request          (scan_request),
        .scan_request_slot     (scan_request_slot),
        .scan_request_occasion (scan_request_occasion),
        .scan_busy             (scan_busy),
        .scan_slot             (scan_slot),
        .scan_done             (scan_done),
        .config_error          (config_error),
        .desc_root             (scan_root),
        .desc_user_valid       (scan_user_valid),
        .desc_user             (scan_user),
        .ram_enable            (config_ram_enable),
        .ram_write             (config_ram_write),
        .ram_address           (config_ram_address),
        .ram_rdata             (config_rdata[20:0])
    );

    // ------------------------------------------------------------------------
    // Occasion sequencer
    // ------------------------------------------------------------------------

    logic        sof_valid;
    logic [6:0]  sof_occasion;
    logic        search_done;
    logic [3:0]  head_valid;
    logic [3:0]  head_buffer;
    logic [7:0]  head_sequence;
    logic [27:7] head_occasion;
    logic        sof_credit;
    logic [3:0]  command_buffer;
    logic [9:0]  desc_root;
    logic [6:0]  desc_occasion;
    logic [7:0]  desc_user_valid;
    logic [47:0] desc_user;

    srs_sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .sof_valid             (sof_valid),
        .sof_occasion          (sof_occasion),
        .search_done           (search_done),
        .sof_credit            (sof_credit),
        .head_valid            (head_valid),
        .head_buffer           (head_buffer),
        .head_sequence         (head_sequence),
        .head_occasion         (head_occasion),
        .command_start         (command_start),
        .command_drop          (command_drop),
        .command_buffer        (command_buffer),
        .desc_root             (desc_root),
        .desc_occasion         (desc_occasion),
        .desc_user_valid       (desc_user_valid),
        .desc_user             (desc_user),
        .occasion_error        (occasion_error),
        .scan_request          (scan_request),
        .scan_request_slot     (scan_request_slot),
        .scan_request_occasion (scan_request_occasion),
        .scan_busy             (scan_busy),
        .scan_slot             (scan_slot),
        .scan_done             (scan_done),
        .scan_root             (scan_root),
        .scan_user_valid       (scan_user_valid),
        .scan_user             (scan_user)
    );

    // ------------------------------------------------------------------------
    // Report path
    // ------------------------------------------------------------------------

    logic [3:0]   lane_report_valid;
    logic [255:0] lane_report_data;
    logic [3:0]   lane_report_last;
    logic [3:0]   lane_report_ready;
    logic         tracker_report_valid;
    logic [63:0]  tracker_report_data;
    logic         tracker_report_last;
    logic         tracker_report_ready;
    logic         queue_write;
    logic [62:0]  queue_data;
    logic         queue_last;
    logic         queue_room;

    srs_report_arbiter u_report_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .lane_valid    (lane_report_valid),
        .lane_data     (lane_report_data),
        .lane_last     (lane_report_last),
        .lane_ready    (lane_report_ready),
        .tracker_valid (tracker_report_valid),
        .tracker_data  (tracker_report_data),
        .tracker_last  (tracker_report_last),
        .tracker_ready (tracker_report_ready),
        .queue_write   (queue_write),
        .queue_data    (queue_data),
        .queue_last    (queue_last),
        .queue_room    (queue_room),
        .queue_drop    (queue_drop)
    );

    srs_report_queue u_report_queue (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (queue_write),
        .write_data    (queue_data),
        .write_last    (queue_last),
        .room          (queue_room),
        .report_tdata  (report_tdata),
        .report_tvalid (report_tvalid),
        .report_tready (report_tready),
        .report_tlast  (report_tlast)
    );

    // ------------------------------------------------------------------------
    // Sounding lanes
    // ------------------------------------------------------------------------

    // Only lane 0 waits for a descriptor slot at its first beat
    srs_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .sample_tdata    (sample0_tdata),
        .sample_tvalid   (sample0_tvalid),
        .sample_tready   (sample0_tready),
        .sample_tlast    (sample0_tlast),
        .sample_tuser    (sample0_tuser),
        .sof_credit      (sof_credit),
        .sof_valid       (sof_valid),
        .sof_occasion    (sof_occasion),
        .sof_sequence    (),
        .head_valid      (head_valid[0]),
        .head_buffer     (head_buffer[0]),
        .head_sequence   (head_sequence[1:0]),
        .head_occasion   (),
        .command_start   (command_start),
        .command_drop    (command_drop[0]),
        .command_buffer  (command_buffer[0]),
        .desc_root       (desc_root),
        .desc_occasion   (desc_occasion),
        .desc_user_valid (desc_user_valid),
        .desc_user       (desc_user),
        .search_done     (search_done),
        .frame_error     (frame_error[0]),
        .report_valid    (lane_report_valid[0]),
        .report_data     (lane_report_data[63:0]),
        .report_last     (lane_report_last[0]),
        .report_ready    (lane_report_ready[0])
    );

    srs_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .sample_tdata    (sample1_tdata),
        .sample_tvalid   (sample1_tvalid),
        .sample_tready   (sample1_tready),
        .sample_tlast    (sample1_tlast),
        .sample_tuser    (sample1_tuser),
        .sof_credit      (1'b1),
        .sof_valid       (),
        .sof_occasion    (),
        .sof_sequence    (),
        .head_valid      (head_valid[1]),
        .head_buffer     (head_buffer[1]),
        .head_sequence   (head_sequence[3:2]),
        .head_occasion   (head_occasion[13:7]),
        .command_start   (command_start),
        .command_drop    (command_drop[1]),
        .command_buffer  (command_buffer[1]),
        .desc_root       (desc_root),
        .desc_occasion   (desc_occasion),
        .desc_user_valid (desc_user_valid),
        .desc_user       (desc_user),
        .search_done     (),
        .frame_error     (frame_error[1]),
        .report_valid    (lane_report_valid[1]),
        .report_data     (lane_report_data[127:64]),
        .report_last     (lane_report_last[1]),
        .report_ready    (lane_report_ready[1])
    );

    srs_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .sample_tdata    (sample2_tdata),
        .sample_tvalid   (sample2_tvalid),
        .sample_tready   (sample2_tready),
        .sample_tlast    (sample2_tlast),
        .sample_tuser    (sample2_tuser),
        .sof_credit      (1'b1),
        .sof_valid       (),
        .sof_occasion    (),
        .sof_sequence    (),
        .head_valid      (head_valid[2]),
        .head_buffer     (head_buffer[2]),
        .head_sequence   (head_sequence[5:4]),
        .head_occasion   (head_occasion[20:14]),
        .command_start   (command_start),
        .command_drop    (command_drop[2]),
        .command_buffer  (command_buffer[2]),
        .desc_root       (desc_root),
        .desc_occasion   (desc_occasion),
        .desc_user_valid (desc_user_valid),
        .desc_user       (desc_user),
        .search_done     (),
        .frame_error     (frame_error[2]),
        .report_valid    (lane_report_valid[2]),
        .report_data     (lane_report_data[191:128]),
        .report_last     (lane_report_last[2]),
        .report_ready    (lane_report_ready[2])
    );

    srs_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .sample_tdata    (sample3_tdata),
        .sample_tvalid   (sample3_tvalid),
        .sample_tready   (sample3_tready),
        .sample_tlast    (sample3_tlast),
        .sample_tuser    (sample3_tuser),
        .sof_credit      (1'b1),
        .sof_valid       (),
        .sof_occasion    (),
        .sof_sequence    (),
        .head_valid      (head_valid[3]),
        .head_buffer     (head_buffer[3]),
        .head_sequence   (head_sequence[7:6]),
        .head_occasion   (head_occasion[27:21]),
        .command_start   (command_start),
        .command_drop    (command_drop[3]),
        .command_buffer  (command_buffer[3]),
        .desc_root       (desc_root),
        .desc_occasion   (desc_occasion),
        .desc_user_valid (desc_user_valid),
        .desc_user       (desc_user),
        .search_done     (),
        .frame_error     (frame_error[3]),
        .report_valid    (lane_report_valid[3]),
        .report_data     (lane_report_data[255:192]),
        .report_last     (lane_report_last[3]),
        .report_ready    (lane_report_ready[3])
    );

    // ------------------------------------------------------------------------
    // Tracker
    // ------------------------------------------------------------------------

    // The reserved response bits are tied here, because the tracker's timing
    // view has no arc for its own constant outputs.
    logic [63:0] tracker_rsp_data;

    assign sched_rsp_data[10:0]  = tracker_rsp_data[10:0];
    assign sched_rsp_data[15:11] = 5'd0;
    assign sched_rsp_data[59:16] = tracker_rsp_data[59:16];
    assign sched_rsp_data[63:60] = 4'd0;

    srs_tracker u_tracker (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[20:16]),
        .scan_out        (scan_out[20:16]),
        .report_valid    (tracker_report_valid),
        .report_data     (tracker_report_data),
        .report_last     (tracker_report_last),
        .report_ready    (tracker_report_ready),
        .symbol_pulse    (command_start),
        .filter_shift    (filter_shift),
        .power_shift     (power_shift),
        .age_tick        (age_tick),
        .power_floor     (power_floor),
        .leak_threshold  (leak_threshold),
        .age_limit       (age_limit),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_wdata     (table_wdata),
        .table_ack       (table_ack),
        .table_rdata     (table_rdata),
        .init_done       (init_done),
        .sched_req_data  (sched_req_data),
        .sched_req_valid (sched_req_valid),
        .sched_req_ready (sched_req_ready),
        .sched_rsp_data  (tracker_rsp_data),
        .sched_rsp_valid (sched_rsp_valid),
        .sched_rsp_ready (sched_rsp_ready)
    );

    // ------------------------------------------------------------------------
    // Top-level scan chains
    // ------------------------------------------------------------------------

    // The flow stitches chains 21 to 24 through the top's own flops
    assign scan_out[24:21] = 4'd0;

endmodule
