// ============================================================================
// srs_lane.sv
// Sounding lane partition
// ============================================================================

module srs_lane #(
    parameter int MACS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [63:0] sample_tdata,
    input  logic        sample_tvalid,
    output logic        sample_tready,
    input  logic        sample_tlast,
    input  logic [13:0] sample_tuser,

    input  logic        sof_credit,
    output logic        sof_valid,
    output logic [6:0]  sof_occasion,
    output logic [1:0]  sof_sequence,

    output logic        head_valid,
    output logic        head_buffer,
    output logic [1:0]  head_sequence,
    output logic [6:0]  head_occasion,
    input  logic        command_start,
    input  logic        command_drop,
    input  logic        command_buffer,
    input  logic [9:0]  desc_root,
    input  logic [6:0]  desc_occasion,
    input  logic [7:0]  desc_user_valid,
    input  logic [47:0] desc_user,

    output logic        search_done,
    output logic        frame_error,

    output logic        report_valid,
    output logic [63:0] report_data,
    output logic        report_last,
    input  logic        report_ready
);

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Boundary reset register
    // ------------------------------------------------------------------------

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Sample writer and symbol buffers
    // ------------------------------------------------------------------------

    logic         writer_ready;
    logic         start_accept;
    logic         pending_valid;
    logic         pending_buffer;
    logic [7:0]   pending_words;
    logic         pending_frame_error;
    logic [4:0]   pending_beam;
    logic [6:0]   pending_occasion;
    logic         take;
    logic         reading_active;
    logic         reading_buffer;
    logic [7:0]   read_pointer;
    logic [7:0]   read_words;
    logic [1:0]   buffer_read_enable;
    logic [7:0]   buffer_read_address;
    logic [1:0]   buffer_write_enable;
    logic [7:0]   buffer_write_address;
    logic [127:0] buffer_write_data;
    logic [127:0] buffer0_rdata;
    logic [127:0] buffer1_rdata;

    assign sample_tready = writer_ready & rst_q;

    srs_lane_writer u_writer (
        .clk                 (clk),
        .rst_n               (rst_q),
        .sample_tdata        (sample_tdata),
        .sample_tvalid       (sample_tvalid),
        .sample_tready       (sample_tready),
        .sample_tlast        (sample_tlast),
        .sample_tuser        (sample_tuser),
        .ready               (writer_ready),
        .sof_credit          (sof_credit),
        .sof_valid           (sof_valid),
        .sof_occasion        (sof_occasion),
        .sof_sequence        (sof_sequence),
        .frame_error         (frame_error),
        .head_valid          (head_valid),
        .head_buffer         (head_buffer),
        .head_sequence       (head_sequence),
        .head_occasion       (head_occasion),
        .command_start       (command_start),
        .command_drop        (command_drop),
        .command_buffer      (command_buffer),
        .start_accept        (start_accept),
        .pending_valid       (pending_valid),
        .pending_buffer      (pending_buffer),
        .pending_words       (pending_words),
        .pending_frame_error (pending_frame_error),
        .pending_beam        (pending_beam),
        .pending_occasion    (pending_occasion),
        .take                (take),
        .reading_active      (reading_active),
        .reading_buffer      (reading_buffer),
        .read_pointer        (read_pointer),
        .read_words          (read_words),
        .read_enable         (buffer_read_enable),
        .write_enable        (buffer_write_enable),
        .write_address       (buffer_write_address),
        .write_data          (buffer_write_data)
    );

    srs_buffer_ram u_buffer0 (
        .clk     (clk),
        .enable  (buffer_read_enable[0] | buffer_write_enable[0]),
        .write   (buffer_write_enable[0]),
        .address (buffer_read_enable[0] ? buffer_read_address : buffer_write_address),
        .wdata   (buffer_write_data),
        .rdata   (buffer0_rdata)
    );

    srs_buffer_ram u_buffer1 (
        .clk     (clk),
        .enable  (buffer_read_enable[1] | buffer_write_enable[1]),
        .write   (buffer_write_enable[1]),
        .address (buffer_read_enable[1] ? buffer_read_address : buffer_write_address),
        .wdata   (buffer_write_data),
        .rdata   (buffer1_rdata)
    );

    // ------------------------------------------------------------------------
    // Descriptor copies
    // ------------------------------------------------------------------------

    logic [10:0] root_step;
    logic [6:0]  symbol_occasion;
    logic [7:0]  symbol_user_valid;
    logic [47:0] symbol_user;
    logic [4:0]  symbol_beam;
    logic        symbol_error;

    srs_lane_descriptor u_descriptor (
        .clk                 (clk),
        .scan_en             (scan_en),
        .start_accept        (start_accept),
        .desc_root           (desc_root),
        .desc_occasion       (desc_occasion),
        .desc_user_valid     (desc_user_valid),
        .desc_user           (desc_user),
        .take                (take),
        .pending_frame_error (pending_frame_error),
        .pending_beam        (pending_beam),
        .pending_occasion    (pending_occasion),
        .root_step           (root_step),
        .occasion            (symbol_occasion),
        .user_valid          (symbol_user_valid),
        .user                (symbol_user),
        .beam                (symbol_beam),
        .symbol_error        (symbol_error)
    );

    // ------------------------------------------------------------------------
    // Reader and derotation
    // ------------------------------------------------------------------------

    logic               re_valid;
    logic               re_first;
    logic [31:0]        re_data;
    logic               group_taken;
    logic               coefficient_valid;
    logic [5:0][2:0]    zc_cosine_digits;
    logic [5:0][2:0]    zc_sine_digits;
    logic               y_valid;
    logic signed [16:0] y_i;
    logic signed [16:0] y_q;

    srs_lane_reader #(
        .MACS (MACS)
    ) u_reader (
        .clk            (clk),
        .rst_n          (rst_q),
        .pending_valid  (pending_valid),
        .pending_buffer (pending_buffer),
        .pending_words  (pending_words),
        .take           (take),
        .reading_active (reading_active),
        .reading_buffer (reading_buffer),
        .read_pointer   (read_pointer),
        .read_words     (read_words),
        .read_enable    (buffer_read_enable),
        .read_address   (buffer_read_address),
        .buffer0_rdata  (buffer0_rdata),
        .buffer1_rdata  (buffer1_rdata),
        .re_valid       (re_valid),
        .re_first       (re_first),
        .re_data        (re_data),
        .group_taken    (group_taken)
    );

    srs_zc_generator u_zc_generator (
        .clk           (clk),
        .rst_n         (rst_q),
        .re_valid      (re_valid),
        .re_first      (re_first),
        .root_step     (root_step),
        .valid         (coefficient_valid),
        .cosine_digits (zc_cosine_digits),
        .sine_digits   (zc_sine_digits)
    );

    srs_derotator u_derotator (
        .clk               (clk),
        .rst_n             (rst_q),
        .re_data           (re_data),
        .coefficient_valid (coefficient_valid),
        .cosine_digits     (zc_cosine_digits),
        .sine_digits       (zc_sine_digits),
        .y_valid           (y_valid),
        .y_i               (y_i),
        .y_q               (y_q)
    );

    // ------------------------------------------------------------------------
    // Correlator and block banks
    // ------------------------------------------------------------------------

    logic [1:0]  correlator_read_enable;
    logic [4:0]  correlator_read_address;
    logic [1:0]  correlator_write_enable;
    logic [4:0]  correlator_write_address;
    logic [45:0] block0_wdata;
    logic [45:0] block1_wdata;
    logic [45:0] block0_rdata;
    logic [45:0] block1_rdata;
    logic        block_done;
    logic [4:0]  block_number;
    logic [1:0]  conversion_read_enable;
    logic [4:0]  conversion_read_address;

    srs_correlator #(
        .MACS (MACS)
    ) u_correlator (
        .clk           (clk),
        .rst_n         (rst_q),
        .y_valid       (y_valid),
        .y_i           (y_i),
        .y_q           (y_q),
        .group_taken   (group_taken),
        .read_enable   (correlator_read_enable),
        .read_address  (correlator_read_address),
        .bank0_rdata   (block0_rdata),
        .bank1_rdata   (block1_rdata),
        .write_enable  (correlator_write_enable),
        .write_address (correlator_write_address),
        .bank0_wdata   (block0_wdata),
        .bank1_wdata   (block1_wdata),
        .block_done    (block_done),
        .block_number  (block_number)
    );

    // The read ports are shared without arbitration, because the block power
    // reads a bank only while the correlator works on the other one.
    srs_bin_bank u_block_bank0 (
        .clk           (clk),
        .read_enable   (correlator_read_enable[0] | conversion_read_enable[0]),
        .read_address  (conversion_read_enable[0] ? conversion_read_address : correlator_read_address),
        .rdata         (block0_rdata),
        .write_enable  (correlator_write_enable[0]),
        .write_address (correlator_write_address),
        .wdata         (block0_wdata),
        .wmask         ({46{1'b1}})
    );

    srs_bin_bank u_block_bank1 (
        .clk           (clk),
        .read_enable   (correlator_read_enable[1] | conversion_read_enable[1]),
        .read_address  (conversion_read_enable[1] ? conversion_read_address : correlator_read_address),
        .rdata         (block1_rdata),
        .write_enable  (correlator_write_enable[1]),
        .write_address (correlator_write_address),
        .wdata         (block1_wdata),
        .wmask         ({46{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Block power and power banks
    // ------------------------------------------------------------------------

    logic [1:0]  power_read_enable;
    logic [4:0]  power_read_address;
    logic [1:0]  power_write_enable;
    logic [4:0]  power_write_address;
    logic [45:0] power_wdata;
    logic [45:0] power0_rdata;
    logic [45:0] power1_rdata;
    logic        subband_done;
    logic [1:0]  subband;
    logic [1:0]  search_read_enable;
    logic [4:0]  search_read_address;

    srs_block_power u_block_power (
        .clk                 (clk),
        .rst_n               (rst_q),
        .block_done          (block_done),
        .block_number        (block_number),
        .block_read_enable   (conversion_read_enable),
        .block_read_address  (conversion_read_address),
        .block0_rdata        (block0_rdata),
        .block1_rdata        (block1_rdata),
        .power_read_enable   (power_read_enable),
        .power_read_address  (power_read_address),
        .power0_rdata        (power0_rdata),
        .power1_rdata        (power1_rdata),
        .power_write_enable  (power_write_enable),
        .power_write_address (power_write_address),
        .power_wdata         (power_wdata),
        .subband_done        (subband_done),
        .subband             (subband)
    );

    srs_bin_bank u_power_bank0 (
        .clk           (clk),
        .read_enable   (power_read_enable[0] | search_read_enable[0]),
        .read_address  (search_read_enable[0] ? search_read_address : power_read_address),
        .rdata         (power0_rdata),
        .write_enable  (power_write_enable[0]),
        .write_address (power_write_address),
        .wdata         (power_wdata),
        .wmask         ({46{1'b1}})
    );

    srs_bin_bank u_power_bank1 (
        .clk           (clk),
        .read_enable   (power_read_enable[1] | search_read_enable[1]),
        .read_address  (search_read_enable[1] ? search_read_address : power_read_address),
        .rdata         (power1_rdata),
        .write_enable  (power_write_enable[1]),
        .write_address (power_write_address),
        .wdata         (power_wdata),
        .wmask         ({46{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Peak search and report port
    // ------------------------------------------------------------------------

    logic        report_request;
    logic [63:0] report_word;
    logic        report_final;
    logic        report_accept;
    logic        search_empty;

    srs_peak_search u_peak_search (
        .clk                (clk),
        .rst_n              (rst_q),
        .scan_en            (scan_en),
        .subband_done       (subband_done),
        .subband            (subband),
        .occasion           (symbol_occasion),
        .user_valid         (symbol_user_valid),
        .user               (symbol_user),
        .beam               (symbol_beam),
        .symbol_error       (symbol_error),
        .power_read_enable  (search_read_enable),
        .power_read_address (search_read_address),
        .power0_value       (power0_rdata[43:12]),
        .power1_value       (power1_rdata[43:12]),
        .report_request     (report_request),
        .report_word        (report_word),
        .report_final       (report_final),
        .report_accept      (report_accept),
        .search_empty       (search_empty)
    );

    srs_lane_report u_report (
        .clk            (clk),
        .rst_n          (rst_q),
        .report_request (report_request),
        .report_word    (report_word),
        .report_final   (report_final),
        .report_accept  (report_accept),
        .search_empty   (search_empty),
        .report_valid   (report_valid),
        .report_data    (report_data),
        .report_last    (report_last),
        .report_ready   (report_ready),
        .search_done    (search_done)
    );

endmodule
