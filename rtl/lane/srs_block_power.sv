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
    logic [22:0]        block_value_i;
    logic [22:0]        block_value_q;
    logic [11:0][2:0]   i_encoded;
    logic [11:0][2:0]   q_encoded;
    logic               read_valid;
    logic [4:0]         read_bin;
    logic [22:0]        block_i;
    logic [22:0]        block_q;
    logic [11:0]        block_i_two;
    logic [11:0]        block_q_two;
    logic [11:1]        block_i_one;
    logic [11:1]        block_q_one;

    assign block_value_i = block_bank ? block1_rdata[22:0] : block0_rdata[22:0];
    assign block_value_q = block_bank ? block1_rdata[45:23] : block0_rdata[45:23];

    srs_booth_encoder #(
        .WIDTH (23)
    ) u_i_encoder (
        .value  (block_value_i),
        .negate (1'b0),
        .digits (i_encoded)
    );

    srs_booth_encoder #(
        .WIDTH (23)
    ) u_q_encoder (
        .value  (block_value_q),
        .negate (1'b0),
        .digits (q_encoded)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            data_valid <= running;
            read_valid <= data_valid;
        end
    end

    // Flat copies, since Icarus takes no variable index into a packed array
    // followed by a bit select
    logic [35:0] i_encoded_bits;
    logic [35:0] q_encoded_bits;

    assign i_encoded_bits = i_encoded;
    assign q_encoded_bits = q_encoded;

    always_ff @(posedge clk) begin
        data_bin <= bin;
        read_bin <= data_bin;
        block_i  <= block_value_i;
        block_q  <= block_value_q;
        for (int digit = 0; digit < 12; digit++) begin
            block_i_two[digit] <= i_encoded_bits[3 * digit + 1];
            block_q_two[digit] <= q_encoded_bits[3 * digit + 1];
        end
        for (int digit = 1; digit < 12; digit++) begin
            block_i_one[digit] <= i_encoded_bits[3 * digit];
            block_q_one[digit] <= q_encoded_bits[3 * digit];
        end
    end

    // The negative bit of every digit, and the one bit of the lowest, are
    // bits of the value, so they are taken from the value register.
    logic [23:0]      block_i_wide;
    logic [23:0]      block_q_wide;
    logic [11:0][2:0] block_i_digits;
    logic [11:0][2:0] block_q_digits;

    assign block_i_wide = 24'($signed(block_i));
    assign block_q_wide = 24'($signed(block_q));

    always_comb begin
        block_i_digits[0] = {block_i_wide[1], block_i_two[0], block_i[0]};
        block_q_digits[0] = {block_q_wide[1], block_q_two[0], block_q[0]};
        for (int digit = 1; digit < 12; digit++) begin
            block_i_digits[digit] = {block_i_wide[2 * digit + 1], block_i_two[digit], block_i_one[digit]};
            block_q_digits[digit] = {block_q_wide[2 * digit + 1], block_q_two[digit], block_q_one[digit]};
        end
    end

    // ------------------------------------------------------------------------
    // Squares in carry-save form
    // ------------------------------------------------------------------------

    logic [45:0] i_sum_next;
    logic [45:0] i_carry_next;
    logic [45:0] q_sum_next;
    logic [45:0] q_carry_next;

    srs_booth_sum #(
        .DATA_WIDTH (23),
        .DIGITS     (12),
        .PRODUCTS   (1),
        .WIDTH      (46)
    ) u_i_square (
        .data   (block_i),
        .digits (block_i_digits),
        .sum    (i_sum_next),
        .carry  (i_carry_next)
    );

    srs_booth_sum #(
        .DATA_WIDTH (23),
        .DIGITS     (12),
        .PRODUCTS   (1),
        .WIDTH      (46)
    ) u_q_square (
        .data   (block_q),
        .digits (block_q_digits),
        .sum    (q_sum_next),
        .carry  (q_carry_next)
    );

    logic             square_valid;
    logic [4:0]       square_bin;
    logic [3:0][45:0] square_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        square_bin    <= read_bin;
        square_row[0] <= i_sum_next;
        square_row[1] <= i_carry_next;
        square_row[2] <= q_sum_next;
        square_row[3] <= q_carry_next;
    end

    // ------------------------------------------------------------------------
    // Block power in carry-save form
    // ------------------------------------------------------------------------

    logic [45:0] power_sum_next;
    logic [45:0] power_carry_next;

    srs_carry_save_tree #(
        .ROWS  (4),
        .WIDTH (46)
    ) u_square_merge (
        .row   (square_row),
        .sum   (power_sum_next),
        .carry (power_carry_next)
    );

    logic        power_valid;
    logic [4:0]  power_bin;
    logic [45:0] power_sum;
    logic [45:0] power_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always_ff @(posedge clk) begin
        power_bin   <= square_bin;
        power_sum   <= power_sum_next;
        power_carry <= power_carry_next;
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

    // The first block of a subband writes its power alone
    logic [2:0][45:0] update_row;
    logic [45:0]      update_sum;
    logic [45:0]      update_carry;
    logic [45:0]      update;

    assign update_row[0] = {46{~block_first}} & stored_power;
    assign update_row[1] = power_sum;
    assign update_row[2] = power_carry;

    srs_carry_save_tree #(
        .ROWS  (3),
        .WIDTH (46)
    ) u_power_merge (
        .row   (update_row),
        .sum   (update_sum),
        .carry (update_carry)
    );

    srs_prefix_adder #(
        .WIDTH (46)
    ) u_power_adder (
        .augend (update_sum),
        .addend (update_carry),
        .sum    (update)
    );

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
        power_wdata         <= update;
        if (power_valid && (power_bin == LAST_BIN)) begin
            subband <= block_subband;
        end
    end

endmodule
