// ============================================================================
// srs_apb_bridge_core.sv
// Core side of the APB request handshake
// ============================================================================

module srs_apb_bridge_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        request,
    input  logic [9:0]  request_address,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic        busy,
    output logic [31:0] response_rdata,
    output logic        response_error,
    output logic        response_abort,

    output logic        access_valid,
    output logic [9:0]  access_address,
    output logic        access_write,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    logic       request_sync;
    logic [1:0] fill_count;
    logic       filled;
    logic       armed;
    logic       executing;
    logic       dropped;
    logic       start;
    logic       respond;
    logic       capture_clk;
    logic       response_clk;

    srs_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // The synchronizer holds its reset value for two cycles after reset
    assign filled = fill_count == 2'd2;

    assign start   = armed && request_sync && !executing && !acknowledge;
    assign respond = executing && access_done && request_sync && !dropped;

    // Access capture
    srs_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_address <= request_address;
        access_write   <= request_write;
        access_wdata   <= request_wdata;
    end

    // Response data
    srs_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (respond),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_rdata <= access_rdata;
        response_error <= access_error;
    end

    // Handshake
    // The abort flag is set by reset so that an acknowledge cut short by a
    // core reset is never taken on the APB side as a good response. Busy is
    // a register of its own because it crosses to the APB side.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_count     <= 2'd0;
            armed          <= 1'b0;
            executing      <= 1'b0;
            dropped        <= 1'b0;
            acknowledge    <= 1'b0;
            busy           <= 1'b0;
            response_abort <= 1'b1;
            access_valid   <= 1'b0;
        end else begin
            access_valid <= start;

            if (!filled) begin
                fill_count <= fill_count + 2'd1;
            end

            if (!armed) begin
                if (filled && request_sync) begin
                    acknowledge <= 1'b1;
                    busy        <= 1'b1;
                end
                if (filled && !request_sync) begin
                    acknowledge <= 1'b0;
                    busy        <= 1'b0;
                    armed       <= 1'b1;
                end
            end else begin
                if (start) begin
                    executing <= 1'b1;
                    busy      <= 1'b1;
                    dropped   <= 1'b0;
                end
                if (executing && !request_sync) begin
                    dropped <= 1'b1;
                end
                if (executing && access_done) begin
                    executing <= 1'b0;
                end
                if (executing && access_done && !respond) begin
                    busy <= 1'b0;
                end
                if (respond) begin
                    acknowledge    <= 1'b1;
                    response_abort <= 1'b0;
                end
                if (acknowledge && !request_sync) begin
                    acknowledge <= 1'b0;
                    busy        <= 1'b0;
                end
            end
        end
    end

endmodule
