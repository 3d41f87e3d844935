// ============================================================================
// srs_lane_reader.sv
// Buffer reader and resource element serializer
// ============================================================================

module srs_lane_reader #(
    parameter int MACS = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pending_valid,
    input  logic         pending_buffer,
    input  logic [7:0]   pending_words,
    output logic         take,

    output logic         reading_active,
    output logic         reading_buffer,
    output logic [7:0]   read_pointer,
    output logic [7:0]   read_words,
    output logic [1:0]   read_enable,
    output logic [7:0]   read_address,
    input  logic [127:0] buffer0_rdata,
    input  logic [127:0] buffer1_rdata,

    output logic         re_valid,
    output logic         re_first,
    output logic [31:0]  re_data,
    input  logic         group_taken
);

    // Every symbol is padded with zero REs to a whole number of groups
    localparam int GROUPS         = (792 + MACS - 1) / MACS;
    localparam int SYMBOL_RES     = GROUPS * MACS;
    localparam int WORDS          = (SYMBOL_RES + 3) / 4;
    localparam int LAST_WORD_RES  = SYMBOL_RES - 4 * (WORDS - 1);
    localparam int QUEUE_DEPTH    = MACS + 4;

    // Credits move in steps of a word, the tail word or a group, and are
    // counted in the largest power of two that divides all three, because
    // the low bits of a count in REs would stay at zero.
    localparam int CREDIT_SHIFT   = (MACS % 4 == 0 && LAST_WORD_RES % 4 == 0) ? 2
                                  : (MACS % 2 == 0 && LAST_WORD_RES % 2 == 0) ? 1 : 0;
    localparam int CREDIT_BITS    = 4 - CREDIT_SHIFT;

    localparam logic [7:0] LAST_WORD = 8'(WORDS - 1);
    localparam logic [7:0] END_WORD  = 8'(WORDS);
    localparam logic [3:0] DEPTH     = 4'(QUEUE_DEPTH);
    localparam logic [3:0] GROUP_RES = 4'(MACS);
    localparam logic [3:0] TAIL_RES  = 4'(LAST_WORD_RES);

    // ------------------------------------------------------------------------
    // Symbol start
    // ------------------------------------------------------------------------

    logic [7:0] word_index;
    logic       fetched_all;

    assign fetched_all = ~reading_active | (word_index == END_WORD);
    assign take        = pending_valid & fetched_all;

    // ------------------------------------------------------------------------
    // Fetch decision and credits
    // ------------------------------------------------------------------------

    // Credits count the REs fetched and not yet taken by a group. They keep
    // the group queue from overflowing, and nothing before it stalls.
    logic [CREDIT_BITS-1:0] credits;
    logic [3:0]             reserved;
    logic [3:0]             word_res;
    logic                   fetch;
    logic                   fetch_pending;
    logic                   data_pending;
    logic                   word_valid;
    logic                   word_drained;

    assign word_res = (word_index == LAST_WORD) ? TAIL_RES : 4'd4;
    assign reserved = 4'(credits) << CREDIT_SHIFT;
    assign fetch    = ~take & reading_active & (word_index != END_WORD)
                    & ~fetch_pending & ~data_pending & (~word_valid | word_drained)
                    & ((reserved + word_res) <= DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading_active <= 1'b0;
            reading_buffer <= 1'b0;
            read_words     <= 8'd0;
            word_index     <= 8'd0;
            credits        <= '0;
        end else begin
            if (take) begin
                reading_active <= 1'b1;
                reading_buffer <= pending_buffer;
                read_words     <= pending_words;
                word_index     <= 8'd0;
            end else if (fetch) begin
                word_index <= word_index + 8'd1;
            end
            credits <= credits + CREDIT_BITS'((fetch ? word_res : 4'd0) >> CREDIT_SHIFT)
                               - CREDIT_BITS'((group_taken ? GROUP_RES : 4'd0) >> CREDIT_SHIFT);
        end
    end

    assign read_pointer = word_index;

    // ------------------------------------------------------------------------
    // Buffer read
    // ------------------------------------------------------------------------

    logic fetch_real;
    logic fetch_first;
    logic data_real;
    logic data_buffer;
    logic data_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_pending <= 1'b0;
            data_pending  <= 1'b0;
            read_enable   <= 2'b00;
        end else begin
            fetch_pending  <= fetch;
            data_pending   <= fetch_pending;
            read_enable[0] <= fetch & (word_index < read_words) & ~reading_buffer;
            read_enable[1] <= fetch & (word_index < read_words) & reading_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            read_address <= word_index;
            fetch_real   <= word_index < read_words;
            fetch_first  <= word_index == 8'd0;
        end
        if (fetch_pending) begin
            data_real   <= fetch_real;
            data_buffer <= read_enable[1];
            data_first  <= fetch_first;
        end
    end

    // ------------------------------------------------------------------------
    // Word register and serializer
    // ------------------------------------------------------------------------

    logic [127:0] word_data;
    logic         word_first;
    logic [1:0]   word_last_re;
    logic [1:0]   re_select;

    // Every word holds four REs unless the padded symbol ends in a shorter
    // one, which is then flagged along the read pipeline.
    if (LAST_WORD_RES == 4) begin : g_whole_words
        assign word_last_re = 2'd3;
    end else begin : g_short_tail
        logic fetch_last;
        logic data_last;
        logic word_last;

        always_ff @(posedge clk) begin
            if (fetch) begin
                fetch_last <= word_index == LAST_WORD;
            end
            if (fetch_pending) begin
                data_last <= fetch_last;
            end
            if (data_pending) begin
                word_last <= data_last;
            end
        end

        assign word_last_re = word_last ? 2'(LAST_WORD_RES - 1) : 2'd3;
    end

    assign word_drained = word_valid & (re_select == word_last_re);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            re_select  <= 2'd0;
        end else begin
            if (data_pending) begin
                word_valid <= 1'b1;
                re_select  <= 2'd0;
            end else if (word_drained) begin
                word_valid <= 1'b0;
            end else if (word_valid) begin
                re_select <= re_select + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_pending) begin
            word_first <= data_first;
            if (!data_real) begin
                word_data <= 128'd0;
            end else if (data_buffer) begin
                word_data <= buffer1_rdata;
            end else begin
                word_data <= buffer0_rdata;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            re_valid <= 1'b0;
            re_first <= 1'b0;
        end else begin
            re_valid <= word_valid;
            re_first <= word_valid & word_first & (re_select == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        case (re_select)
            2'd0    : re_data <= word_data[31:0];
            2'd1    : re_data <= word_data[63:32];
            2'd2    : re_data <= word_data[95:64];
            default : re_data <= word_data[127:96];
        endcase
    end

endmodule
