// ============================================================================
// srs_lane_writer.sv
// Sample writer, framing checks and buffer bookkeeping
// ============================================================================

module srs_lane_writer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [63:0]  sample_tdata,
    input  logic         sample_tvalid,
    input  logic         sample_tready,
    input  logic         sample_tlast,
    input  logic [13:0]  sample_tuser,
    output logic         ready,

    input  logic         sof_credit,
    output logic         sof_valid,
    output logic [6:0]   sof_occasion,
    output logic [1:0]   sof_sequence,
    output logic         frame_error,

    output logic         head_valid,
    output logic         head_buffer,
    output logic [1:0]   head_sequence,
    output logic [6:0]   head_occasion,
    input  logic         command_start,
    input  logic         command_drop,
    input  logic         command_buffer,
    output logic         start_accept,

    output logic         pending_valid,
    output logic         pending_buffer,
    output logic [7:0]   pending_words,
    output logic         pending_frame_error,
    output logic [4:0]   pending_beam,
    output logic [6:0]   pending_occasion,
    input  logic         take,

    input  logic         reading_active,
    input  logic         reading_buffer,
    input  logic [7:0]   read_pointer,
    input  logic [7:0]   read_words,
    input  logic [1:0]   read_enable,

    output logic [1:0]   write_enable,
    output logic [7:0]   write_address,
    output logic [127:0] write_data
);

    localparam logic [8:0] FINAL_BEAT = 9'd395;
    localparam logic [3:0] HOLDOFF    = 4'd8;

    // ------------------------------------------------------------------------
    // Framing at the port
    // ------------------------------------------------------------------------

    logic       expect_first;
    logic       discarding;
    logic [8:0] beat_index;
    logic [3:0] holdoff;

    logic       accept;
    logic       beat_final;
    logic       beat_end;
    logic       beat_error;
    logic       capture;

    assign accept     = sample_tvalid & sample_tready;
    assign beat_final = (beat_index == FINAL_BEAT);
    assign beat_end   = sample_tlast | beat_final;
    assign beat_error = sample_tlast ^ beat_final;
    assign capture    = accept & ~discarding;

    logic       expect_first_next;
    logic       discarding_next;
    logic [8:0] beat_index_next;
    logic [3:0] holdoff_next;

    // The index after an accepted beat is kept as a net, so that the late
    // valid and last inputs only select it.
    (* keep *) logic [8:0] beat_step;

    assign beat_step = beat_final ? 9'd0 : beat_index + 9'd1;

    always_comb begin
        expect_first_next = expect_first;
        discarding_next   = discarding;
        beat_index_next   = beat_index;
        holdoff_next      = (holdoff != 4'd0) ? holdoff - 4'd1 : 4'd0;

        if (accept && expect_first) begin
            holdoff_next = HOLDOFF;
        end

        if (accept && discarding) begin
            discarding_next   = ~sample_tlast;
            expect_first_next = sample_tlast;
        end else if (accept) begin
            beat_index_next = sample_tlast ? 9'd0 : beat_step;
            if (beat_end) begin
                expect_first_next = sample_tlast;
                discarding_next   = ~sample_tlast;
            end else begin
                expect_first_next = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            discarding   <= 1'b0;
            beat_index   <= 9'd0;
            holdoff      <= 4'd0;
        end else begin
            expect_first <= expect_first_next;
            discarding   <= discarding_next;
            beat_index   <= beat_index_next;
            holdoff      <= holdoff_next;
        end
    end

    // First-beat report to the sequencer
    logic [4:0] symbol_beam;
    logic [6:0] symbol_occasion;
    logic [1:0] symbol_sequence;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sof_valid    <= 1'b0;
            sof_occasion <= 7'd0;
            sof_sequence <= 2'd0;
            frame_error  <= 1'b0;
        end else begin
            sof_valid   <= accept & expect_first;
            frame_error <= capture & beat_end & beat_error;
            if (accept && expect_first) begin
                sof_occasion <= sample_tuser[11:5];
                sof_sequence <= sample_tuser[13:12];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && expect_first) begin
            symbol_beam     <= sample_tuser[4:0];
            symbol_occasion <= sample_tuser[11:5];
            symbol_sequence <= sample_tuser[13:12];
        end
    end

    // ------------------------------------------------------------------------
    // Sample input register
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic [63:0] in_data;
    logic [8:0]  in_index;
    logic        in_end;
    logic        in_error;

    logic in_needs_word;
    logic word_go;
    logic word_free;
    logic word_load;
    logic in_move;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= capture | (in_valid & ~in_move);
        end
    end

    // The register loads in every ready cycle outside a discard, valid or
    // not, to keep the late valid input off its enables. Ready is low
    // whenever the register holds a beat that does not move on, so an
    // invalid load only fills an empty register.
    always_ff @(posedge clk) begin
        if (sample_tready && !discarding) begin
            in_data  <= sample_tdata;
            in_index <= beat_index;
            in_end   <= beat_end;
            in_error <= beat_error;
        end
    end

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------

    logic [63:0]  low_data;
    logic         word_valid;
    logic [127:0] word_data;
    logic [7:0]   word_address;
    logic         word_end;
    logic         word_error;
    logic [4:0]   word_beam;
    logic [6:0]   word_occasion;
    logic [1:0]   word_sequence;

    assign in_needs_word = in_index[0] | in_end;
    assign word_free     = ~word_valid | word_go;
    assign word_load     = in_valid & in_needs_word & word_free;
    assign in_move       = in_valid & (~in_needs_word | word_free);

    always_ff @(posedge clk) begin
        if (in_valid && !in_needs_word) begin
            low_data <= in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_load | (word_valid & ~word_go);
        end
    end

    always_ff @(posedge clk) begin
        if (word_load) begin
            word_data     <= in_index[0] ? {in_data, low_data} : {64'd0, in_data};
            word_address  <= in_index[8:1];
            word_end      <= in_end;
            word_error    <= in_error;
            word_beam     <= symbol_beam;
            word_occasion <= symbol_occasion;
            word_sequence <= symbol_sequence;
        end
    end

    // ------------------------------------------------------------------------
    // Ready register
    // ------------------------------------------------------------------------

    // Ready falls one cycle ahead when a beat that needs the word register
    // meets a waiting word, because the buffer may refuse that word.
    logic in_valid_next;
    logic in_needs_word_next;
    logic word_valid_next;
    logic first_allowed;

    assign in_valid_next      = capture | (in_valid & ~in_move);
    assign in_needs_word_next = capture ? (beat_index[0] | beat_end) : in_needs_word;
    assign word_valid_next    = word_load | (word_valid & ~word_go);
    assign first_allowed      = ~expect_first_next | (sof_credit & (holdoff_next == 4'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= first_allowed & ~(in_valid_next & in_needs_word_next & word_valid_next);
        end
    end

    // ------------------------------------------------------------------------
    // Buffer records and commands
    // ------------------------------------------------------------------------

    logic       write_buffer;
    logic [1:0] full;
    logic [4:0] record_beam [2];
    logic [6:0] record_occasion [2];
    logic [1:0] record_sequence [2];
    logic [7:0] record_words [2];
    logic [1:0] record_error;

    logic command_hit;
    logic drop_accept;
    logic complete;

    assign command_hit  = head_valid & (command_buffer == head_buffer);
    assign start_accept = command_start & command_hit;
    assign drop_accept  = command_drop & ~command_start & command_hit;
    assign complete     = word_go & word_end;

    logic [1:0] full_next;
    logic       head_buffer_next;
    logic       pending_valid_next;

    always_comb begin
        full_next          = full;
        head_buffer_next   = head_buffer;
        pending_valid_next = pending_valid & ~take;

        if (start_accept || drop_accept) begin
            full_next[head_buffer] = 1'b0;
            head_buffer_next       = ~head_buffer;
        end

        if (start_accept) begin
            pending_valid_next = 1'b1;
        end

        if (complete) begin
            full_next[write_buffer] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_buffer   <= 1'b0;
            full           <= 2'b00;
            pending_valid  <= 1'b0;
            pending_buffer <= 1'b0;
        end else begin
            full          <= full_next;
            pending_valid <= pending_valid_next;
            if (start_accept) begin
                pending_buffer <= head_buffer;
            end
            if (complete) begin
                write_buffer <= ~write_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            record_beam[write_buffer]     <= word_beam;
            record_occasion[write_buffer] <= word_occasion;
            record_sequence[write_buffer] <= word_sequence;
            record_words[write_buffer]    <= word_address + 8'd1;
            record_error[write_buffer]    <= word_error;
        end
    end

    // Head outputs are registered from the next state, to avoid showing the
    // top a head that has just been commanded. The head buffer output is the
    // head pointer itself.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            head_buffer   <= 1'b0;
            head_sequence <= 2'd0;
            head_occasion <= 7'd0;
        end else begin
            head_valid  <= full_next[head_buffer_next] & ~pending_valid_next;
            head_buffer <= head_buffer_next;
            if (complete && (write_buffer == head_buffer_next)) begin
                head_sequence <= word_sequence;
                head_occasion <= word_occasion;
            end else if (full[head_buffer_next]) begin
                head_sequence <= record_sequence[head_buffer_next];
                head_occasion <= record_occasion[head_buffer_next];
            end
        end
    end

    assign pending_words       = record_words[pending_buffer];
    assign pending_frame_error = record_error[pending_buffer];
    assign pending_beam        = record_beam[pending_buffer];
    assign pending_occasion    = record_occasion[pending_buffer];

    // ------------------------------------------------------------------------
    // Buffer write port
    // ------------------------------------------------------------------------

    // The writer may follow the reader through its buffer, word w only once
    // the reader has fetched word w of the symbol it is reading.
    logic occupied;
    logic behind_reader;

    assign occupied      = full[write_buffer] | (pending_valid & (pending_buffer == write_buffer));
    assign behind_reader = reading_active & (reading_buffer == write_buffer)
                         & (word_address >= read_pointer) & (word_address < read_words);
    assign word_go       = word_valid & ~occupied & ~behind_reader & ~read_enable[write_buffer];

    assign write_enable[0] = word_go & ~write_buffer;
    assign write_enable[1] = word_go & write_buffer;
    assign write_address   = word_address;
    assign write_data      = word_data;

endmodule
