// ============================================================================
// srs_config_ram.sv
// User configuration, one 128x64 single-port SRAM
// ============================================================================

module srs_config_ram (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [6:0]   address,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
