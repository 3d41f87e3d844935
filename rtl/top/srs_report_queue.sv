// ============================================================================
// srs_report_queue.sv
// Report queue in SRAM with stream output
// ============================================================================

module srs_report_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic [62:0] write_data,
    input  logic        write_last,
    output logic        room,

    output logic [63:0] report_tdata,
    output logic        report_tvalid,
    input  logic        report_tready,
    output logic        report_tlast
);

    // Reads in flight, prefetched entries and the output register together
    localparam logic [2:0] FETCH_LIMIT = 3'd4;
    localparam int         PREFETCH    = 3;

    logic [8:0]  count;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [2:0]  fetched;
    logic        accept;
    logic        readable;
    logic        consume;
    logic        issue;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Every report held counts toward the 256, wherever it sits
    assign room     = !count[8];
    assign accept   = write_valid && room;
    assign readable = write_pointer != read_pointer;
    assign consume  = report_tvalid && report_tready;

    // A write takes the memory first, a read fills a free cycle
    assign issue = readable && !accept && (fetched != FETCH_LIMIT || consume);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count         <= 9'd0;
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            fetched       <= 3'd0;
        end else begin
            count         <= count + 9'(accept) - 9'(consume);
            write_pointer <= write_pointer + 9'(accept);
            read_pointer  <= read_pointer + 9'(issue);
            fetched       <= fetched + 3'(issue) - 3'(consume);
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;
    logic        wdata_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
        end else begin
            ram_enable <= accept || issue;
        end
    end

    always_ff @(posedge clk) begin
        ram_write   <= accept;
        ram_address <= accept ? write_pointer[7:0] : read_pointer[7:0];
    end

    srs_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    // The reserved bit 63 carries report_last inside the queue
    always_ff @(posedge wdata_clk) begin
        ram_wdata <= {write_last, write_data};
    end

    srs_queue_ram u_ram (
        .clk     (clk),
        .enable  (ram_enable),
        .write   (ram_write),
        .address (ram_address),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Prefetch
    // ------------------------------------------------------------------------

    logic        read_pending;
    logic        read_valid;
    logic [63:0] prefetch [PREFETCH];
    logic [1:0]  prefetch_write;
    logic [1:0]  prefetch_read;
    logic [1:0]  prefetch_count;
    logic        output_load;

    assign output_load = prefetch_count != 2'd0 && (!report_tvalid || consume);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending   <= 1'b0;
            read_valid     <= 1'b0;
            prefetch_write <= 2'd0;
            prefetch_read  <= 2'd0;
            prefetch_count <= 2'd0;
        end else begin
            read_pending   <= issue;
            read_valid     <= read_pending;
            prefetch_count <= prefetch_count + 2'(read_valid) - 2'(output_load);
            if (read_valid) begin
                prefetch_write <= prefetch_write == 2'd2 ? 2'd0 : prefetch_write + 2'd1;
            end
            if (output_load) begin
                prefetch_read <= prefetch_read == 2'd2 ? 2'd0 : prefetch_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            prefetch[prefetch_write] <= ram_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_tvalid <= 1'b0;
        end else if (output_load) begin
            report_tvalid <= 1'b1;
        end else if (consume) begin
            report_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            report_tdata[62:0] <= prefetch[prefetch_read][62:0];
        end
    end

    // A control output, so it must be known from reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_tlast <= 1'b0;
        end else if (output_load) begin
            report_tlast <= prefetch[prefetch_read][63];
        end
    end

    assign report_tdata[63] = 1'b0;

endmodule
