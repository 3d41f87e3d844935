// ============================================================================
// srs_block_power.sv
// Block power accumulation into the subband power banks
// ============================================================================

module srs_block_power (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        block_done,
    input  logic [4:0]  block_number,

    output logic [1:0]  block_read_enable,
    output logic [4:0]  block_read_address,
    input  logic [45:0] block0_rdata,
    input  logic [45:0] block1_rdata,

    output logic [1:0]  power_read_enable,
    output logic [4:0]  power_read_address,
    input  logic [45:0] power0_rdata,
    input  logic [45:0] power1_rdata,
    output logic [1:0]  power_write_enable,
    output logic [4:0]  power_write_address,
    output logic [45:0] power_wdata,

    output logic        subband_done,
    output logic [1:0]  subband
);

    localparam logic [4:0] LAST_BIN = 5'd31;

    // ------------------------------------------------------------------------
    // Block sequencing
    // ------------------------------------------------------------------------

    logic       running;
    logic [4:0] bin;
    logic       block_bank;
    logic [1:0] block_subband;
    logic       block_first;
    logic       block_last;

    logic [2:0] position;
    logic [1:0] position_subband;

    always_comb begin
        if (block_number >= 5'd18) begin
            position_subband = 2'd3;
            position         = 3'(block_number - 5'd18);
        end else if (block_number >= 5'd12) begin
            position_subband = 2'd2;
            position         = 3'(block_number - 5'd12);
        end else if (block_number >= 5'd6) begin
            position_subband = 2'd1;
            position         = 3'(block_number - 5'd6);
        end else begin
            position_subband = 2'd0;
            position         = block_number[2:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            bin     <= 5'd0;
        end else if (block_done) begin
            running <= 1'b1;
            bin     <= 5'd0;
        end else if (running) begin
            running <= bin != LAST_BIN;
            bin     <= bin + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (block_done) begin
            block_bank    <= block_number[0];
            block_subband <= position_subband;
            block_first   <= position == 3'd0;
            block_last    <= position == 3'd5;
        end
    end

    assign block_read_enable[0] = running & ~block_bank;
    assign block_read_enable[1] = running & block_bank;
    assign block_read_address   = bin;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic               data_valid;
    logic [4:0]         data_bin;
    logic               read_valid;
    logic [4:0]         read_bin;
    logic signed [22:0] block_i;
    logic signed [22:0] block_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            data_valid <= running;
            read_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_bin <= bin;
        read_bin <= data_bin;
        if (block_bank) begin
            block_i <= $signed(block1_rdata[22:0]);
            block_q <= $signed(block1_rdata[45:23]);
        end else begin
            block_i <= $signed(block0_rdata[22:0]);
            block_q <= $signed(block0_rdata[45:23]);
        end
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // Each square is split into four products of six-bit slices of one
    // operand, to fit a product and its adder into one stage.
    logic               square_valid;
    logic [4:0]         square_bin;
    logic signed [29:0] i_slice [4];
    logic signed [29:0] q_slice [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        square_bin <= read_bin;
        i_slice[0] <= block_i * $signed({1'b0, block_i[5:0]});
        i_slice[1] <= block_i * $signed({1'b0, block_i[11:6]});
        i_slice[2] <= block_i * $signed({1'b0, block_i[17:12]});
        i_slice[3] <= block_i * $signed(block_i[22:18]);
        q_slice[0] <= block_q * $signed({1'b0, block_q[5:0]});
        q_slice[1] <= block_q * $signed({1'b0, block_q[11:6]});
        q_slice[2] <= block_q * $signed({1'b0, block_q[17:12]});
        q_slice[3] <= block_q * $signed(block_q[22:18]);
    end

    logic signed [45:0] i_square;
    logic signed [45:0] q_square;

    assign i_square = 46'(i_slice[0]) + (46'(i_slice[1]) <<< 6) + (46'(i_slice[2]) <<< 12) + (46'(i_slice[3]) <<< 18);
    assign q_square = 46'(q_slice[0]) + (46'(q_slice[1]) <<< 6) + (46'(q_slice[2]) <<< 12) + (46'(q_slice[3]) <<< 18);

    logic        power_valid;
    logic [4:0]  power_bin;
    logic [45:0] block_power;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always_ff @(posedge clk) begin
        power_bin   <= square_bin;
        block_power <= i_square + q_square;
    end

    // ------------------------------------------------------------------------
    // Subband bank update
    // ------------------------------------------------------------------------

    // The subband bank is read two cycles after the block bank, to register
    // its data in the same cycle as the block power.
    logic [45:0] stored_power;

    assign power_read_enable[0] = read_valid & ~block_first & ~block_subband[0];
    assign power_read_enable[1] = read_valid & ~block_first & block_subband[0];
    assign power_read_address   = read_bin;

    always_ff @(posedge clk) begin
        stored_power <= block_subband[0] ? power1_rdata : power0_rdata;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_write_enable <= 2'b00;
            subband_done       <= 1'b0;
        end else begin
            power_write_enable[0] <= power_valid & ~block_subband[0];
            power_write_enable[1] <= power_valid & block_subband[0];
            subband_done          <= power_valid & block_last & (power_bin == LAST_BIN);
        end
    end

    always_ff @(posedge clk) begin
        power_write_address <= power_bin;
        power_wdata         <= block_first ? block_power : block_power + stored_power;
        if (power_valid && (power_bin == LAST_BIN)) begin
            subband <= block_subband;
        end
    end

endmodule
