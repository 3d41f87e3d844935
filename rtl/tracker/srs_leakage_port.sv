// ============================================================================
// srs_leakage_port.sv
// Leakage table with query reads and table commands
// ============================================================================

module srs_leakage_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [7:0]  table_address,
    input  logic [31:0] table_wdata,
    output logic        table_ack,
    output logic [31:0] table_rdata,
    input  logic        query_read,
    input  logic [7:0]  query_address,
    output logic [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Command capture
    // ------------------------------------------------------------------------
    logic        command_clk;
    logic        command_write;
    logic [7:0]  command_address;
    logic [31:0] command_wdata;
    logic        command_pending;
    logic        command_serve;

    srs_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (table_request),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_write   <= table_write;
        command_address <= table_address;
        command_wdata   <= table_wdata;
    end

    // The query engine has the table first.
    assign command_serve = command_pending & ~query_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_pending <= 1'b0;
        end else begin
            command_pending <= table_request | (command_pending & query_read);
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [31:0] ram_rdata;
    logic        command_at_ram;
    logic        command_at_output;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable        <= 1'b0;
            ram_write         <= 1'b0;
            command_at_ram    <= 1'b0;
            command_at_output <= 1'b0;
            table_ack         <= 1'b0;
        end else begin
            ram_enable        <= query_read | command_serve;
            ram_write         <= command_serve & command_write;
            command_at_ram    <= command_serve;
            command_at_output <= command_at_ram;
            table_ack         <= command_at_output;
        end
    end

    always_ff @(posedge clk) begin
        ram_address <= query_read ? query_address : command_address;
    end

    // The write data comes straight from the command register, which holds
    // until the command has been served.
    srs_leakage_ram u_table (
        .clk     (clk),
        .enable  (ram_enable),
        .write   (ram_write),
        .address (ram_address),
        .wdata   (command_wdata),
        .rdata   (ram_rdata)
    );

    always_ff @(posedge clk) begin
        read_data <= ram_rdata;
    end

    assign table_rdata = read_data;

endmodule
