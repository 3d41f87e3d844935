// ============================================================================
// srs_lane_report.sv
// Report port register and end-of-symbol pulse
// ============================================================================

module srs_lane_report (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        report_request,
    input  logic [63:0] report_word,
    input  logic        report_final,
    output logic        report_accept,
    input  logic        search_empty,

    output logic        report_valid,
    output logic [63:0] report_data,
    output logic        report_last,
    input  logic        report_ready,
    output logic        search_done
);

    assign report_accept = report_request & (~report_valid | report_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
            report_last  <= 1'b0;
            search_done  <= 1'b0;
        end else begin
            search_done <= (report_valid & report_ready & report_last) | search_empty;
            if (report_accept) begin
                report_valid <= 1'b1;
                report_last  <= report_final;
            end else if (report_ready) begin
                report_valid <= 1'b0;
                report_last  <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (report_accept) begin
            report_data <= report_word;
        end
    end

endmodule
