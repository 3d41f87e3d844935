// ============================================================================
// query_latency_tb.sv
// Tracker query latency under an age pass and updates
// ============================================================================

`timescale 1ns/1ps

module query_latency_tb;

    localparam real HALF_PERIOD_NS     = 0.588;
    localparam int  MAX_SYMBOLS        = 128;
    localparam int  MAX_CASES          = 128;
    localparam int  REPORTS_PER_SYMBOL = 128;
    localparam int  LANE_REPORTS       = 32;
    localparam int  SUBBAND_GAP        = 40;
    localparam int  CASE_PERIOD        = 6500;
    localparam int  CASE_LEAD          = 1400;
    localparam int  REPORT_LEAD        = 300;
    localparam int  BURST_GAP          = 40;
    localparam int  RESPONSE_LIMIT     = 20000;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        report_valid = 1'b0;
    logic [63:0] report_data = '0;
    logic        report_last = 1'b0;
    logic        report_ready;
    logic        symbol_pulse = 1'b0;
    logic [3:0]  filter_shift;
    logic [4:0]  power_shift;
    logic [7:0]  age_tick;
    logic [25:0] power_floor;
    logic [7:0]  leak_threshold;
    logic        table_request = 1'b0;
    logic        table_write = 1'b0;
    logic [7:0]  table_address = '0;
    logic [31:0] table_wdata = '0;
    logic        table_ack;
    logic [31:0] table_rdata;
    logic        init_done;
    logic [79:0] sched_req_data = '0;
    logic        sched_req_valid = 1'b0;
    logic        sched_req_ready;
    logic [63:0] sched_rsp_data;
    logic        sched_rsp_valid;

    always #(HALF_PERIOD_NS) clk = ~clk;

    srs_tracker u_tracker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (5'd0),
        .scan_out        (),
        .report_valid    (report_valid),
        .report_data     (report_data),
        .report_last     (report_last),
        .report_ready    (report_ready),
        .symbol_pulse    (symbol_pulse),
        .filter_shift    (filter_shift),
        .power_shift     (power_shift),
        .age_tick        (age_tick),
        .power_floor     (power_floor),
        .leak_threshold  (leak_threshold),
        .age_limit       (6'd63),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_wdata     (table_wdata),
        .table_ack       (table_ack),
        .table_rdata     (table_rdata),
        .init_done       (init_done),
        .sched_req_data  (sched_req_data),
        .sched_req_valid (sched_req_valid),
        .sched_req_ready (sched_req_ready),
        .sched_rsp_data  (sched_rsp_data),
        .sched_rsp_valid (sched_rsp_valid),
        .sched_rsp_ready (1'b1)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    // A case word holds the request offset in bits 111:96, the update offset
    // in 95:80 and the request in 79:0. The offsets are signed cycles from
    // the event to the acceptance.
    logic [31:0]  leak_words [256];
    logic [64:0]  reports [MAX_SYMBOLS * REPORTS_PER_SYMBOL];
    logic [111:0] cases [MAX_CASES];
    int           setup_symbols;
    int           case_count;
    string        vectors;

    task automatic read_settings();
        int value;

        if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors";
        if (!$value$plusargs("setup=%d", setup_symbols)) setup_symbols = 0;
        if (!$value$plusargs("cases=%d", case_count)) case_count = 0;
        if (!$value$plusargs("filter_shift=%d", value)) value = 0;
        filter_shift = 4'(value);
        if (!$value$plusargs("power_shift=%d", value)) value = 0;
        power_shift = 5'(value);
        if (!$value$plusargs("age_tick=%d", value)) value = 1;
        age_tick = 8'(value);
        if (!$value$plusargs("power_floor=%d", value)) value = 0;
        power_floor = 26'(value);
        if (!$value$plusargs("leak_threshold=%d", value)) value = 255;
        leak_threshold = 8'(value);
        $readmemh({vectors, "/leakage.hex"}, leak_words);
        $readmemh({vectors, "/reports.hex"}, reports);
        $readmemh({vectors, "/cases.hex"}, cases);
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    // An event is dated by the edge that takes it, at which an age operation
    // or update enters the pipeline or a request or report is accepted.
    longint cycle = 0;
    longint pulse_edge = -1;
    longint pass_edge = -1;
    longint burst_edge = -1;
    longint last_update = -100000;
    longint accept_edge = -1;
    longint response_edge = -1;
    logic   request_seen = 1'b0;
    logic   measuring = 1'b0;
    int     window_ages = 0;
    int     window_updates = 0;
    int     window_reads = 0;

    always @(posedge clk) begin
        cycle++;
        if (symbol_pulse) pulse_edge = cycle;
        if (u_tracker.age_request && !request_seen) pass_edge = cycle;
        request_seen = u_tracker.age_request;
        if (u_tracker.update_valid) begin
            if (cycle - last_update > BURST_GAP) burst_edge = cycle;
            last_update = cycle;
        end
        if (sched_req_valid && sched_req_ready) begin
            accept_edge = cycle;
            measuring   = 1'b1;
            window_ages    = 0;
            window_updates = 0;
            window_reads   = 0;
        end else if (measuring) begin
            if (u_tracker.age_grant) window_ages++;
            if (u_tracker.update_valid) window_updates++;
            if (u_tracker.query_grant) window_reads++;
            if (sched_rsp_valid) begin
                response_edge = cycle - 1;
                measuring     = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------
    // Drivers set their inputs after a falling edge for the rising edge
    // target_edge and read the tracker's ready registers there.
    task automatic wait_edge(longint target_edge);
        @(negedge clk);
        while (cycle < target_edge - 1) @(negedge clk);
    endtask

    task automatic pulse_at(longint target_edge);
        wait_edge(target_edge);
        symbol_pulse = 1'b1;
        @(negedge clk);
        symbol_pulse = 1'b0;
    endtask

    task automatic send_report(logic [64:0] word);
        report_valid = 1'b1;
        report_data  = word[63:0];
        report_last  = word[64];
        while (!report_ready) @(negedge clk);
        @(negedge clk);
        report_valid = 1'b0;
        report_last  = 1'b0;
    endtask

    // Reports go in the arbiter's order of subband, shift and lane, one per
    // cycle. Lane 3's last report is held back for its planned edge.
    task automatic send_symbol(int symbol, longint last_edge, output longint taken);
        int first;

        first = symbol * REPORTS_PER_SYMBOL;
        wait_edge(last_edge - REPORTS_PER_SYMBOL - 3 * SUBBAND_GAP - 20);
        for (int index = 0; index < REPORTS_PER_SYMBOL - 1; index++) begin
            if (index != 0 && index % LANE_REPORTS == 0) repeat (SUBBAND_GAP) @(negedge clk);
            send_report(reports[first + index]);
        end
        while (cycle < last_edge - 1) @(negedge clk);
        taken = cycle + 1;
        send_report(reports[first + REPORTS_PER_SYMBOL - 1]);
        if (taken != last_edge) begin
            $display("NOTE symbol %0d last report taken at edge %0d, planned %0d", symbol, taken, last_edge);
        end
    endtask

    task automatic request_at(longint target_edge, logic [79:0] request, output longint taken);
        wait_edge(target_edge);
        sched_req_valid = 1'b1;
        sched_req_data  = request;
        while (!sched_req_ready) @(negedge clk);
        taken = cycle + 1;
        @(negedge clk);
        sched_req_valid = 1'b0;
    endtask

    task automatic write_leakage();
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            table_request = 1'b1;
            table_write   = 1'b1;
            table_address = 8'(address);
            table_wdata   = leak_words[address];
            @(negedge clk);
            table_request = 1'b0;
            while (!table_ack) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    int pass_delay = -1;
    int update_delay = -1;
    int error_count = 0;
    int reached = 0;

    task automatic setup_symbol(int symbol);
        longint base;
        longint taken;

        base = cycle;
        pulse_at(base + 20);
        send_symbol(symbol, base + 20 + REPORT_LEAD, taken);
        wait_edge(base + 20 + REPORT_LEAD + 200);
        if (symbol == 0) begin
            pass_delay   = int'(pass_edge - pulse_edge);
            update_delay = int'(burst_edge - taken);
            $display("CALIBRATE pass %0d cycles after the pulse, updates %0d cycles after the last report",
                     pass_delay, update_delay);
        end
        wait_edge(base + CASE_PERIOD);
    endtask

    task automatic run_case(int number);
        longint base;
        longint target;
        longint accepted;
        longint taken;
        int     request_offset;
        int     update_offset;
        int     latency;

        base           = cycle;
        target         = base + CASE_LEAD;
        request_offset = int'($signed(cases[number][111:96]));
        update_offset  = int'($signed(cases[number][95:80]));
        fork
            pulse_at(target - request_offset - pass_delay);
            send_symbol(setup_symbols + number, target - update_offset - update_delay, taken);
            request_at(target, cases[number][79:0], accepted);
        join

        while (measuring && cycle - accepted < RESPONSE_LIMIT) @(negedge clk);
        if (measuring) begin
            $display("ERROR case %0d no response %0d cycles after the request", number, RESPONSE_LIMIT);
            error_count++;
            measuring = 1'b0;
        end else begin
            latency = int'(response_edge - accept_edge);
            reached++;
            $display("CASE %0d request %0d update %0d latency %0d ages %0d updates %0d reads %0d response %016h",
                     number, int'(accept_edge - pass_edge), int'(accept_edge - burst_edge), latency,
                     window_ages, window_updates, window_reads, sched_rsp_data);
        end
        wait_edge(base + CASE_PERIOD);
    endtask

    initial begin
        read_settings();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!init_done) @(negedge clk);
        repeat (4) @(negedge clk);
        write_leakage();

        for (int symbol = 0; symbol < setup_symbols; symbol++) setup_symbol(symbol);
        for (int number = 0; number < case_count; number++) run_case(number);

        $display("RESULT cycles %0d cases %0d reached %0d errors %0d", cycle, case_count, reached, error_count);
        $finish;
    end

endmodule
