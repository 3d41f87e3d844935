// ============================================================================
// lane_macs_tb.sv
// Sounding lane against model reports at any MACS
// ============================================================================

`timescale 1ns/1ps

module lane_macs_tb;

    parameter int MACS = 4;

    localparam real HALF_PERIOD_NS = 0.588;
    localparam int  RESET_CYCLES   = 8;
    localparam int  MAX_BEATS      = 16384;
    localparam int  MAX_SYMBOLS    = 64;
    localparam int  MAX_REPORTS    = 4096;
    localparam int  ERROR_PRINTS   = 10;
    localparam int  READY_PERCENT  = 85;
    localparam int  READY_LOW_MAX  = 3;
    localparam int  DRAIN_CYCLES   = 1000;

    // Refused beats from beat 8 on cannot be a wait for a busy buffer, which
    // only holds word 0, so a long stall there is the writer behind the reader.
    localparam int  FOLLOW_FROM    = 8;
    localparam int  FOLLOW_STALLS  = 1000;
    localparam int  FINAL_BEAT     = 395;
    localparam int  DISCARDED      = 1023;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [3:0]  scan_out;
    logic [63:0] sample_tdata = '0;
    logic        sample_tvalid = 1'b0;
    logic        sample_tready;
    logic        sample_tlast = 1'b0;
    logic [13:0] sample_tuser = '0;
    logic        sof_valid;
    logic [6:0]  sof_occasion;
    logic [1:0]  sof_sequence;
    logic        head_valid;
    logic        head_buffer;
    logic [1:0]  head_sequence;
    logic [6:0]  head_occasion;
    logic        command_start = 1'b0;
    logic        command_buffer = 1'b0;
    logic [9:0]  desc_root = '0;
    logic [6:0]  desc_occasion = '0;
    logic [7:0]  desc_user_valid = '0;
    logic [47:0] desc_user = '0;
    logic        search_done;
    logic        frame_error;
    logic        report_valid;
    logic [63:0] report_data;
    logic        report_last;
    logic        report_ready = 1'b0;

    always #(HALF_PERIOD_NS) clk = ~clk;

    srs_lane #(
        .MACS (MACS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out),
        .sample_tdata    (sample_tdata),
        .sample_tvalid   (sample_tvalid),
        .sample_tready   (sample_tready),
        .sample_tlast    (sample_tlast),
        .sample_tuser    (sample_tuser),
        .sof_credit      (1'b1),
        .sof_valid       (sof_valid),
        .sof_occasion    (sof_occasion),
        .sof_sequence    (sof_sequence),
        .head_valid      (head_valid),
        .head_buffer     (head_buffer),
        .head_sequence   (head_sequence),
        .head_occasion   (head_occasion),
        .command_start   (command_start),
        .command_drop    (1'b0),
        .command_buffer  (command_buffer),
        .desc_root       (desc_root),
        .desc_occasion   (desc_occasion),
        .desc_user_valid (desc_user_valid),
        .desc_user       (desc_user),
        .search_done     (search_done),
        .frame_error     (frame_error),
        .report_valid    (report_valid),
        .report_data     (report_data),
        .report_last     (report_last),
        .report_ready    (report_ready)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    // beats.hex        {index[9:0], last, tuser[13:0], data[63:0]}
    // descriptors.hex  {sequence[1:0], occasion[6:0], root[9:0], desc_occasion[6:0],
    //                   user_valid[7:0], user[47:0]}
    // reports.hex      {last, report[63:0]}
    logic [88:0] beat_table       [MAX_BEATS];
    logic [81:0] descriptor_table [MAX_SYMBOLS];
    logic [64:0] report_table     [MAX_REPORTS];

    string vectors;
    int    beat_total;
    int    symbol_total;
    int    report_total;
    int    timeout_cycles;
    bit    started = 1'b0;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
        if (!$value$plusargs("beats=%d", beat_total)) beat_total = 0;
        if (!$value$plusargs("symbols=%d", symbol_total)) symbol_total = 0;
        if (!$value$plusargs("reports=%d", report_total)) report_total = 0;
        if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 200000;
        if (beat_total < 1 || beat_total > MAX_BEATS || symbol_total < 1 || symbol_total > MAX_SYMBOLS
                || report_total > MAX_REPORTS) begin
            $display("ERROR vector counts out of range: beats %0d symbols %0d reports %0d",
                     beat_total, symbol_total, report_total);
            $finish;
        end

        $readmemh({vectors, "/beats.hex"}, beat_table, 0, beat_total - 1);
        $readmemh({vectors, "/descriptors.hex"}, descriptor_table, 0, symbol_total - 1);
        if (report_total > 0) $readmemh({vectors, "/reports.hex"}, report_table, 0, report_total - 1);

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n   = 1'b1;
        started = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Sample stream, back to back
    // ------------------------------------------------------------------------
    int          next_beat = 0;
    logic [9:0]  beat_index = '0;
    int          beats_accepted = 0;
    int          symbols_begun = 0;
    int          searches_done = 0;
    int          stalls [MAX_SYMBOLS] = '{default: 0};
    bit          early  [MAX_SYMBOLS] = '{default: 1'b0};
    int          followed = 0;

    always_ff @(posedge clk) begin
        if (started && (!sample_tvalid || sample_tready)) begin
            if (next_beat < beat_total) begin
                {beat_index, sample_tlast, sample_tuser, sample_tdata} <= beat_table[next_beat];
                sample_tvalid <= 1'b1;
                next_beat     <= next_beat + 1;
            end else begin
                sample_tvalid <= 1'b0;
                sample_tlast  <= 1'b0;
            end
        end
    end

    // Following: symbol n + 2 begins before the last search of symbol n has
    // ended, and the lane refuses its later beats for long stretches
    always_ff @(posedge clk) begin
        int  symbol;
        bit  begun_early;

        symbol = (beat_index == 0) ? symbols_begun : symbols_begun - 1;
        begun_early = (beat_index == 0) ? (symbol >= 2 && searches_done < symbol - 1) : early[symbol];

        if (sample_tvalid && !sample_tready && beat_index >= FOLLOW_FROM && beat_index <= FINAL_BEAT)
            stalls[symbol] <= stalls[symbol] + 1;

        if (sample_tvalid && sample_tready) begin
            beats_accepted <= beats_accepted + 1;
            if (beat_index == 0) begin
                symbols_begun <= symbols_begun + 1;
                early[symbol] <= begun_early;
            end
            if (beat_index != DISCARDED && (sample_tlast || beat_index == FINAL_BEAT)) begin
                if (begun_early && stalls[symbol] >= FOLLOW_STALLS) followed <= followed + 1;
                $display("SYMBOL %0d stalls %0d early %0d", symbol, stalls[symbol], begun_early);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands, as the top issues them
    // ------------------------------------------------------------------------
    bit   armed = 1'b1;
    logic held_buffer = 1'b0;
    int   commands = 0;
    int   head_errors = 0;

    always_ff @(posedge clk) begin
        command_start <= 1'b0;

        // Descriptor lines carry noise outside the command cycle
        desc_root       <= 10'($urandom);
        desc_occasion   <= 7'($urandom);
        desc_user_valid <= 8'($urandom);
        desc_user       <= {16'($urandom), 32'($urandom)};

        if (started && !command_start && armed && head_valid) begin
            if (commands >= symbol_total) begin
                head_errors <= head_errors + 1;
                $display("ERROR head shown with no symbol left, buffer %0d", head_buffer);
            end else begin
                if ({head_sequence, head_occasion} != descriptor_table[commands][81:73]) begin
                    head_errors <= head_errors + 1;
                    if (head_errors < ERROR_PRINTS)
                        $display("ERROR head of symbol %0d shows sequence %0d occasion %0d, expected %0d %0d",
                                 commands, head_sequence, head_occasion,
                                 descriptor_table[commands][81:80], descriptor_table[commands][79:73]);
                end
                {desc_root, desc_occasion, desc_user_valid, desc_user} <= descriptor_table[commands][72:0];
            end
            command_start  <= 1'b1;
            command_buffer <= head_buffer;
            held_buffer    <= head_buffer;
            armed          <= 1'b0;
            commands       <= commands + 1;
        end else if (started && !command_start && !armed && (!head_valid || head_buffer != held_buffer)) begin
            armed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Reports and pulses
    // ------------------------------------------------------------------------
    int          reports_seen = 0;
    int          mismatches = 0;
    int          protocol_errors = 0;
    int          frame_errors = 0;
    int          sofs = 0;
    int          ready_low = 0;
    logic        waiting = 1'b0;
    logic [64:0] waiting_report;

    always_ff @(posedge clk) begin
        if (report_valid && report_ready) begin
            if (reports_seen >= report_total) begin
                mismatches <= mismatches + 1;
                if (mismatches < ERROR_PRINTS)
                    $display("MISMATCH report %0d expected none got %0d %016h",
                             reports_seen, report_last, report_data);
            end else if ({report_last, report_data} != report_table[reports_seen]) begin
                mismatches <= mismatches + 1;
                if (mismatches < ERROR_PRINTS)
                    $display("MISMATCH report %0d expected %0d %016h got %0d %016h", reports_seen,
                             report_table[reports_seen][64], report_table[reports_seen][63:0],
                             report_last, report_data);
            end
            reports_seen <= reports_seen + 1;
        end

        // Valid and data hold until taken
        if (waiting && (!report_valid || {report_last, report_data} != waiting_report)) begin
            protocol_errors <= protocol_errors + 1;
            if (protocol_errors < ERROR_PRINTS)
                $display("ERROR report %0d changed before it was taken", reports_seen);
        end
        waiting        <= report_valid && !report_ready;
        waiting_report <= {report_last, report_data};

        if ($urandom_range(99) < READY_PERCENT || ready_low >= READY_LOW_MAX) begin
            report_ready <= 1'b1;
            ready_low    <= 0;
        end else begin
            report_ready <= 1'b0;
            ready_low    <= ready_low + 1;
        end

        if (search_done) searches_done <= searches_done + 1;
        if (frame_error) frame_errors <= frame_errors + 1;
        if (sof_valid) sofs <= sofs + 1;
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    int cycles = 0;

    always_ff @(posedge clk) cycles <= cycles + 1;

    initial begin
        bit timed_out;

        wait (started);
        timed_out = 1'b1;
        while (cycles < timeout_cycles) begin
            @(posedge clk);
            if (reports_seen >= report_total && searches_done >= symbol_total) begin
                timed_out = 1'b0;
                break;
            end
        end
        if (timed_out) begin
            $display("TIMEOUT cycles %0d reports %0d of %0d searches %0d of %0d beats %0d of %0d",
                     cycles, reports_seen, report_total, searches_done, symbol_total,
                     next_beat, beat_total);
        end else begin
            repeat (DRAIN_CYCLES) @(posedge clk);
        end

        $display("RESULT macs %0d cycles %0d beats %0d symbols %0d commands %0d reports %0d mismatches %0d followed %0d searches %0d frame_errors %0d sofs %0d head_errors %0d protocol %0d timeout %0d",
                 MACS, cycles, beats_accepted, symbols_begun, commands, reports_seen, mismatches,
                 followed, searches_done, frame_errors, sofs, head_errors, protocol_errors,
                 timed_out);
        $finish;
    end

endmodule
