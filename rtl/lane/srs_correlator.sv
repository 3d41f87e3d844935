// ============================================================================
// srs_correlator.sv
// Complex MACs, adder trees and block bank accumulation
// ============================================================================

module srs_correlator #(
    parameter int MACS = 4
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               y_valid,
    input  logic signed [16:0] y_i,
    input  logic signed [16:0] y_q,
    output logic               group_taken,

    output logic [1:0]         read_enable,
    output logic [4:0]         read_address,
    input  logic [45:0]        bank0_rdata,
    input  logic [45:0]        bank1_rdata,
    output logic [1:0]         write_enable,
    output logic [4:0]         write_address,
    output logic [45:0]        bank0_wdata,
    output logic [45:0]        bank1_wdata,

    output logic               block_done,
    output logic [4:0]         block_number
);

    localparam int GROUPS      = (792 + MACS - 1) / MACS;
    localparam int QUEUE_DEPTH = MACS + 4;

    localparam logic [7:0] LAST_GROUP  = 8'(GROUPS - 1);
    localparam logic [3:0] GROUP_RES   = 4'(MACS);
    localparam logic [5:0] BLOCK_RES   = 6'd33;
    localparam logic [4:0] LAST_BLOCK  = 5'd23;
    localparam logic [4:0] LAST_BIN    = 5'd31;

    function automatic logic [35:0] twiddle(input logic [4:0] index);
        logic [35:0] entry;
        case (index)
            5'd0    : entry = { 12'sd2047,     12'sd0,     12'sd0};
            5'd1    : entry = { 12'sd2008,   12'sd399,  -12'sd399};
            5'd2    : entry = { 12'sd1891,   12'sd783,  -12'sd783};
            5'd3    : entry = { 12'sd1702,  12'sd1137, -12'sd1137};
            5'd4    : entry = { 12'sd1447,  12'sd1447, -12'sd1447};
            5'd5    : entry = { 12'sd1137,  12'sd1702, -12'sd1702};
            5'd6    : entry = {  12'sd783,  12'sd1891, -12'sd1891};
            5'd7    : entry = {  12'sd399,  12'sd2008, -12'sd2008};
            5'd8    : entry = {    12'sd0,  12'sd2047, -12'sd2047};
            5'd9    : entry = { -12'sd399,  12'sd2008, -12'sd2008};
            5'd10   : entry = { -12'sd783,  12'sd1891, -12'sd1891};
            5'd11   : entry = {-12'sd1137,  12'sd1702, -12'sd1702};
            5'd12   : entry = {-12'sd1447,  12'sd1447, -12'sd1447};
            5'd13   : entry = {-12'sd1702,  12'sd1137, -12'sd1137};
            5'd14   : entry = {-12'sd1891,   12'sd783,  -12'sd783};
            5'd15   : entry = {-12'sd2008,   12'sd399,  -12'sd399};
            5'd16   : entry = {-12'sd2047,     12'sd0,     12'sd0};
            5'd17   : entry = {-12'sd2008,  -12'sd399,   12'sd399};
            5'd18   : entry = {-12'sd1891,  -12'sd783,   12'sd783};
            5'd19   : entry = {-12'sd1702, -12'sd1137,  12'sd1137};
            5'd20   : entry = {-12'sd1447, -12'sd1447,  12'sd1447};
            5'd21   : entry = {-12'sd1137, -12'sd1702,  12'sd1702};
            5'd22   : entry = { -12'sd783, -12'sd1891,  12'sd1891};
            5'd23   : entry = { -12'sd399, -12'sd2008,  12'sd2008};
            5'd24   : entry = {    12'sd0, -12'sd2047,  12'sd2047};
            5'd25   : entry = {  12'sd399, -12'sd2008,  12'sd2008};
            5'd26   : entry = {  12'sd783, -12'sd1891,  12'sd1891};
            5'd27   : entry = { 12'sd1137, -12'sd1702,  12'sd1702};
            5'd28   : entry = { 12'sd1447, -12'sd1447,  12'sd1447};
            5'd29   : entry = { 12'sd1702, -12'sd1137,  12'sd1137};
            5'd30   : entry = { 12'sd1891,  -12'sd783,   12'sd783};
            5'd31   : entry = { 12'sd2008,  -12'sd399,   12'sd399};
            default : entry = 36'd0;
        endcase
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Group queue
    // ------------------------------------------------------------------------

    logic [33:0] queue [QUEUE_DEPTH];
    logic [3:0]  queue_count;
    logic        busy;
    logic [4:0]  bin;
    logic        take;
    logic [3:0]  insert_position;

    assign take            = (queue_count >= GROUP_RES) & (~busy | (bin == LAST_BIN));
    assign insert_position = take ? queue_count - GROUP_RES : queue_count;
    assign group_taken     = take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 4'd0;
        end else begin
            queue_count <= queue_count + {3'd0, y_valid} - (take ? GROUP_RES : 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (y_valid && (insert_position == 4'(entry))) begin
                queue[entry] <= {y_q, y_i};
            end else if (take && (entry + MACS < QUEUE_DEPTH)) begin
                queue[entry] <= queue[(entry + MACS) % QUEUE_DEPTH];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group position
    // ------------------------------------------------------------------------

    logic [7:0] group_index;
    logic [4:0] group_block;
    logic [5:0] group_offset;
    logic [4:0] group_phase;

    logic [5:0] offset_step;
    logic       block_step;

    assign offset_step = group_offset + 6'(MACS);
    assign block_step  = offset_step >= BLOCK_RES;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_index  <= 8'd0;
            group_block  <= 5'd0;
            group_offset <= 6'd0;
            group_phase  <= 5'd0;
        end else if (take) begin
            if (group_index == LAST_GROUP) begin
                group_index  <= 8'd0;
                group_block  <= 5'd0;
                group_offset <= 6'd0;
                group_phase  <= 5'd0;
            end else begin
                group_index  <= group_index + 8'd1;
                group_block  <= group_block + {4'd0, block_step};
                group_offset <= block_step ? offset_step - BLOCK_RES : offset_step;
                group_phase  <= group_phase + 5'(MACS);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group register
    // ------------------------------------------------------------------------

    logic signed [16:0] group_i [MACS];
    logic signed [16:0] group_q [MACS];
    logic [4:0]         unit_phase [MACS];
    logic [MACS-1:0]    group_bank;
    logic [MACS-1:0]    group_valid;
    logic [1:0]         group_active;
    logic [1:0]         group_first;
    logic               group_completes;
    logic [4:0]         group_number;

    logic [MACS-1:0] load_upper;
    logic [MACS-1:0] load_bank;
    logic [MACS-1:0] load_valid;
    logic [1:0]      load_active;
    logic [1:0]      load_first;

    // A group that straddles two blocks sends its upper REs to the other
    // bank, and REs past the end of block 23 are padding and go nowhere.
    always_comb begin
        for (int unit = 0; unit < MACS; unit++) begin
            load_upper[unit] = (group_offset + 6'(unit)) >= BLOCK_RES;
            load_bank[unit]  = group_block[0] ^ load_upper[unit];
            load_valid[unit] = ~(load_upper[unit] & (group_block == LAST_BLOCK));
        end
        for (int bank = 0; bank < 2; bank++) begin
            load_active[bank] = |(load_valid & ~(load_bank ^ {MACS{bank[0]}}));
            load_first[bank]  = (bank[0] == group_block[0]) ? (group_offset == 6'd0) : 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            bin  <= 5'd0;
        end else if (take) begin
            busy <= 1'b1;
            bin  <= 5'd0;
        end else if (busy) begin
            busy <= bin != LAST_BIN;
            bin  <= bin + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            for (int unit = 0; unit < MACS; unit++) begin
                group_i[unit]    <= $signed(queue[unit][16:0]);
                group_q[unit]    <= $signed(queue[unit][33:17]);
                unit_phase[unit] <= group_phase + 5'(unit);
            end
            group_bank      <= load_bank;
            group_valid     <= load_valid;
            group_active    <= load_active;
            group_first     <= load_first;
            group_completes <= (group_offset + 6'(MACS)) > 6'd32;
            group_number    <= group_block;
        end
    end

    // ------------------------------------------------------------------------
    // Twiddles
    // ------------------------------------------------------------------------

    // The index accumulator runs one bin ahead, because the twiddle register
    // must hold the value of the bin in the group register.
    logic [4:0]         twiddle_index [MACS];
    logic signed [11:0] twiddle_cos [MACS];
    logic signed [11:0] twiddle_sin [MACS];
    logic signed [11:0] twiddle_nsin [MACS];

    always_ff @(posedge clk) begin
        for (int unit = 0; unit < MACS; unit++) begin
            if (take) begin
                twiddle_index[unit] <= 5'd0;
                {twiddle_cos[unit], twiddle_sin[unit], twiddle_nsin[unit]} <= twiddle(5'd0);
            end else begin
                twiddle_index[unit] <= twiddle_index[unit] + unit_phase[unit];
                {twiddle_cos[unit], twiddle_sin[unit], twiddle_nsin[unit]} <= twiddle(twiddle_index[unit] + unit_phase[unit]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    logic               product_valid;
    logic [4:0]         product_bin;
    logic [MACS-1:0]    product_bank;
    logic [MACS-1:0]    product_unit_valid;
    logic [1:0]         product_active;
    logic [1:0]         product_first;
    logic               product_completes;
    logic [4:0]         product_number;
    logic signed [22:0] i_cos_high [MACS];
    logic signed [23:0] i_cos_low [MACS];
    logic signed [22:0] q_nsin_high [MACS];
    logic signed [23:0] q_nsin_low [MACS];
    logic signed [22:0] i_sin_high [MACS];
    logic signed [23:0] i_sin_low [MACS];
    logic signed [22:0] q_cos_high [MACS];
    logic signed [23:0] q_cos_low [MACS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            read_enable   <= 2'b00;
        end else begin
            product_valid <= busy;
            read_enable   <= {2{busy}} & group_active & ~group_first;
        end
    end

    always_ff @(posedge clk) begin
        product_bin        <= bin;
        product_bank       <= group_bank;
        product_unit_valid <= group_valid;
        product_active     <= group_active;
        product_first      <= group_first;
        product_completes  <= group_completes & (bin == LAST_BIN);
        product_number     <= group_number;
        read_address       <= bin;
        for (int unit = 0; unit < MACS; unit++) begin
            i_cos_high[unit]  <= group_i[unit] * $signed(twiddle_cos[unit][11:6]);
            i_cos_low[unit]   <= group_i[unit] * $signed({1'b0, twiddle_cos[unit][5:0]});
            q_nsin_high[unit] <= group_q[unit] * $signed(twiddle_nsin[unit][11:6]);
            q_nsin_low[unit]  <= group_q[unit] * $signed({1'b0, twiddle_nsin[unit][5:0]});
            i_sin_high[unit]  <= group_i[unit] * $signed(twiddle_sin[unit][11:6]);
            i_sin_low[unit]   <= group_i[unit] * $signed({1'b0, twiddle_sin[unit][5:0]});
            q_cos_high[unit]  <= group_q[unit] * $signed(twiddle_cos[unit][11:6]);
            q_cos_low[unit]   <= group_q[unit] * $signed({1'b0, twiddle_cos[unit][5:0]});
        end
    end

    // ------------------------------------------------------------------------
    // Unit outputs
    // ------------------------------------------------------------------------

    logic               unit_stage_valid;
    logic [4:0]         unit_bin;
    logic [MACS-1:0]    unit_bank;
    logic [MACS-1:0]    unit_valid;
    logic [1:0]         unit_active;
    logic [1:0]         unit_first;
    logic               unit_completes;
    logic [4:0]         unit_number;
    logic signed [17:0] v_i [MACS];
    logic signed [17:0] v_q [MACS];
    logic signed [30:0] sum_i [MACS];
    logic signed [30:0] sum_q [MACS];

    always_comb begin
        for (int unit = 0; unit < MACS; unit++) begin
            sum_i[unit] = ((31'(i_cos_high[unit]) + 31'(q_nsin_high[unit])) <<< 6)
                        + 31'(i_cos_low[unit]) + 31'(q_nsin_low[unit]);
            sum_q[unit] = ((31'(i_sin_high[unit]) + 31'(q_cos_high[unit])) <<< 6)
                        + 31'(i_sin_low[unit]) + 31'(q_cos_low[unit]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unit_stage_valid <= 1'b0;
        end else begin
            unit_stage_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        unit_bin       <= product_bin;
        unit_bank      <= product_bank;
        unit_valid     <= product_unit_valid;
        unit_active    <= product_active;
        unit_first     <= product_first;
        unit_completes <= product_completes;
        unit_number    <= product_number;
        for (int unit = 0; unit < MACS; unit++) begin
            v_i[unit] <= sum_i[unit][28:11];
            v_q[unit] <= sum_q[unit][28:11];
        end
    end

    // ------------------------------------------------------------------------
    // Adder trees
    // ------------------------------------------------------------------------

    logic               tree_valid;
    logic [4:0]         tree_bin;
    logic [1:0]         tree_active;
    logic [1:0]         tree_first;
    logic               tree_completes;
    logic [4:0]         tree_number;
    logic signed [22:0] tree_i [2];
    logic signed [22:0] tree_q [2];
    logic signed [22:0] bank_sum_i [2];
    logic signed [22:0] bank_sum_q [2];
    logic [45:0]        bank_rdata [2];

    assign bank_rdata[0] = bank0_rdata;
    assign bank_rdata[1] = bank1_rdata;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_sum_i[bank] = 23'sd0;
            bank_sum_q[bank] = 23'sd0;
            for (int unit = 0; unit < MACS; unit++) begin
                if (unit_valid[unit] && (unit_bank[unit] == bank[0])) begin
                    bank_sum_i[bank] = bank_sum_i[bank] + 23'(v_i[unit]);
                    bank_sum_q[bank] = bank_sum_q[bank] + 23'(v_q[unit]);
                end
            end
        end
    end

    logic signed [22:0] stored_i [2];
    logic signed [22:0] stored_q [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= unit_stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        tree_bin       <= unit_bin;
        tree_active    <= unit_active;
        tree_first     <= unit_first;
        tree_completes <= unit_completes;
        tree_number    <= unit_number;
        for (int bank = 0; bank < 2; bank++) begin
            tree_i[bank]   <= bank_sum_i[bank];
            tree_q[bank]   <= bank_sum_q[bank];
            stored_i[bank] <= $signed(bank_rdata[bank][22:0]);
            stored_q[bank] <= $signed(bank_rdata[bank][45:23]);
        end
    end

    // ------------------------------------------------------------------------
    // Block bank update
    // ------------------------------------------------------------------------

    logic [45:0] update [2];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (tree_first[bank]) begin
                update[bank] = {tree_q[bank], tree_i[bank]};
            end else begin
                update[bank] = {stored_q[bank] + tree_q[bank], stored_i[bank] + tree_i[bank]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
            block_done   <= 1'b0;
        end else begin
            write_enable <= {2{tree_valid}} & tree_active;
            block_done   <= tree_valid & tree_completes;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= tree_bin;
        bank0_wdata   <= update[0];
        bank1_wdata   <= update[1];
        block_number  <= tree_number;
    end

endmodule
