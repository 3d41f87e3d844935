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

    function automatic int zero_bits(input int value);
        int count;
        count = 0;
        while ((count < 4) && ((value >> count) % 2 == 0)) begin
            count++;
        end
        return count;
    endfunction

    function automatic int tree_levels(input int rows);
        int count;
        int levels;
        count  = rows;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels++;
        end
        return levels;
    endfunction

    // The group phase advances by MACS, so its low zero bits are not stored
    localparam int PHASE_SHIFT = zero_bits(MACS);
    localparam int PHASE_BITS  = 5 - PHASE_SHIFT;

    // Above bit 17 a unit row holds copies of its sign, and every tree level
    // raises that bound by one bit. The tree's sum and carry bits above the
    // stored ones are copies of the top stored bit.
    localparam int TREE_LEVELS = tree_levels(MACS);
    localparam int SUM_TOP     = (TREE_LEVELS < 6) ? 16 + TREE_LEVELS : 22;
    localparam int CARRY_TOP   = (TREE_LEVELS < 5) ? 17 + TREE_LEVELS : 22;

    function automatic logic [23:0] twiddle(input logic [4:0] index);
        logic [23:0] entry;
        case (index)
            5'd0    : entry = { 12'sd2047,     12'sd0};
            5'd1    : entry = { 12'sd2008,   12'sd399};
            5'd2    : entry = { 12'sd1891,   12'sd783};
            5'd3    : entry = { 12'sd1702,  12'sd1137};
            5'd4    : entry = { 12'sd1447,  12'sd1447};
            5'd5    : entry = { 12'sd1137,  12'sd1702};
            5'd6    : entry = {  12'sd783,  12'sd1891};
            5'd7    : entry = {  12'sd399,  12'sd2008};
            5'd8    : entry = {    12'sd0,  12'sd2047};
            5'd9    : entry = { -12'sd399,  12'sd2008};
            5'd10   : entry = { -12'sd783,  12'sd1891};
            5'd11   : entry = {-12'sd1137,  12'sd1702};
            5'd12   : entry = {-12'sd1447,  12'sd1447};
            5'd13   : entry = {-12'sd1702,  12'sd1137};
            5'd14   : entry = {-12'sd1891,   12'sd783};
            5'd15   : entry = {-12'sd2008,   12'sd399};
            5'd16   : entry = {-12'sd2047,     12'sd0};
            5'd17   : entry = {-12'sd2008,  -12'sd399};
            5'd18   : entry = {-12'sd1891,  -12'sd783};
            5'd19   : entry = {-12'sd1702, -12'sd1137};
            5'd20   : entry = {-12'sd1447, -12'sd1447};
            5'd21   : entry = {-12'sd1137, -12'sd1702};
            5'd22   : entry = { -12'sd783, -12'sd1891};
            5'd23   : entry = { -12'sd399, -12'sd2008};
            5'd24   : entry = {    12'sd0, -12'sd2047};
            5'd25   : entry = {  12'sd399, -12'sd2008};
            5'd26   : entry = {  12'sd783, -12'sd1891};
            5'd27   : entry = { 12'sd1137, -12'sd1702};
            5'd28   : entry = { 12'sd1447, -12'sd1447};
            5'd29   : entry = { 12'sd1702, -12'sd1137};
            5'd30   : entry = { 12'sd1891,  -12'sd783};
            5'd31   : entry = { 12'sd2008,  -12'sd399};
            default : entry = 24'd0;
        endcase
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Group queue
    // ------------------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0][33:0] queue;
    logic [3:0]                   queue_count;
    logic                         busy;
    logic [4:0]                   bin;
    logic                         take;
    logic [3:0]                   insert_position;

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

    logic [7:0]            group_index;
    logic [4:0]            group_block;
    logic [5:0]            group_offset;
    logic [PHASE_BITS-1:0] group_phase;

    logic [5:0] offset_step;
    logic       block_step;

    assign offset_step = group_offset + 6'(MACS);
    assign block_step  = offset_step >= BLOCK_RES;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_index  <= 8'd0;
            group_block  <= 5'd0;
            group_offset <= 6'd0;
            group_phase  <= '0;
        end else if (take) begin
            if (group_index == LAST_GROUP) begin
                group_index  <= 8'd0;
                group_block  <= 5'd0;
                group_offset <= 6'd0;
                group_phase  <= '0;
            end else begin
                group_index  <= group_index + 8'd1;
                group_block  <= group_block + {4'd0, block_step};
                group_offset <= block_step ? offset_step - BLOCK_RES : offset_step;
                group_phase  <= group_phase + PHASE_BITS'(MACS >> PHASE_SHIFT);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group register
    // ------------------------------------------------------------------------

    logic signed [16:0]    group_i [MACS];
    logic signed [16:0]    group_q [MACS];
    logic [PHASE_BITS-1:0] held_phase;
    logic [MACS-1:0]       group_bank;
    logic [MACS-1:0]       group_valid;
    logic [1:0]            group_active;
    logic [1:0]            group_first;
    logic                  group_completes;
    logic [4:0]            group_number;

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
                group_i[unit] <= $signed(17'(queue[unit]));
                group_q[unit] <= $signed(17'(queue[unit] >> 17));
            end
            held_phase      <= group_phase;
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
    logic [4:0]      unit_phase [MACS];
    logic [4:0]      twiddle_index [MACS];
    logic [4:0]      index_next [MACS];
    logic [23:0]     twiddle_entry [MACS];
    logic [5:0][2:0] cos_encoded [MACS];
    logic [5:0][2:0] sin_encoded [MACS];
    logic [5:0][2:0] twiddle_cos [MACS];
    logic [5:0][2:0] twiddle_sin [MACS];

    always_comb begin
        for (int unit = 0; unit < MACS; unit++) begin
            unit_phase[unit]    = (5'(held_phase) << PHASE_SHIFT) + 5'(unit);
            index_next[unit]    = take ? 5'd0 : twiddle_index[unit] + unit_phase[unit];
            twiddle_entry[unit] = twiddle(index_next[unit]);
        end
    end

    for (genvar unit = 0; unit < MACS; unit++) begin : g_twiddle
        srs_booth_encoder #(
            .WIDTH (12)
        ) u_cos_encoder (
            .value  (twiddle_entry[unit][23:12]),
            .negate (1'b0),
            .digits (cos_encoded[unit])
        );

        srs_booth_encoder #(
            .WIDTH (12)
        ) u_sin_encoder (
            .value  (twiddle_entry[unit][11:0]),
            .negate (1'b0),
            .digits (sin_encoded[unit])
        );
    end

    always_ff @(posedge clk) begin
        for (int unit = 0; unit < MACS; unit++) begin
            twiddle_index[unit] <= index_next[unit];
            twiddle_cos[unit]   <= cos_encoded[unit];
            twiddle_sin[unit]   <= sin_encoded[unit];
        end
    end

    // ------------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------------

    logic [MACS-1:0][1:0][16:0]     unit_data;
    logic [MACS-1:0][1:0][5:0][2:0] i_digits;
    logic [MACS-1:0][1:0][5:0][2:0] q_digits;
    logic [28:0]                    i_sum_next [MACS];
    logic [28:0]                    i_carry_next [MACS];
    logic [28:0]                    q_sum_next [MACS];
    logic [28:0]                    q_carry_next [MACS];

    for (genvar unit = 0; unit < MACS; unit++) begin : g_product
        assign unit_data[unit][0] = group_i[unit];
        assign unit_data[unit][1] = group_q[unit];
        assign i_digits[unit][0]  = twiddle_cos[unit];
        assign i_digits[unit][1]  = twiddle_sin[unit] ^ {6{3'b100}};
        assign q_digits[unit][0]  = twiddle_sin[unit];
        assign q_digits[unit][1]  = twiddle_cos[unit];

        srs_booth_sum #(
            .DATA_WIDTH (17),
            .DIGITS     (6),
            .PRODUCTS   (2),
            .WIDTH      (29)
        ) u_i_product (
            .data   (unit_data[unit]),
            .digits (i_digits[unit]),
            .sum    (i_sum_next[unit]),
            .carry  (i_carry_next[unit])
        );

        srs_booth_sum #(
            .DATA_WIDTH (17),
            .DIGITS     (6),
            .PRODUCTS   (2),
            .WIDTH      (29)
        ) u_q_product (
            .data   (unit_data[unit]),
            .digits (q_digits[unit]),
            .sum    (q_sum_next[unit]),
            .carry  (q_carry_next[unit])
        );
    end

    // The two lowest carry bits of a product are always zero, so the two
    // lowest sum bits carry nothing into the bits used and are not stored.
    logic            product_valid;
    logic [MACS-1:0] product_select [2];
    logic [1:0]      product_active;
    logic [1:0]      product_first;
    logic            product_completes;
    logic [4:0]      product_number;
    logic [28:2]     i_sum [MACS];
    logic [28:2]     i_carry [MACS];
    logic [28:2]     q_sum [MACS];
    logic [28:2]     q_carry [MACS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            read_enable   <= 2'b00;
        end else begin
            product_valid <= busy;
            read_enable   <= {2{busy}} & group_active & ~group_first;
        end
    end

    // The bank select of each unit is decoded here, a stage ahead of the
    // adder trees that use it. The read address is the bin of this stage.
    always_ff @(posedge clk) begin
        product_select[0] <= group_valid & ~group_bank;
        product_select[1] <= group_valid & group_bank;
        product_active    <= group_active;
        product_first     <= group_first;
        product_completes <= group_completes & (bin == LAST_BIN);
        product_number    <= group_number;
        read_address      <= bin;
        for (int unit = 0; unit < MACS; unit++) begin
            i_sum[unit]   <= i_sum_next[unit][28:2];
            i_carry[unit] <= i_carry_next[unit][28:2];
            q_sum[unit]   <= q_sum_next[unit][28:2];
            q_carry[unit] <= q_carry_next[unit][28:2];
        end
    end

    // ------------------------------------------------------------------------
    // Unit outputs
    // ------------------------------------------------------------------------

    logic               unit_stage_valid;
    logic [4:0]         unit_bin;
    logic [MACS-1:0]    unit_select [2];
    logic [1:0]         unit_active;
    logic [1:0]         unit_first;
    logic               unit_completes;
    logic [4:0]         unit_number;
    logic signed [17:0] v_i [MACS];
    logic signed [17:0] v_q [MACS];
    logic [28:2]        sum_i [MACS];
    logic [28:2]        sum_q [MACS];

    for (genvar unit = 0; unit < MACS; unit++) begin : g_unit_adder
        srs_prefix_adder #(
            .WIDTH (27)
        ) u_i_adder (
            .augend (i_sum[unit]),
            .addend (i_carry[unit]),
            .sum    (sum_i[unit])
        );

        srs_prefix_adder #(
            .WIDTH (27)
        ) u_q_adder (
            .augend (q_sum[unit]),
            .addend (q_carry[unit]),
            .sum    (sum_q[unit])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unit_stage_valid <= 1'b0;
        end else begin
            unit_stage_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        unit_bin       <= read_address;
        unit_active    <= product_active;
        unit_first     <= product_first;
        unit_completes <= product_completes;
        unit_number    <= product_number;
        for (int bank = 0; bank < 2; bank++) begin
            unit_select[bank] <= product_select[bank];
        end
        for (int unit = 0; unit < MACS; unit++) begin
            v_i[unit] <= $signed(sum_i[unit][28:11]);
            v_q[unit] <= $signed(sum_q[unit][28:11]);
        end
    end

    // ------------------------------------------------------------------------
    // Adder trees
    // ------------------------------------------------------------------------

    logic [1:0][MACS-1:0][22:0] tree_row_i;
    logic [1:0][MACS-1:0][22:0] tree_row_q;
    logic [22:0]                tree_sum_i_next [2];
    logic [22:0]                tree_carry_i_next [2];
    logic [22:0]                tree_sum_q_next [2];
    logic [22:0]                tree_carry_q_next [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_tree
        for (genvar unit = 0; unit < MACS; unit++) begin : g_row
            assign tree_row_i[bank][unit] = {23{unit_select[bank][unit]}} & 23'(v_i[unit]);
            assign tree_row_q[bank][unit] = {23{unit_select[bank][unit]}} & 23'(v_q[unit]);
        end

        srs_carry_save_tree #(
            .ROWS  (MACS),
            .WIDTH (23)
        ) u_i_tree (
            .row   (tree_row_i[bank]),
            .sum   (tree_sum_i_next[bank]),
            .carry (tree_carry_i_next[bank])
        );

        srs_carry_save_tree #(
            .ROWS  (MACS),
            .WIDTH (23)
        ) u_q_tree (
            .row   (tree_row_q[bank]),
            .sum   (tree_sum_q_next[bank]),
            .carry (tree_carry_q_next[bank])
        );
    end

    logic        tree_valid;
    logic [4:0]  tree_bin;
    logic [1:0]  tree_active;
    logic [1:0]  tree_first;
    logic        tree_completes;
    logic [4:0]  tree_number;
    logic [SUM_TOP:0]   tree_sum_i [2];
    logic [CARRY_TOP:0] tree_carry_i [2];
    logic [SUM_TOP:0]   tree_sum_q [2];
    logic [CARRY_TOP:0] tree_carry_q [2];
    logic [22:0] stored_i [2];
    logic [22:0] stored_q [2];
    logic [45:0] bank_rdata [2];

    assign bank_rdata[0] = bank0_rdata;
    assign bank_rdata[1] = bank1_rdata;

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
            tree_sum_i[bank]   <= tree_sum_i_next[bank][SUM_TOP:0];
            tree_carry_i[bank] <= tree_carry_i_next[bank][CARRY_TOP:0];
            tree_sum_q[bank]   <= tree_sum_q_next[bank][SUM_TOP:0];
            tree_carry_q[bank] <= tree_carry_q_next[bank][CARRY_TOP:0];
            stored_i[bank]     <= bank_rdata[bank][22:0];
            stored_q[bank]     <= bank_rdata[bank][45:23];
        end
    end

    // ------------------------------------------------------------------------
    // Block bank update
    // ------------------------------------------------------------------------

    logic [1:0][2:0][22:0] update_row_i;
    logic [1:0][2:0][22:0] update_row_q;
    logic [22:0]           update_sum_i [2];
    logic [22:0]           update_carry_i [2];
    logic [22:0]           update_sum_q [2];
    logic [22:0]           update_carry_q [2];
    logic [22:0]           update_i [2];
    logic [22:0]           update_q [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_update
        // The first group of a block writes its tree sum alone
        assign update_row_i[bank][0] = {23{~tree_first[bank]}} & stored_i[bank];
        assign update_row_i[bank][1] = 23'($signed(tree_sum_i[bank]));
        assign update_row_i[bank][2] = 23'($signed(tree_carry_i[bank]));
        assign update_row_q[bank][0] = {23{~tree_first[bank]}} & stored_q[bank];
        assign update_row_q[bank][1] = 23'($signed(tree_sum_q[bank]));
        assign update_row_q[bank][2] = 23'($signed(tree_carry_q[bank]));

        srs_carry_save_tree #(
            .ROWS  (3),
            .WIDTH (23)
        ) u_i_merge (
            .row   (update_row_i[bank]),
            .sum   (update_sum_i[bank]),
            .carry (update_carry_i[bank])
        );

        srs_carry_save_tree #(
            .ROWS  (3),
            .WIDTH (23)
        ) u_q_merge (
            .row   (update_row_q[bank]),
            .sum   (update_sum_q[bank]),
            .carry (update_carry_q[bank])
        );

        srs_prefix_adder #(
            .WIDTH (23)
        ) u_i_adder (
            .augend (update_sum_i[bank]),
            .addend (update_carry_i[bank]),
            .sum    (update_i[bank])
        );

        srs_prefix_adder #(
            .WIDTH (23)
        ) u_q_adder (
            .augend (update_sum_q[bank]),
            .addend (update_carry_q[bank]),
            .sum    (update_q[bank])
        );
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
        bank0_wdata   <= {update_q[0], update_i[0]};
        bank1_wdata   <= {update_q[1], update_i[1]};
        block_number  <= tree_number;
    end

endmodule
