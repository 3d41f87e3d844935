// ============================================================================
// srs_peak_search.sv
// Window peaks and report selection for each subband
// ============================================================================

module srs_peak_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        subband_done,
    input  logic [1:0]  subband,

    input  logic [6:0]  occasion,
    input  logic [7:0]  user_valid,
    input  logic [47:0] user,
    input  logic [4:0]  beam,
    input  logic        symbol_error,

    output logic [1:0]  power_read_enable,
    output logic [4:0]  power_read_address,
    input  logic [31:0] power0_value,
    input  logic [31:0] power1_value,

    output logic        report_request,
    output logic [63:0] report_word,
    output logic        report_final,
    input  logic        report_accept,
    output logic        search_empty
);

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        SELECT,
        COMPARE,
        EMIT
    } state_t;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    state_t     state;
    logic       request_pending;
    logic [1:0] request_subband;
    logic       start;

    assign start = (state == IDLE) & request_pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            request_subband <= 2'd0;
        end else if (subband_done) begin
            request_pending <= 1'b1;
            request_subband <= subband;
        end else if (start) begin
            request_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Search copy of the descriptor
    // ------------------------------------------------------------------------

    // The copy is taken at the first subband, because the processor copy
    // already holds the next symbol while the last subband is searched.
    logic [7:0]  load_primary;
    logic [63:0] load_partner;

    always_comb begin
        for (int row = 0; row < 8; row++) begin
            load_primary[row] = user_valid[row];
            for (int column = 0; column < 8; column++) begin
                load_partner[8 * row + column] = (column > row) & user_valid[column]
                                               & (user[6 * column +: 6] == user[6 * row +: 6]);
                if ((column < row) && user_valid[column] && (user[6 * column +: 6] == user[6 * row +: 6])) begin
                    load_primary[row] = 1'b0;
                end
            end
        end
    end

    logic        copy_clk;
    logic [6:0]  search_occasion;
    logic [47:0] search_user;
    logic [4:0]  search_beam;
    logic        search_error;
    logic [7:0]  primary;
    logic [63:0] partner;

    srs_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (start & (request_subband == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        search_occasion <= occasion;
        search_user     <= user;
        search_beam     <= beam;
        search_error    <= symbol_error;
        primary         <= load_primary;
        partner         <= load_partner;
    end

    // ------------------------------------------------------------------------
    // Bin scan
    // ------------------------------------------------------------------------

    logic [1:0] active_subband;
    logic       reading;
    logic [4:0] read_bin;

    assign power_read_enable[0] = reading & ~active_subband[0];
    assign power_read_enable[1] = reading & active_subband[0];
    assign power_read_address   = read_bin;

    logic        data_valid;
    logic [4:0]  data_bin;
    logic        value_valid;
    logic [4:0]  value_bin;
    logic [31:0] value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid  <= 1'b0;
            value_valid <= 1'b0;
        end else begin
            data_valid  <= reading;
            value_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_bin  <= read_bin;
        value_bin <= data_bin;
        value     <= active_subband[0] ? power1_value : power0_value;
    end

    // Running peak of the window, ties to the lower bin
    logic [31:0] running_value;
    logic [1:0]  running_offset;
    logic        value_better;
    logic [31:0] peak_value;
    logic [1:0]  peak_offset;
    logic [31:0] window_value [8];
    logic [1:0]  window_offset [8];

    assign value_better = (value_bin[1:0] == 2'd0) | (value > running_value);
    assign peak_value   = value_better ? value : running_value;
    assign peak_offset  = value_better ? value_bin[1:0] : running_offset;

    always_ff @(posedge clk) begin
        if (value_valid) begin
            running_value  <= peak_value;
            running_offset <= peak_offset;
            if (value_bin[1:0] == 2'd3) begin
                window_value[value_bin[4:2]]  <= peak_value;
                window_offset[value_bin[4:2]] <= peak_offset;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report selection
    // ------------------------------------------------------------------------

    // The window of shift c starts at bin 4((8 - c) mod 8). Every step into
    // SELECT sets other to the new shift, so that the window multiplexer
    // does not wait for the state decode.
    logic [2:0]  shift;
    logic [2:0]  other;
    logic [2:0]  window;
    logic [31:0] candidate_value;
    logic [4:0]  candidate_bin;
    logic [31:0] best_value;
    logic [4:0]  best_bin;
    logic        candidate_better;
    logic        later_primary;

    // The comparison is split into two halves kept as nets, so that mapping
    // cannot chain all 37 bits into one carry path.
    (* keep *) logic upper_greater;
    (* keep *) logic upper_equal;
    (* keep *) logic lower_greater;

    assign window           = 3'd0 - other;
    assign candidate_value  = window_value[window];
    assign candidate_bin    = {window, window_offset[window]};
    assign upper_greater    = candidate_value[31:13] > best_value[31:13];
    assign upper_equal      = candidate_value[31:13] == best_value[31:13];
    assign lower_greater    = {candidate_value[12:0], ~candidate_bin} > {best_value[12:0], ~best_bin};
    assign candidate_better = upper_greater | (upper_equal & lower_greater);
    assign later_primary    = |(primary & ~((8'd2 << shift) - 8'd1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            reading        <= 1'b0;
            read_bin       <= 5'd0;
            shift          <= 3'd0;
            other          <= 3'd0;
            active_subband <= 2'd0;
            search_empty   <= 1'b0;
        end else begin
            search_empty <= 1'b0;
            case (state)
                IDLE : begin
                    if (start) begin
                        state          <= SCAN;
                        reading        <= 1'b1;
                        read_bin       <= 5'd0;
                        active_subband <= request_subband;
                    end
                end

                SCAN : begin
                    if (reading) begin
                        reading  <= read_bin != 5'd31;
                        read_bin <= read_bin + 5'd1;
                    end
                    if (value_valid && (value_bin == 5'd31)) begin
                        state <= SELECT;
                        shift <= 3'd0;
                        other <= 3'd0;
                    end
                end

                SELECT : begin
                    if (primary[shift] && (shift == 3'd7)) begin
                        state <= EMIT;
                    end else if (primary[shift]) begin
                        state <= COMPARE;
                        other <= shift + 3'd1;
                    end else if (shift == 3'd7) begin
                        state        <= IDLE;
                        search_empty <= (active_subband == 2'd3) & (primary == 8'd0);
                    end else begin
                        shift <= shift + 3'd1;
                        other <= shift + 3'd1;
                    end
                end

                COMPARE : begin
                    other <= other + 3'd1;
                    if (other == 3'd7) begin
                        state <= EMIT;
                    end
                end

                EMIT : begin
                    if (report_accept && (shift == 3'd7)) begin
                        state <= IDLE;
                    end else if (report_accept) begin
                        state <= SELECT;
                        shift <= shift + 3'd1;
                        other <= shift + 3'd1;
                    end
                end

                default : begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == SELECT) || ((state == COMPARE) && partner[{shift, other}] && candidate_better)) begin
            best_value <= candidate_value;
            best_bin   <= candidate_bin;
        end
    end

    assign report_request = state == EMIT;
    assign report_final   = (active_subband == 2'd3) & ~later_primary;

    assign report_word[31:0]  = best_value;
    assign report_word[36:32] = best_bin;
    assign report_word[38:37] = active_subband;
    assign report_word[44:39] = search_user[6 * shift +: 6];
    assign report_word[46:45] = 2'd0;
    assign report_word[51:47] = search_beam;
    assign report_word[58:52] = search_occasion;
    assign report_word[59]    = search_error;
    assign report_word[62:60] = shift;
    assign report_word[63]    = 1'b0;

endmodule
