// ============================================================================
// srs_filter_bank.sv
// Filter bank, one 128x64 1R1W register file
// ============================================================================

module srs_filter_bank (
    input  logic         clk,
    input  logic         read_enable,
    input  logic [6:0]   read_address,
    output logic [63:0] rdata,
    input  logic         write_enable,
    input  logic [6:0]   write_address,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
