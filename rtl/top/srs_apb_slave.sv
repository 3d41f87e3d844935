// ============================================================================
// srs_apb_slave.sv
// APB protocol and request side of the crossing
// ============================================================================

module srs_apb_slave (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        request,
    output logic [9:0]  request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic        busy,
    input  logic [31:0] response_rdata,
    input  logic        response_error,
    input  logic        response_abort
);

    logic       acknowledge_sync;
    logic       busy_sync;
    logic [1:0] fill_count;
    logic       filled;
    logic       capture;
    logic       abandoned;
    logic       cut;
    logic       hold_clk;

    srs_sync u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    srs_sync u_busy_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (busy),
        .q     (busy_sync)
    );

    // The synchronizers hold their reset value for two cycles after reset
    assign filled = fill_count == 2'd2;

    // A transfer is taken in its setup or access phase, and its request is
    // raised only once the core shows neither acknowledge nor busy.
    assign capture = apb_psel && filled && core_rst_n && !cut && !request && !apb_pready &&
                     !acknowledge_sync && !busy_sync;

    // Holding registers
    srs_clock_gate u_hold_gate (
        .clk       (pclk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        request_address <= apb_paddr[11:2];
        request_write   <= apb_pwrite;
        request_wdata   <= apb_pwdata;
    end

    // Handshake and response
    // A master reset by presetn can leave its access and start another
    // before the synchronized reset reaches these flops. A request whose
    // transfer has left the access phase is therefore completed without a
    // response, so that its answer never ends the next transfer.
    //
    // A core reset clears the registers that a held access would use, so a
    // transfer in progress when the core reset is seen, or begun while it
    // lasts, is cut. Its request is dropped without waiting for the
    // acknowledge, which the core in reset never gives, and the transfer
    // ends with an error in its access phase. The core answers with abort a
    // request that is still up when it leaves reset, so a dropped request
    // is never served.
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            fill_count  <= 2'd0;
            request     <= 1'b0;
            abandoned   <= 1'b0;
            cut         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            if (!filled) begin
                fill_count <= fill_count + 2'd1;
            end

            if (!core_rst_n || cut) begin
                request   <= 1'b0;
                abandoned <= 1'b0;
                if (apb_psel && apb_penable && !apb_pready) begin
                    cut         <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= '0;
                end else begin
                    cut         <= apb_psel && !apb_pready;
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                end
            end else if (capture) begin
                request <= 1'b1;
            end else if (request && acknowledge_sync) begin
                request   <= 1'b0;
                abandoned <= 1'b0;
                if (!abandoned && apb_psel && apb_penable) begin
                    apb_pready  <= 1'b1;
                    apb_pslverr <= response_error || response_abort;
                    apb_prdata  <= response_abort ? '0 : response_rdata;
                end
            end else begin
                apb_pready  <= 1'b0;
                apb_pslverr <= 1'b0;
                if (request && !(apb_psel && apb_penable)) begin
                    abandoned <= 1'b1;
                end
            end
        end
    end

endmodule
