// ============================================================================
// srs_engine_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module srs_engine_tb;

    import srs_tb_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  period_ns;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    // Both resets fall just after time 0, so that they are asserted by an edge
    initial begin
        #0.1;
        rst_n = 1'b0;
        presetn = 1'b0;
    end

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Started at an odd offset so that its edges drift against clk. The
    // program can change the period between accesses.
    real pclk_period_ns = 10.0;

    initial begin
        #3.3;
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
    end

    // ========================================================================
    // Engine
    // ========================================================================

    logic [63:0] sample_tdata  [4];
    logic        sample_tvalid [4];
    logic        sample_tready [4];
    logic        sample_tlast  [4];
    logic [13:0] sample_tuser  [4];

    logic [63:0] report_tdata;
    logic        report_tvalid;
    logic        report_tready = 1'b0;
    logic        report_tlast;

    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic [79:0] sched_req_data = '0;
    logic        sched_req_valid = 1'b0;
    logic        sched_req_ready;
    logic [63:0] sched_rsp_data;
    logic        sched_rsp_valid;
    logic        sched_rsp_ready = 1'b0;

    logic        scan_en = 1'b0;
    logic [24:0] scan_in = '0;
    logic [24:0] scan_out;

    srs_engine dut (
        .clk             (clk),
        .pclk            (pclk),
        .rst_n           (rst_n),
        .presetn         (presetn),
        .sample0_tdata   (sample_tdata[0]),
        .sample0_tvalid  (sample_tvalid[0]),
        .sample0_tready  (sample_tready[0]),
        .sample0_tlast   (sample_tlast[0]),
        .sample0_tuser   (sample_tuser[0]),
        .sample1_tdata   (sample_tdata[1]),
        .sample1_tvalid  (sample_tvalid[1]),
        .sample1_tready  (sample_tready[1]),
        .sample1_tlast   (sample_tlast[1]),
        .sample1_tuser   (sample_tuser[1]),
        .sample2_tdata   (sample_tdata[2]),
        .sample2_tvalid  (sample_tvalid[2]),
        .sample2_tready  (sample_tready[2]),
        .sample2_tlast   (sample_tlast[2]),
        .sample2_tuser   (sample_tuser[2]),
        .sample3_tdata   (sample_tdata[3]),
        .sample3_tvalid  (sample_tvalid[3]),
        .sample3_tready  (sample_tready[3]),
        .sample3_tlast   (sample_tlast[3]),
        .sample3_tuser   (sample_tuser[3]),
        .report_tdata    (report_tdata),
        .report_tvalid   (report_tvalid),
        .report_tready   (report_tready),
        .report_tlast    (report_tlast),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .sched_req_data  (sched_req_data),
        .sched_req_valid (sched_req_valid),
        .sched_req_ready (sched_req_ready),
        .sched_rsp_data  (sched_rsp_data),
        .sched_rsp_valid (sched_rsp_valid),
        .sched_rsp_ready (sched_rsp_ready),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Vectors
    // ========================================================================

    string        test_name;
    logic [159:0] program_mem [PROGRAM_WORDS];
    logic [127:0] source_mem  [SOURCE_WORDS];
    logic [79:0]  report_mem  [REPORT_WORDS];
    logic [63:0]  wave_mem    [WAVE_WORDS];

    int source_list  [4][SOURCE_WORDS];
    int source_count [4];
    int report_list  [4][REPORT_WORDS];
    int report_count [4];
    logic vectors_loaded = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        program_mem[0] = '0;
        $readmemh({"tests/cases/", test_name, "_program.hex"}, program_mem);
        $readmemh({"tests/cases/", test_name, "_sources.hex"}, source_mem);
        $readmemh({"tests/cases/", test_name, "_reports.hex"}, report_mem);
        $readmemh("tests/cases/waves.hex", wave_mem);

        for (int port = 0; port < 4; port++) begin
            source_count[port] = 0;
            report_count[port] = 0;
        end
        for (int index = 0; index < SOURCE_WORDS; index++) begin
            if (source_mem[index][127:126] == RECORD_END) begin
                for (int port = 0; port < 4; port++)
                    source_list[port][source_count[port]++] = index;
                break;
            end
            source_list[source_mem[index][125:124]][source_count[source_mem[index][125:124]]++] = index;
        end
        for (int index = 0; index < REPORT_WORDS; index++) begin
            if (report_mem[index][64 + REPORT_END])
                break;
            report_list[report_mem[index][46:45]][report_count[report_mem[index][46:45]]++] = index;
        end
        vectors_loaded = 1'b1;
    end

    // ========================================================================
    // Failure and watchdog
    // ========================================================================

    // Inputs of the engine change on falling clock edges, and its outputs
    // are sampled there, so that no bench process races the engine's
    // rising-edge registers. A handshake seen high on a falling edge
    // completes on the next rising edge.

    longint cycle = 0;
    longint watchdog_limit = 4000;
    logic   bench_started = 1'b0;

    // Name of the program step under way, up to 18 characters
    string step_name = "";

    function automatic void fail(input string reason);
        if (step_name != "")
            reason = {reason, " in step ", step_name};
        if (pclk_period_ns != 10.0)
            reason = $sformatf("%s, pclk %0.1f ns", reason, pclk_period_ns);
        $display("BENCH FAIL %s (at %0t ps, cycle %0d)", reason, $time, cycle);
        $error("%s", reason);
        $finish;
    endfunction

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk)
        if (cycle > watchdog_limit)
            fail("watchdog: the run did not end in time");

    // ========================================================================
    // Reset windows
    // ========================================================================

    // Rising edges counted since rst_n fell and since it rose
    int      since_fall = 0;
    int      since_rise = 0;
    logic    rst_previous = 1'b1;
    logic    rst_pulse = 1'b0;
    logic    rst_low;
    logic    reset_window = 1'b1;
    logic    sched_ready_seen = 1'b0;
    realtime sched_ready_time = 0.0;

    // Rising edges since the last fall are counted as they pass, because a
    // cut places rst_n anywhere in the clock period.
    int rising_since_fall = 0;

    always @(negedge rst_n)
        rising_since_fall = 0;

    always @(posedge clk)
        if (rising_since_fall < 1000000)
            rising_since_fall = rising_since_fall + 1;

    // A pulse shorter than a clock period falls and rises between two
    // falling edges, so it is flagged by the reset task instead.
    always @(negedge clk) begin
        rst_low = !rst_n || rst_pulse;
        rst_pulse = 1'b0;
        since_fall = rising_since_fall;
        if (rst_low)
            since_rise = 0;
        else if (!rst_previous)
            since_rise = 1;
        else if (since_rise < 1000000)
            since_rise = since_rise + 1;
        rst_previous = rst_n;
        reset_window = rst_low || since_fall <= 4 || since_rise <= RESET_SETTLE;

        // Readies low from the third edge after the fall, valids from the fourth
        if (since_fall >= 3 && !rst_n) begin
            for (int port = 0; port < 4; port++)
                if (sample_tready[port])
                    fail($sformatf("sample%0d_tready high while the core is in reset", port));
            if (sched_req_ready)
                fail("sched_req_ready high while the core is in reset");
        end
        if (since_fall >= 4 && !rst_n) begin
            if (report_tvalid)
                fail("report_tvalid high while the core is in reset");
            if (sched_rsp_valid)
                fail("sched_rsp_valid high while the core is in reset");
        end
        if (rst_n && since_fall >= 3 && since_rise <= CLEAR_CYCLES && sched_req_ready)
            fail($sformatf("sched_req_ready high %0d edges after rst_n rose, before the clear ended", since_rise));

        if (rst_low)
            sched_ready_seen = 1'b0;
        else if (sched_req_ready && !sched_ready_seen) begin
            sched_ready_seen = 1'b1;
            sched_ready_time = $realtime;
        end
    end

    int   apb_since_fall = 0;
    logic presetn_previous = 1'b1;

    always @(negedge pclk) begin
        if (presetn_previous && !presetn)
            apb_since_fall = 1;
        else if (apb_since_fall < 1000000)
            apb_since_fall = apb_since_fall + 1;
        presetn_previous = presetn;
        if (!presetn && apb_since_fall >= 3 && (apb_pready || apb_pslverr || apb_prdata != '0))
            fail("APB outputs not at 0 while presetn is low");
    end

    // ========================================================================
    // Sample sources
    // ========================================================================

    typedef enum int {
        SOURCE_IDLE,
        SOURCE_FETCH,
        SOURCE_PREGAP,
        SOURCE_SEND,
        SOURCE_WAIT,
        SOURCE_DONE
    } source_state_t;

    source_state_t source_state [4];
    int            source_position [4];
    int            source_beat [4];
    int            source_gap [4];
    int            go_credit [4];
    logic [127:0]  source_record [4];
    logic          source_accepted [4];
    logic          source_fresh [4];
    longint        source_first_cycle [4];
    logic          restart_request = 1'b0;
    longint        first_beat_cycle [64];
    int            first_beats = 0;
    longint        symbol_end_cycle = 0;
    int            beats_taken [4];

    int report_pointer [4];
    int report_segment = 0;

    initial begin
        for (int port = 0; port < 4; port++) begin
            source_state[port] = SOURCE_IDLE;
            source_position[port] = 0;
            source_beat[port] = 0;
            source_gap[port] = 0;
            go_credit[port] = 0;
            source_record[port] = '0;
            source_accepted[port] = 1'b0;
            source_fresh[port] = 1'b1;
            beats_taken[port] = 0;
            source_first_cycle[port] = -longint'(FIRST_BEAT_GAP);
            sample_tvalid[port] = 1'b0;
            sample_tdata[port] = '0;
            sample_tlast[port] = 1'b0;
            sample_tuser[port] = '0;
            report_pointer[port] = 0;
        end
    end

    function automatic logic [1:0] record_kind(input int port, input int position);
        return source_mem[source_list[port][position]][127:126];
    endfunction

    function automatic logic beat_is_last(input logic [127:0] record, input int beat);
        logic last;
        last = beat == int'(record[63:54]) - 1;
        for (int extra = 0; extra < 4; extra++)
            if (beat == int'(record[64 + 10 * extra +: 10]))
                last = 1'b1;
        return last;
    endfunction

    // A core reset sends every source past its next segment marker and the
    // report check to the next segment, because the engine loses whatever
    // it held.
    function automatic void restart_after_reset();
        report_segment++;
        for (int port = 0; port < 4; port++) begin
            int position;
            position = source_position[port];
            while (position < source_count[port] && record_kind(port, position) != RECORD_SEGMENT)
                position++;
            if (position < source_count[port]) begin
                source_position[port] = position + 1;
                source_state[port] = SOURCE_FETCH;
            end else
                source_state[port] = SOURCE_DONE;
            go_credit[port] = 0;
            source_accepted[port] = 1'b0;
            source_fresh[port] = 1'b1;
            source_first_cycle[port] = -longint'(FIRST_BEAT_GAP);
            sample_tvalid[port] = 1'b0;
            while (report_pointer[port] < report_count[port]
                   && int'(report_mem[report_list[port][report_pointer[port]]][79:72]) < report_segment)
                report_pointer[port]++;
        end
    endfunction

    always @(negedge clk) begin
        logic [15:0] wave;
        int          beat;

        // Beats taken on the last rising edge. A lane takes no other first
        // beat for eight cycles after one.
        for (int port = 0; port < 4; port++) begin
            if (source_accepted[port]) begin
                if (source_beat[port] == 0 || beat_is_last(source_record[port], source_beat[port] - 1)) begin
                    if (cycle - source_first_cycle[port] < FIRST_BEAT_GAP)
                        fail($sformatf("first beats of port %0d taken %0d cycles apart", port,
                                       cycle - source_first_cycle[port]));
                    source_first_cycle[port] = cycle;
                end
                if (source_beat[port] == 0 && port == 0 && first_beats < 64)
                    first_beat_cycle[first_beats++] = cycle;
                if (beat_is_last(source_record[port], source_beat[port])
                    || source_beat[port] == BEATS_PER_SYMBOL - 1)
                    source_fresh[port] = 1'b0;
                source_beat[port]++;
                beats_taken[port]++;
                sample_tvalid[port] = 1'b0;
                if (source_beat[port] == int'(source_record[port][63:54])) begin
                    symbol_end_cycle = cycle;
                    source_position[port]++;
                    source_state[port] = SOURCE_FETCH;
                end
            end
        end

        if (restart_request) begin
            restart_after_reset();
            restart_request = 1'b0;
        end
        if (bench_started) begin
            for (int port = 0; port < 4; port++)
                if (source_state[port] == SOURCE_IDLE)
                    source_state[port] = SOURCE_FETCH;
        end

        // Next beat of each port
        for (int port = 0; port < 4; port++) begin
            for (int step = 0; step < 4 && !sample_tvalid[port]; step++) begin
                if (source_state[port] == SOURCE_FETCH) begin
                    logic [127:0] record;
                    record = source_mem[source_list[port][source_position[port]]];
                    case (record[127:126])
                        RECORD_SYMBOL: begin
                            source_record[port] = record;
                            source_beat[port] = 0;
                            source_gap[port] = int'(record[119:104]);
                            source_state[port] = SOURCE_PREGAP;
                        end
                        RECORD_PAUSE, RECORD_SEGMENT:
                            source_state[port] = SOURCE_WAIT;
                        default:
                            source_state[port] = SOURCE_DONE;
                    endcase
                end else if (source_state[port] == SOURCE_WAIT) begin
                    if (record_kind(port, source_position[port]) == RECORD_PAUSE && go_credit[port] > 0) begin
                        go_credit[port]--;
                        source_position[port]++;
                        source_state[port] = SOURCE_FETCH;
                    end else
                        break;
                end else if (source_state[port] == SOURCE_PREGAP) begin
                    if (source_gap[port] > 0) begin
                        source_gap[port]--;
                        break;
                    end
                    source_state[port] = SOURCE_SEND;
                end else if (source_state[port] == SOURCE_SEND) begin
                    if (source_record[port][123:120] != 4'd0
                        && $urandom_range(15) < int'(source_record[port][123:120]))
                        break;
                    wave = source_record[port][15:0];
                    beat = source_beat[port];
                    sample_tvalid[port] = 1'b1;
                    sample_tdata[port] = (wave == SILENT_WAVE) ? 64'd0
                        : wave_mem[int'(wave) * BEATS_PER_SYMBOL + beat % BEATS_PER_SYMBOL];
                    sample_tlast[port] = beat_is_last(source_record[port], beat);
                    sample_tuser[port] = source_record[port][53:40];
                end else
                    break;
            end
            // Both buffers are empty until the first symbol after a reset
            // has ended, so every beat after its first must be taken at once.
            if (sample_tvalid[port] && !sample_tready[port] && source_fresh[port] && source_beat[port] > 0
                && !reset_window)
                fail($sformatf("sample%0d_tready low at beat %0d of the first symbol after reset", port,
                               source_beat[port]));
            source_accepted[port] = sample_tvalid[port] && sample_tready[port];
        end
    end

    // ========================================================================
    // Report check
    // ========================================================================

    int   report_policy = READY_HIGH;
    int   report_probability = 16;
    int   reports_checked = 0;
    int   reports_skipped = 0;
    int   droppable_kept = 0;
    logic report_waiting = 1'b0;
    logic [63:0] report_held = '0;
    logic        report_held_last = 1'b0;

    function automatic void check_report(input logic [63:0] data, input logic last);
        int port;
        port = int'(data[46:45]);
        forever begin
            logic [79:0] entry;
            if (report_pointer[port] >= report_count[port])
                fail($sformatf("unexpected report %016h on port %0d", data, port));
            entry = report_mem[report_list[port][report_pointer[port]]];
            if (int'(entry[79:72]) != report_segment)
                fail($sformatf("unexpected report %016h on port %0d after a reset", data, port));
            if (entry[63:0] == data && entry[64 + REPORT_LAST] == last) begin
                report_pointer[port]++;
                reports_checked++;
                if (entry[64 + REPORT_DROPPABLE])
                    droppable_kept++;
                return;
            end
            if (!entry[64 + REPORT_DROPPABLE])
                fail($sformatf("report %0d of port %0d: expected %016h last %0d, seen %016h last %0d",
                               report_pointer[port], port, entry[63:0], entry[64 + REPORT_LAST], data, last));
            report_pointer[port]++;
            reports_skipped++;
        end
    endfunction

    always @(negedge clk) begin
        if (report_waiting && !reset_window
            && (!report_tvalid || report_tdata != report_held || report_tlast != report_held_last))
            fail("report changed or withdrawn before it was accepted");
        case (report_policy)
            READY_LOW:    report_tready = 1'b0;
            READY_RANDOM: report_tready = $urandom_range(15) < report_probability;
            default:      report_tready = bench_started;
        endcase
        if (report_tvalid && report_tready)
            check_report(report_tdata, report_tlast);
        report_waiting = report_tvalid && !report_tready;
        report_held = report_tdata;
        report_held_last = report_tlast;
    end

    // ========================================================================
    // Scheduler requests and responses
    // ========================================================================

    int          response_policy = READY_HIGH;
    int          response_probability = 16;
    logic        query_posted = 1'b0;
    logic [79:0] query_posted_request = '0;
    logic [63:0] query_posted_expected = '0;
    logic [7:0]  query_posted_flags = '0;
    logic        query_taken = 1'b0;
    logic        query_outstanding = 1'b0;
    logic [7:0]  query_flags = '0;
    logic [63:0] query_candidates = '0;
    logic        query_valid_seen = 1'b0;
    logic [63:0] query_expected = '0;
    longint      query_accept_cycle = 0;
    longint      query_present_cycle = 0;
    longint      query_symbol_end = 0;
    longint      reference_latency = 0;
    int          queries_done = 0;

    // An age pass takes every cycle that no update uses, so the reads of a
    // query accepted after the start wait for all of its operations. The
    // start comes after the last beat of the symbol.
    function automatic void check_latency(input longint latency);
        longint earliest;
        if (query_flags[QUERY_REFERENCE])
            reference_latency = latency;
        if (query_flags[QUERY_NO_PASS] && latency > reference_latency + UPDATES_PER_SYMBOL)
            fail($sformatf("response %0d cycles after the request without an age pass, %0d on an idle tracker",
                           latency, reference_latency));
        earliest = query_symbol_end + AGE_PASS_WORDS + READS_PER_USER * $countones(query_candidates);
        if (query_flags[QUERY_AFTER_PASS] && cycle < earliest)
            fail($sformatf("response %0d cycles after the last beat, before the age pass and the reads (%0d)",
                           cycle - query_symbol_end, earliest - query_symbol_end));
    endfunction

    always @(negedge clk) begin
        if (!rst_n) begin
            query_outstanding = 1'b0;
            query_taken = 1'b0;
        end

        // Request
        if (query_taken) begin
            sched_req_valid = 1'b0;
            query_taken = 1'b0;
        end
        if (query_posted && !sched_req_valid && !query_outstanding) begin
            sched_req_data = query_posted_request;
            sched_req_valid = 1'b1;
            query_posted = 1'b0;
            query_present_cycle = cycle;
        end
        if (sched_req_valid && sched_req_ready && rst_n) begin
            if (query_outstanding)
                fail("request accepted while a query is in flight");
            query_taken = 1'b1;
            query_outstanding = 1'b1;
            query_expected = query_posted_expected;
            query_flags = query_posted_flags;
            query_candidates = sched_req_data[63:0];
            query_accept_cycle = cycle + 1;
            query_symbol_end = symbol_end_cycle;
            query_valid_seen = 1'b0;
        end else if (query_outstanding && sched_req_ready && rst_n)
            fail("sched_req_ready high while a query is in flight");
        if (sched_req_valid && cycle - query_present_cycle > 20000)
            fail("scheduler request never accepted");

        // Response
        if (query_outstanding && query_flags[QUERY_HOLD])
            sched_rsp_ready = 1'b0;
        else begin
            case (response_policy)
                READY_LOW:    sched_rsp_ready = 1'b0;
                READY_RANDOM: sched_rsp_ready = $urandom_range(15) < response_probability;
                default:      sched_rsp_ready = 1'b1;
            endcase
        end
        if (sched_rsp_valid && rst_n) begin
            if (!query_outstanding || query_taken) begin
                if (!reset_window)
                    fail($sformatf("response %016h without a request", sched_rsp_data));
            end else begin
                if (sched_rsp_data != query_expected)
                    fail($sformatf("response expected %016h, seen %016h", query_expected, sched_rsp_data));
                if (!query_valid_seen && cycle - query_accept_cycle > QUERY_LATENCY)
                    fail($sformatf("response %0d cycles after the request", cycle - query_accept_cycle));
                if (!query_valid_seen)
                    check_latency(cycle - query_accept_cycle);
                query_valid_seen = 1'b1;
                if (sched_rsp_ready) begin
                    query_outstanding = 1'b0;
                    queries_done++;
                end
            end
        end else if (query_outstanding && !query_taken && rst_n) begin
            if (query_valid_seen && !reset_window)
                fail("response withdrawn before it was accepted");
            if (cycle - query_accept_cycle > QUERY_LATENCY)
                fail($sformatf("no response %0d cycles after the request", QUERY_LATENCY));
        end
    end

    task automatic issue_query(input logic [79:0] request, input logic [63:0] expected, input logic [7:0] flags);
        int target;
        wait (!query_posted && !sched_req_valid && !query_outstanding);
        target = queries_done + 1;
        query_posted_request = request;
        query_posted_expected = expected;
        query_posted_flags = flags;
        query_posted = 1'b1;
        if (!flags[QUERY_NOWAIT] && !flags[QUERY_HOLD])
            wait (queries_done >= target);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    typedef enum int {
        APB_IDLE,
        APB_SETUP,
        APB_ACCESS
    } apb_state_t;

    // Accesses are numbered as they are posted and their results kept by
    // number. One posted while another is under way follows it without an
    // idle cycle.
    localparam int APB_SLOTS = 4;

    apb_state_t  apb_state = APB_IDLE;
    int          apb_posted = 0;
    int          apb_started = 0;
    int          apb_ended = 0;
    logic        apb_ending = 1'b0;
    int          apb_wait = 0;
    int          apb_accesses = 0;

    logic        slot_write   [APB_SLOTS];
    logic [11:0] slot_address [APB_SLOTS];
    logic [31:0] slot_wdata   [APB_SLOTS];
    logic [31:0] slot_rdata   [APB_SLOTS];
    logic        slot_error   [APB_SLOTS];
    logic        slot_aborted [APB_SLOTS];
    realtime     slot_setup   [APB_SLOTS];

    function automatic void apb_begin();
        int slot;
        slot = apb_started % APB_SLOTS;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = slot_write[slot];
        apb_paddr = slot_address[slot];
        apb_pwdata = slot_wdata[slot];
        slot_aborted[slot] = 1'b0;
        slot_setup[slot] = $realtime;
        apb_started++;
        apb_state = APB_SETUP;
    endfunction

    always @(negedge pclk) begin
        if (!presetn) begin
            if (apb_state != APB_IDLE) begin
                slot_aborted[(apb_started - 1) % APB_SLOTS] = 1'b1;
                apb_ended++;
            end
            apb_state = APB_IDLE;
            apb_ending = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end else begin
            case (apb_state)
                APB_IDLE:
                    if (apb_posted > apb_started)
                        apb_begin();
                APB_SETUP: begin
                    apb_penable = 1'b1;
                    apb_wait = 0;
                    apb_state = APB_ACCESS;
                end
                default:
                    if (apb_ending) begin
                        apb_ending = 1'b0;
                        apb_ended++;
                        apb_accesses++;
                        if (apb_posted > apb_started)
                            apb_begin();
                        else begin
                            apb_psel = 1'b0;
                            apb_penable = 1'b0;
                            apb_state = APB_IDLE;
                        end
                    end else if (++apb_wait > APB_TIMEOUT)
                        fail($sformatf("APB access to 0x%03h never ended", apb_paddr));
            endcase
            if (apb_state == APB_ACCESS && !apb_ending && apb_pready) begin
                slot_rdata[(apb_started - 1) % APB_SLOTS] = apb_prdata;
                slot_error[(apb_started - 1) % APB_SLOTS] = apb_pslverr;
                apb_ending = 1'b1;
            end
        end
    end

    // Posts an access and waits for its setup phase, or with follow set
    // posts it behind the access under way
    task automatic apb_start(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic follow, output int number);
        if (!follow)
            wait (apb_state == APB_IDLE && apb_posted == apb_started);
        number = apb_posted;
        slot_write[number % APB_SLOTS] = write;
        slot_address[number % APB_SLOTS] = address;
        slot_wdata[number % APB_SLOTS] = wdata;
        apb_posted++;
        if (!follow)
            wait (apb_started > number);
    endtask

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error, output realtime setup_time);
        int number;
        apb_start(write, address, wdata, 1'b0, number);
        wait (apb_ended > number);
        rdata = slot_rdata[number % APB_SLOTS];
        error = slot_error[number % APB_SLOTS];
        setup_time = slot_setup[number % APB_SLOTS];
    endtask

    logic last_ok = 1'b1;
    int   last_choice = 0;
    int   cut_served = 0;
    int   cut_refused = 0;

    function automatic void apb_check(input logic [7:0] flags, input logic [11:0] address,
                                      input logic [31:0] value, input logic [31:0] mask,
                                      input logic [31:0] alternative, input logic [31:0] rdata,
                                      input logic error, input realtime setup_time);
        logic [31:0] expected;
        if (flags[APB_ERROR]) begin
            if (!error)
                fail($sformatf("access to 0x%03h ended without pslverr", address));
        end else if (flags[APB_EITHER]) begin
            last_ok = !error;
            if (error)
                cut_refused++;
            else
                cut_served++;
        end else if (error)
            fail($sformatf("access to 0x%03h ended with pslverr", address));
        // ONEOF takes either value, and with COND only after a refused access.
        // SAME takes the one that the last ONEOF read matched, so that the
        // halves of a memory word come from one write.
        if (flags[APB_CHECK] && !error) begin
            logic either_value;
            either_value = flags[APB_ONEOF] && !(flags[APB_COND] && last_ok);
            expected = (flags[APB_COND] && !last_ok && !flags[APB_ONEOF]) ? alternative : value;
            if (flags[APB_SAME] && last_choice != 0) begin
                either_value = 1'b0;
                expected = last_choice == 2 ? alternative : value;
            end
            if (either_value ? ((rdata & mask) != (value & mask) && (rdata & mask) != (alternative & mask))
                             : (rdata & mask) != (expected & mask))
                fail($sformatf("read of 0x%03h: expected %08h%s, seen %08h (mask %08h)", address, expected,
                               either_value ? $sformatf(" or %08h", alternative) : "", rdata, mask));
            if (flags[APB_ONEOF] && !flags[APB_SAME])
                last_choice = ((value ^ alternative) & mask) == '0 ? 0
                            : ((rdata ^ value) & mask) == '0 ? 1 : 2;
        end
        if (!flags[APB_WRITE] && !error && (address & 12'hFFC) == STATUS && sched_ready_seen
            && sched_ready_time < setup_time && !rdata[STATUS_INIT_DONE])
            fail("STATUS.INIT_DONE low after sched_req_ready was high");
    endfunction

    // Accesses left pending while a reset cuts them, oldest first
    int          background_count = 0;
    int          background_number [2];
    logic [7:0]  background_flags [2];
    logic [11:0] background_address [2];
    logic [31:0] background_value [2];
    logic [31:0] background_mask [2];
    logic [31:0] background_alternative [2];

    // ========================================================================
    // Program
    // ========================================================================

    task automatic core_reset(input int cycles, input logic assert_only, input logic release_only);
        // No cycles is a pulse of a quarter period that spans no clock edge
        if (cycles == 0 && !assert_only && !release_only) begin
            @(negedge clk);
            #0.1;
            rst_n = 1'b0;
            #(period_ns / 4.0);
            rst_n = 1'b1;
            rst_pulse = 1'b1;
            restart_request = 1'b1;
            return;
        end
        if (!release_only) begin
            @(negedge clk);
            #0.1;
            rst_n = 1'b0;
        end
        if (assert_only)
            return;
        repeat (cycles) @(negedge clk);
        #0.1;
        rst_n = 1'b1;
        restart_request = 1'b1;
    endtask

    task automatic apb_reset(input int cycles);
        @(negedge pclk);
        #0.1;
        presetn = 1'b0;
        repeat (cycles) @(negedge pclk);
        if (background_count > 0) begin
            wait (apb_ended > background_number[background_count - 1]);
            background_count = 0;
        end
        #0.1;
        presetn = 1'b1;
    endtask

    // A cut is a core reset pulse placed against the setup phase of the
    // next access, which begins two pclk edges after the cut is armed, or
    // against the rising edge of apb_pready in the access under way.
    logic    cut_active = 1'b0;
    realtime cut_fall = 0.0;
    realtime cut_rise = 0.0;

    // A reset edge within 20 ps of a clk edge is moved 50 ps later, so that
    // no outcome rests on the simulator's order of events.
    function automatic realtime off_clk_edge(input realtime at);
        real half;
        real phase;
        half = period_ns / 2.0;
        phase = at - $floor(at / half) * half;
        return (phase < 0.02 || phase > half - 0.02) ? at + 0.05 : at;
    endfunction

    task automatic cut_pulse();
        #(cut_fall - $realtime);
        rst_n = 1'b0;
        #(cut_rise - $realtime);
        rst_n = 1'b1;
        rst_pulse = 1'b1;
        restart_request = 1'b1;
        cut_active = 1'b0;
    endtask

    task automatic cut(input logic at_ready, input longint offset_ps, input longint width_ps);
        if (cut_active)
            fail("two reset pulses pending");
        cut_active = 1'b1;
        if (at_ready) begin
            if (offset_ps < 0)
                fail("a cut after apb_pready cannot fall before it");
            fork
                begin
                    @(posedge apb_pready);
                    cut_fall = off_clk_edge($realtime + real'(offset_ps) / 1000.0);
                    cut_rise = off_clk_edge(cut_fall + real'(width_ps) / 1000.0);
                    cut_pulse();
                end
            join_none
        end else begin
            wait (apb_state == APB_IDLE && apb_posted == apb_started);
            @(posedge pclk);
            if (real'(offset_ps) / 1000.0 < -2.0 * pclk_period_ns)
                fail("a cut can fall at most two pclk periods before the setup phase");
            cut_fall = off_clk_edge($realtime + 2.0 * pclk_period_ns + real'(offset_ps) / 1000.0);
            cut_rise = off_clk_edge(cut_fall + real'(width_ps) / 1000.0);
            fork
                cut_pulse();
            join_none
            repeat (2) @(posedge pclk);
        end
    endtask

    task automatic run_program();
        int pc;
        pc = 0;
        forever begin
            logic [159:0] word;
            logic [7:0]   op;
            logic [7:0]   flags;
            logic [15:0]  arg;
            logic [63:0]  b;
            logic [63:0]  c;
            logic [31:0]  rdata;
            logic         error;
            realtime      setup_time;
            longint       start;
            word = program_mem[pc];
            op = word[159:152];
            flags = word[151:144];
            arg = word[143:128];
            b = word[127:64];
            c = word[63:0];
            pc++;
            case (op)
                OP_WATCHDOG:
                    watchdog_limit = cycle + longint'(c);

                OP_APB:
                    if (flags[APB_BACKGROUND]) begin
                        int number;
                        if (background_count == 2)
                            fail("three APB accesses pending");
                        apb_start(flags[APB_WRITE], arg[11:0], c[31:0], background_count > 0, number);
                        background_number[background_count] = number;
                        background_flags[background_count] = flags;
                        background_address[background_count] = arg[11:0];
                        background_value[background_count] = c[31:0];
                        background_mask[background_count] = c[63:32];
                        background_alternative[background_count] = b[31:0];
                        background_count++;
                    end else begin
                        apb_transfer(flags[APB_WRITE], arg[11:0], c[31:0], rdata, error, setup_time);
                        apb_check(flags, arg[11:0], c[31:0], c[63:32], b[31:0], rdata, error, setup_time);
                    end

                OP_APB_WAIT: begin
                    int slot;
                    if (background_count == 0)
                        fail("no APB access pending");
                    wait (apb_ended > background_number[0]);
                    slot = background_number[0] % APB_SLOTS;
                    if (!slot_aborted[slot])
                        apb_check(background_flags[0], background_address[0], background_value[0],
                                  background_mask[0], background_alternative[0], slot_rdata[slot],
                                  slot_error[slot], slot_setup[slot]);
                    background_number[0] = background_number[1];
                    background_flags[0] = background_flags[1];
                    background_address[0] = background_address[1];
                    background_value[0] = background_value[1];
                    background_mask[0] = background_mask[1];
                    background_alternative[0] = background_alternative[1];
                    background_count--;
                end

                OP_STEP: begin
                    logic [143:0] text;
                    text = {arg, b, c};
                    step_name = "";
                    for (int index = 17; index >= 0; index--)
                        if (text[8 * index +: 8] != 8'd0)
                            step_name = {step_name, $sformatf("%c", text[8 * index +: 8])};
                end

                OP_POLL: begin
                    int attempts;
                    attempts = 0;
                    forever begin
                        apb_transfer(1'b0, arg[11:0], 32'd0, rdata, error, setup_time);
                        if (!error && (rdata & c[63:32]) == c[31:0])
                            break;
                        attempts++;
                        if (attempts > int'(b))
                            fail($sformatf("0x%03h never read %08h", arg[11:0], c[31:0]));
                    end
                end

                OP_GO:
                    for (int port = 0; port < 4; port++)
                        if (arg[port])
                            go_credit[port]++;

                OP_WAIT_REPORTS: begin
                    start = cycle;
                    forever begin
                        logic reached;
                        reached = 1'b1;
                        for (int port = 0; port < 4; port++)
                            if (report_pointer[port] < int'(b[16 * port +: 16]))
                                reached = 1'b0;
                        if (reached)
                            break;
                        if (cycle - start > longint'(c))
                            fail($sformatf("reports missing: %0d %0d %0d %0d of %0d %0d %0d %0d",
                                           report_pointer[0], report_pointer[1], report_pointer[2],
                                           report_pointer[3], b[15:0], b[31:16], b[47:32], b[63:48]));
                        @(negedge clk);
                    end
                end

                OP_WAIT_CYCLES:
                    repeat (int'(c)) @(negedge clk);

                OP_WAIT_PS:
                    #(real'(c) / 1000.0);

                OP_WAIT_BEATS: begin
                    int target;
                    target = beats_taken[arg[1:0]] + int'(c);
                    wait (beats_taken[arg[1:0]] >= target);
                end

                OP_REPORT_READY: begin
                    report_policy = int'(arg);
                    report_probability = int'(c);
                end

                OP_RSP_READY: begin
                    response_policy = int'(arg);
                    response_probability = int'(c);
                end

                OP_QUERY:
                    issue_query({arg, c}, b, flags);

                OP_WAIT_QUERY:
                    wait (!query_posted && !sched_req_valid && !query_outstanding);

                OP_CORE_RESET:
                    core_reset(int'(c), flags[RESET_ASSERT_ONLY], flags[RESET_RELEASE_ONLY]);

                OP_APB_RESET:
                    apb_reset(int'(c));

                OP_CUT:
                    cut(flags[CUT_AT_READY], longint'(b), longint'(c));

                OP_CUT_END:
                    wait (!cut_active);

                OP_PCLK: begin
                    @(posedge pclk);
                    pclk_period_ns = real'(c) / 1000.0;
                    repeat (2) @(posedge pclk);
                end

                OP_FIGURE: begin
                    if (first_beats <= int'(c))
                        fail("too few symbols for the figure");
                    $display("FIGURE re_cycles %0.3f",
                             real'(first_beat_cycle[int'(c)] - first_beat_cycle[int'(b)])
                             / real'((int'(c) - int'(b)) * RES_PER_SYMBOL));
                end

                OP_QUEUE_DROPS: begin
                    apb_transfer(1'b0, QUEUE_DROP_COUNT, 32'd0, rdata, error, setup_time);
                    if (error || int'(rdata) != reports_skipped)
                        fail($sformatf("QUEUE_DROP_COUNT %0d, reports missing from the stream %0d",
                                       rdata, reports_skipped));
                    if (droppable_kept != int'(c))
                        fail($sformatf("%0d reports held while the stream stalled", droppable_kept));
                    $display("queue held %0d reports and dropped %0d", droppable_kept, reports_skipped);
                end

                OP_END: begin
                    if (background_count > 0)
                        fail("APB access still pending at the end");
                    wait (!query_posted && !sched_req_valid && !query_outstanding);
                    repeat (200) @(negedge clk);
                    for (int port = 0; port < 4; port++)
                        while (report_pointer[port] < report_count[port]) begin
                            if (!report_mem[report_list[port][report_pointer[port]]][64 + REPORT_DROPPABLE])
                                fail($sformatf("port %0d sent %0d of %0d reports", port,
                                               report_pointer[port], report_count[port]));
                            report_pointer[port]++;
                        end
                    $display("%0d reports, %0d queries, %0d APB accesses checked", reports_checked,
                             queries_done, apb_accesses);
                    if (cut_served + cut_refused > 0)
                        $display("accesses cut by a reset: %0d served, %0d refused", cut_served, cut_refused);
                    $display("BENCH PASS");
                    $finish;
                end

                default:
                    fail($sformatf("unknown operation %02h at word %0d", op, pc - 1));
            endcase
        end
    endtask

    initial begin
        wait (vectors_loaded);
        if (program_mem[0][159:152] != OP_WATCHDOG)
            fail({"no vectors for test ", test_name});
        repeat (4) @(negedge pclk);
        #0.1;
        presetn = 1'b1;
        @(negedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (100) @(negedge clk);
        bench_started = 1'b1;
        run_program();
    end

endmodule
