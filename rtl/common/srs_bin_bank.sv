// ============================================================================
// srs_bin_bank.sv
// Correlation bank, one 32x46 1R1W register file
// ============================================================================

module srs_bin_bank (
    input  logic         clk,
    input  logic         read_enable,
    input  logic [4:0]   read_address,
    output logic [45:0] rdata,
    input  logic         write_enable,
    input  logic [4:0]   write_address,
    input  logic [45:0] wdata,
    input  logic [45:0] wmask
);

    fakeregfile_32x46 u_macro (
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
