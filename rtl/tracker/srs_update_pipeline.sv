// ============================================================================
// srs_update_pipeline.sv
// Filter table read-modify-write pipeline for eight banks
// ============================================================================

module srs_update_pipeline (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   filter_shift,
    input  logic         clear_active,
    input  logic [6:0]   clear_address,
    input  logic         update_valid,
    input  logic [5:0]   update_user,
    input  logic [4:0]   update_beam,
    input  logic [25:0]  update_power,
    input  logic         age_request,
    input  logic [2:0]   age_bank,
    input  logic [6:0]   age_address,
    output logic         age_grant,
    input  logic         query_request,
    input  logic [2:0]   query_bank,
    input  logic [6:0]   query_address,
    output logic         query_grant,
    output logic         query_valid,
    output logic [25:0]  query_low_power,
    output logic [25:0]  query_high_power,
    output logic [7:0]   bank_read_enable,
    output logic [6:0]   bank_read_address,
    input  logic [511:0] bank_rdata,
    output logic [7:0]   bank_write_enable,
    output logic [6:0]   bank_write_address,
    output logic [63:0]  bank_wdata,
    output logic [63:0]  bank_wmask
);

    localparam logic [63:0] CLEAR_WORD = {6'h3F, 26'd0, 6'h3F, 26'd0};

    // ------------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------------
    logic       select_update;
    logic       select_age;
    logic       select_query;
    logic [2:0] select_bank;
    logic [6:0] select_address;
    logic [7:0] select_bank_onehot;

    assign age_grant   = age_request & ~update_valid;
    assign query_grant = query_request & ~update_valid & ~age_request;

    assign select_update = update_valid;
    assign select_age    = age_grant;
    assign select_query  = query_grant;

    always_comb begin
        if (update_valid) begin
            select_bank    = update_user[2:0];
            select_address = {update_user[5:3], update_beam[4:1]};
        end else if (age_request) begin
            select_bank    = age_bank;
            select_address = age_address;
        end else begin
            select_bank    = query_bank;
            select_address = query_address;
        end
    end

    always_comb begin
        select_bank_onehot = 8'd0;
        select_bank_onehot[select_bank] = select_update | select_age | select_query;
    end

    // ------------------------------------------------------------------------
    // Stage R: bank read
    // ------------------------------------------------------------------------
    logic        r_update;
    logic        r_age;
    logic        r_query;
    logic [7:0]  r_read_enable;
    logic [9:0]  r_key;
    logic        r_half;
    logic [25:0] r_power;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_update      <= 1'b0;
            r_age         <= 1'b0;
            r_query       <= 1'b0;
            r_read_enable <= 8'd0;
        end else begin
            r_update      <= select_update;
            r_age         <= select_age;
            r_query       <= select_query;
            r_read_enable <= select_bank_onehot;
        end
    end

    always_ff @(posedge clk) begin
        r_key   <= {select_bank, select_address};
        r_half  <= update_beam[0];
        r_power <= update_power;
    end

    assign bank_read_enable  = r_read_enable;
    assign bank_read_address = r_key[6:0];

    // Word address compares against the three writes ahead
    logic        m_write;
    logic [9:0]  m_key;
    logic        f_write;
    logic [9:0]  f_key;
    logic        w_write;
    logic [9:0]  w_key;
    logic [63:0] w_word;
    logic [63:0] history_near;
    logic        r_hit_near;
    logic        r_hit_middle;
    logic        r_hit_far;

    assign r_hit_near   = m_write & (r_key == m_key);
    assign r_hit_middle = f_write & (r_key == f_key);
    assign r_hit_far    = w_write & (r_key == w_key);

    // ------------------------------------------------------------------------
    // Stage M: bank read data
    // ------------------------------------------------------------------------
    logic        m_update;
    logic        m_age;
    logic        m_query;
    logic [7:0]  m_read_enable;
    logic        m_half;
    logic [25:0] m_power;
    logic        m_hit_near;
    logic        m_hit_middle;
    logic        m_hit_far;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_update      <= 1'b0;
            m_age         <= 1'b0;
            m_query       <= 1'b0;
            m_read_enable <= 8'd0;
        end else begin
            m_update      <= r_update;
            m_age         <= r_age;
            m_query       <= r_query;
            m_read_enable <= r_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        m_key        <= r_key;
        m_half       <= r_half;
        m_power      <= r_power;
        m_hit_near   <= r_hit_near;
        m_hit_middle <= r_hit_middle;
        m_hit_far    <= r_hit_far;
    end

    assign m_write = m_update | m_age;

    // Bank read data select
    logic [63:0] m_word;

    always_comb begin
        m_word = 64'd0;
        for (int bank = 0; bank < 8; bank++) begin
            m_word = m_word | ({64{m_read_enable[bank]}} & bank_rdata[64 * bank +: 64]);
        end
    end

    // Forward select, newest source first
    logic [3:0] m_select;

    assign m_select[1] = m_hit_near;
    assign m_select[2] = m_hit_middle & ~m_hit_near;
    assign m_select[3] = m_hit_far & ~m_hit_middle & ~m_hit_near;
    assign m_select[0] = ~(m_hit_near | m_hit_middle | m_hit_far);

    // The two and three cycles older words are in w_word and history_near
    // now, so only the one-cycle-old word is left for F to select.
    logic [63:0] m_source_word;

    assign m_source_word = ({64{m_select[0]}} & m_word)
                         | ({64{m_select[2]}} & w_word)
                         | ({64{m_select[3]}} & history_near);

    // Filter operands that depend on X and k only
    logic [25:0] m_power_high;
    logic [14:0] m_mask;
    logic [14:0] m_power_low;
    logic [15:0] m_shift_select;

    assign m_power_high   = m_power >> filter_shift;
    assign m_mask         = 15'((16'd1 << filter_shift) - 16'd1);
    assign m_power_low    = m_power[14:0] & m_mask;
    assign m_shift_select = 16'd1 << filter_shift;

    // ------------------------------------------------------------------------
    // Stage F: forward, filter and age
    // ------------------------------------------------------------------------
    logic        f_update_low;
    logic        f_update_high;
    logic        f_age;
    logic        f_query;
    logic [7:0]  f_write_enable;
    logic [63:0] f_source_word;
    logic [25:0] f_power_high;
    logic [14:0] f_power_low;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            f_write        <= 1'b0;
            f_query        <= 1'b0;
            f_write_enable <= 8'd0;
        end else begin
            f_write        <= m_write;
            f_query        <= m_query;
            f_write_enable <= m_read_enable & {8{m_write}};
        end
    end

    always_ff @(posedge clk) begin
        f_key         <= m_key;
        f_update_low  <= m_update & ~m_half;
        f_update_high <= m_update & m_half;
        f_age         <= m_age;
        f_source_word <= m_source_word;
        f_power_high  <= m_power_high;
        f_power_low   <= m_power_low;
    end

    // Select copies
    // The forward select has one copy for each byte and the shift and mask
    // one for each half, so that no select net needs a buffer tree. The keep
    // attribute stops synthesis from merging the copies.
    logic [7:0]  f_near;
    logic [15:0] f_low_shift_select;
    logic [15:0] f_high_shift_select;
    logic [14:0] f_low_mask;
    logic [14:0] f_high_mask;

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_near
        (* keep *)
        always_ff @(posedge clk) begin
            f_near[byte_index] <= m_select[1];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        f_low_shift_select <= m_shift_select;
        f_low_mask         <= m_mask;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        f_high_shift_select <= m_shift_select;
        f_high_mask         <= m_mask;
    end

    // Forward mux
    logic [63:0] forward_word;

    always_comb begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            forward_word[8 * byte_index +: 8] = f_near[byte_index] ? w_word[8 * byte_index +: 8]
                                                                   : f_source_word[8 * byte_index +: 8];
        end
    end

    // P + floor((X - P) / 2^k) is computed as P - (P >> k) + (X >> k) - borrow,
    // where borrow is set when the k low bits of X are below those of P. This
    // keeps a single carry chain in F, after a carry-save step. Each half has
    // its own filter, so the half select is the write mux at the end.
    function automatic logic [25:0] filter_power(
        input logic [25:0] entry_power,
        input logic [15:0] shift_select,
        input logic [14:0] mask,
        input logic [25:0] measured_high,
        input logic [14:0] measured_low
    );
        logic [25:0] entry_high;
        logic [14:0] entry_low;
        logic        borrow;
        logic [25:0] sum_bits;
        logic [24:0] carry_bits;

        entry_high = 26'd0;
        for (int shift = 0; shift < 16; shift++) begin
            entry_high = entry_high | ({26{shift_select[shift]}} & (entry_power >> shift));
        end
        entry_low = entry_power[14:0] & mask;
        borrow    = measured_low < entry_low;

        sum_bits   = entry_power ^ ~entry_high ^ measured_high;
        carry_bits = (entry_power[24:0] & ~entry_high[24:0])
                   | (entry_power[24:0] & measured_high[24:0])
                   | (~entry_high[24:0] & measured_high[24:0]);

        return sum_bits + {carry_bits, ~borrow};
    endfunction

    logic [25:0] filtered_low;
    logic [25:0] filtered_high;

    assign filtered_low  = filter_power(forward_word[25:0], f_low_shift_select, f_low_mask,
                                        f_power_high, f_power_low);
    assign filtered_high = filter_power(forward_word[57:32], f_high_shift_select, f_high_mask,
                                        f_power_high, f_power_low);

    // Saturating age
    logic [5:0] age_low;
    logic [5:0] age_high;
    logic [5:0] aged_low;
    logic [5:0] aged_high;

    assign age_low   = forward_word[31:26];
    assign age_high  = forward_word[63:58];
    assign aged_low  = (&age_low) ? age_low : age_low + 6'd1;
    assign aged_high = (&age_high) ? age_high : age_high + 6'd1;

    // New word
    logic [31:0] next_low;
    logic [31:0] next_high;

    always_comb begin
        if (f_update_low) begin
            next_low = {6'd0, filtered_low};
        end else if (f_age) begin
            next_low = {aged_low, forward_word[25:0]};
        end else begin
            next_low = forward_word[31:0];
        end

        if (f_update_high) begin
            next_high = {6'd0, filtered_high};
        end else if (f_age) begin
            next_high = {aged_high, forward_word[57:32]};
        end else begin
            next_high = forward_word[63:32];
        end
    end

    // ------------------------------------------------------------------------
    // Stage W: bank write and history
    // ------------------------------------------------------------------------
    logic [7:0] w_write_enable;
    logic [6:0] w_address;
    logic       w_mask_low;
    logic       w_mask_high;
    logic       w_clear;
    logic       w_query;
    logic       history_query;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_write        <= 1'b0;
            w_query        <= 1'b0;
            w_clear        <= 1'b0;
            w_write_enable <= 8'd0;
            history_query  <= 1'b0;
        end else begin
            w_write        <= f_write;
            w_query        <= f_query;
            w_clear        <= clear_active;
            w_write_enable <= clear_active ? 8'hFF : f_write_enable;
            history_query  <= w_query;
        end
    end

    always_ff @(posedge clk) begin
        w_word       <= {next_high, next_low};
        w_key        <= f_key;
        w_address    <= clear_active ? clear_address : f_key[6:0];
        w_mask_low   <= clear_active | f_age | f_update_low;
        w_mask_high  <= clear_active | f_age | f_update_high;
        history_near <= w_word;
    end

    // The post-reset clear word is gated in at the bank pins, so that the
    // one-cycle F loop carries no clear select.
    assign bank_write_enable  = w_write_enable;
    assign bank_write_address = w_address;
    assign bank_wdata         = (w_word & ~{64{w_clear}}) | (CLEAR_WORD & {64{w_clear}});
    assign bank_wmask         = {{32{w_mask_high}}, {32{w_mask_low}}};

    // Query words leave one cycle after W
    assign query_valid      = history_query;
    assign query_low_power  = history_near[25:0];
    assign query_high_power = history_near[57:32];

endmodule
