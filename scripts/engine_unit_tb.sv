// ============================================================================
// engine_unit_tb.sv
// Engine error counters, symbol pairing and APB access after core reset
// ============================================================================

`timescale 1ns/1ps

module engine_unit_tb;

    localparam longint PCLK_HALF_PS   = 5000;
    localparam longint PCLK_OFFSET_PS = 3300;
    localparam int     SYMBOL_BEATS   = 396;
    localparam int     START_READS    = 2000;
    localparam int     PREADY_LIMIT   = 64;
    localparam int     ERROR_PRINTS   = 20;

    localparam logic [11:0] ADDRESS_STATUS           = 12'h004;
    localparam logic [11:0] ADDRESS_POWER_FLOOR      = 12'h010;
    localparam logic [11:0] ADDRESS_CFG_WDATA_LO     = 12'h020;
    localparam logic [11:0] ADDRESS_CFG_WDATA_HI     = 12'h024;
    localparam logic [11:0] ADDRESS_CFG_CMD          = 12'h028;
    localparam logic [11:0] ADDRESS_CFG_RDATA_LO     = 12'h02C;
    localparam logic [11:0] ADDRESS_FRAME_ERR_COUNT0 = 12'h080;
    localparam logic [11:0] ADDRESS_DROP_COUNT0      = 12'h090;
    localparam logic [11:0] ADDRESS_CFG_ERR_COUNT    = 12'h0A0;
    localparam logic [11:0] ADDRESS_OCC_ERR_COUNT    = 12'h0A4;
    localparam logic [11:0] ADDRESS_QUEUE_DROP_COUNT = 12'h0A8;
    localparam logic [11:0] ADDRESS_SYMBOL_COUNT     = 12'h0AC;

    localparam logic [31:0] STATUS_CFG_ERR   = 32'h010;
    localparam logic [31:0] STATUS_OCC_ERR   = 32'h020;
    localparam logic [31:0] STATUS_INIT_DONE = 32'h100;

    // ------------------------------------------------------------------------
    // Clocks and design under test
    // ------------------------------------------------------------------------
    longint core_half_ps = 588;
    logic   clk = 1'b0;
    logic   pclk = 1'b0;
    logic   rst_n = 1'b0;
    logic   presetn = 1'b0;

    // Core rising edges fall at odd multiples of the half period and APB
    // rising edges at PCLK_OFFSET_PS plus whole periods, which the release
    // placement below relies on.
    initial begin
        void'($value$plusargs("core_half_ps=%d", core_half_ps));
        forever #(real'(core_half_ps) / 1000.0) clk = ~clk;
    end

    initial begin
        #(real'(PCLK_OFFSET_PS) / 1000.0);
        forever #(real'(PCLK_HALF_PS) / 1000.0) pclk = ~pclk;
    end

    logic [63:0] sample_tdata  [4];
    logic        sample_tvalid [4];
    logic        sample_tready [4];
    logic        sample_tlast  [4];
    logic [13:0] sample_tuser  [4];

    logic [63:0] report_tdata;
    logic        report_tvalid;
    logic        report_tlast;

    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        sched_req_ready;
    logic [63:0] sched_rsp_data;
    logic        sched_rsp_valid;
    logic [24:0] scan_out;

    initial begin
        for (int p = 0; p < 4; p++) begin
            sample_tdata[p]  = '0;
            sample_tvalid[p] = 1'b0;
            sample_tlast[p]  = 1'b0;
            sample_tuser[p]  = '0;
        end
    end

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
        .report_tready   (1'b1),
        .report_tlast    (report_tlast),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .sched_req_data  (80'd0),
        .sched_req_valid (1'b0),
        .sched_req_ready (sched_req_ready),
        .sched_rsp_data  (sched_rsp_data),
        .sched_rsp_valid (sched_rsp_valid),
        .sched_rsp_ready (1'b1),
        .scan_en         (1'b0),
        .scan_in         (25'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shared helpers
    // ------------------------------------------------------------------------
    int error_count = 0;

    function automatic void error(input string message);
        error_count++;
        if (error_count <= ERROR_PRINTS) begin
            $display("ERROR %s", message);
        end
    endfunction

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    task automatic wait_until_ps(input longint moment);
        #(real'(moment - now_ps()) / 1000.0);
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    // The setup phase is driven at once and begins at the next rising edge.
    // Inputs change only between edges, and pready is looked at on falling
    // edges, one half period before the edge that ends the transfer.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic fault, output logic hung,
                                output longint setup_ps);
        int waited = 0;

        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(posedge pclk);
        setup_ps = now_ps();
        @(negedge pclk);
        apb_penable = 1'b1;

        hung = 1'b0;
        while (!apb_pready) begin
            if (waited == PREADY_LIMIT) begin
                hung = 1'b1;
                break;
            end
            waited++;
            @(negedge pclk);
        end
        rdata = apb_prdata;
        fault = apb_pslverr;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic fault);
        logic   hung;
        longint setup_ps;
        @(negedge pclk);
        apb_transfer(write, address, wdata, rdata, fault, hung, setup_ps);
        if (hung) begin
            error($sformatf("APB access to 0x%03h never ended", address));
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        fault;
        apb_access(1'b1, address, wdata, rdata, fault);
        if (fault) begin
            error($sformatf("write to 0x%03h ended with pslverr", address));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        logic fault;
        apb_access(1'b0, address, 32'd0, rdata, fault);
        if (fault) begin
            error($sformatf("read of 0x%03h ended with pslverr", address));
        end
    endtask

    // ========================================================================
    // Counters per start and per scan
    // ========================================================================

    // Lanes that mismatch name OTHER_OCCASION. The scans of occasions 9, 12
    // and 14 find three, two and one conflicting words.
    localparam int EVENTS         = 9;
    localparam int OTHER_OCCASION = 6;

    localparam int       EVENT_OCCASION [EVENTS] = '{5, 5, 5, 5, 5, 9, 12, 14, 9};
    localparam bit [3:0] EVENT_MISMATCH [EVENTS] = '{4'b0000, 4'b0110, 4'b1110, 4'b1000, 4'b0010,
                                                    4'b0000, 4'b0000, 4'b0000, 4'b1100};

    localparam int CONFIG_WORDS = 11;

    // Word, occasion, root, shift
    localparam int CONFIG_TABLE [CONFIG_WORDS][4] = '{
        '{20, 5, 1, 0}, '{22, 5, 1, 3},
        '{40, 9, 7, 2}, '{42, 9, 7, 2}, '{44, 9, 7, 2}, '{46, 9, 8, 5},
        '{60, 12, 9, 1}, '{61, 12, 9, 1}, '{62, 12, 10, 4},
        '{70, 14, 3, 0}, '{72, 14, 3, 0}
    };

    function automatic int conflicts_of(input int occasion);
        case (occasion)
            9:       return 3;
            12:      return 2;
            14:      return 1;
            default: return 0;
        endcase
    endfunction

    function automatic logic [31:0] config_entry(input int occasion, input int root, input int shift);
        return {11'd0, 3'(shift), 10'(root), 7'(occasion), 1'b1};
    endfunction

    task automatic send_symbol(input int port, input logic [13:0] user, input int seed);
        for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
            @(negedge clk);
            sample_tvalid[port] = 1'b1;
            sample_tdata[port]  = {16'(seed + 4 * beat + 3), 16'(seed + 4 * beat + 2),
                                   16'(seed + 4 * beat + 1), 16'(seed + 4 * beat)};
            sample_tlast[port]  = beat == SYMBOL_BEATS - 1;
            sample_tuser[port]  = user;
            while (!sample_tready[port]) begin
                @(negedge clk);
            end
            @(posedge clk);
        end
        @(negedge clk);
        sample_tvalid[port] = 1'b0;
        sample_tlast[port]  = 1'b0;
    endtask

    task automatic send_all(input int number, input int occasion, input bit [3:0] mismatch);
        fork
            send_symbol(0, {2'(number), 7'(occasion), 5'd3}, 100 * number);
            send_symbol(1, {2'(number), 7'(mismatch[1] ? OTHER_OCCASION : occasion), 5'd3}, 100 * number + 1);
            send_symbol(2, {2'(number), 7'(mismatch[2] ? OTHER_OCCASION : occasion), 5'd3}, 100 * number + 2);
            send_symbol(3, {2'(number), 7'(mismatch[3] ? OTHER_OCCASION : occasion), 5'd3}, 100 * number + 3);
        join
    endtask

    // Counters
    typedef struct {
        logic [31:0] symbols;
        logic [31:0] occasion_errors;
        logic [31:0] config_errors;
        logic [31:0] others;
    } counts_t;

    task automatic read_counts(output counts_t counts);
        logic [31:0] value;
        apb_read(ADDRESS_SYMBOL_COUNT, counts.symbols);
        apb_read(ADDRESS_OCC_ERR_COUNT, counts.occasion_errors);
        apb_read(ADDRESS_CFG_ERR_COUNT, counts.config_errors);
        apb_read(ADDRESS_QUEUE_DROP_COUNT, counts.others);
        for (int p = 0; p < 4; p++) begin
            apb_read(ADDRESS_FRAME_ERR_COUNT0 + 12'(4 * p), value);
            counts.others += value;
            apb_read(ADDRESS_DROP_COUNT0 + 12'(4 * p), value);
            counts.others += value;
        end
    endtask

    function automatic string lane_list(input bit [3:0] mismatch);
        string text = "";
        for (int p = 1; p < 4; p++) begin
            if (mismatch[p]) begin
                text = {text, text == "" ? "" : ",", $sformatf("%0d", p)};
            end
        end
        return text == "" ? "none" : text;
    endfunction

    function automatic int count_ones(input bit [3:0] bits);
        return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
    endfunction

    // Reset, wait for init_done and write the configuration memory
    task automatic setup_engine();
        logic [31:0] status;
        logic [31:0] value;
        int          waited;

        #100.3;
        presetn = 1'b1;
        rst_n   = 1'b1;
        waited  = 0;
        do begin
            apb_read(ADDRESS_STATUS, status);
            waited++;
        end while (!status[8] && waited < 100);
        if (status != STATUS_INIT_DONE) begin
            error($sformatf("STATUS 0x%03h after reset, expected 0x%03h", status, STATUS_INIT_DONE));
        end

        // Configuration memory
        apb_write(ADDRESS_CFG_WDATA_HI, 32'd0);
        apb_write(ADDRESS_CFG_WDATA_LO, 32'd0);
        for (int word = 0; word < 128; word++) begin
            apb_write(ADDRESS_CFG_CMD, 32'h8000_0000 | word);
        end
        for (int i = 0; i < CONFIG_WORDS; i++) begin
            apb_write(ADDRESS_CFG_WDATA_LO, config_entry(CONFIG_TABLE[i][1], CONFIG_TABLE[i][2],
                                                         CONFIG_TABLE[i][3]));
            apb_write(ADDRESS_CFG_CMD, 32'h8000_0000 | CONFIG_TABLE[i][0]);
        end
        for (int i = 0; i < CONFIG_WORDS; i++) begin
            apb_write(ADDRESS_CFG_CMD, CONFIG_TABLE[i][0]);
            apb_read(ADDRESS_CFG_RDATA_LO, value);
            if (value != config_entry(CONFIG_TABLE[i][1], CONFIG_TABLE[i][2], CONFIG_TABLE[i][3])) begin
                error($sformatf("configuration word %0d reads 0x%08h", CONFIG_TABLE[i][0], value));
            end
        end
    endtask

    task automatic run_counters();
        counts_t     previous;
        counts_t     latest;
        logic [31:0] status;
        logic [31:0] value;
        int          waited;

        setup_engine();
        read_counts(previous);
        if (previous.symbols != 0 || previous.occasion_errors != 0 || previous.config_errors != 0 ||
            previous.others != 0) begin
            error("counters not 0 after reset");
        end

        // Events
        for (int number = 0; number < EVENTS; number++) begin
            int          occasion = EVENT_OCCASION[number];
            bit [3:0]    mismatch = EVENT_MISMATCH[number];
            int          conflicts = conflicts_of(occasion);
            int          want_occasion = mismatch != 0;
            int          want_config = conflicts != 0;
            logic [31:0] want_status;

            want_status = STATUS_INIT_DONE | (want_occasion ? STATUS_OCC_ERR : 0) |
                          (want_config ? STATUS_CFG_ERR : 0);

            send_all(number, occasion, mismatch);

            waited = 0;
            do begin
                apb_read(ADDRESS_SYMBOL_COUNT, value);
                waited++;
            end while (value == previous.symbols && waited < START_READS);
            if (value == previous.symbols) begin
                error($sformatf("event %0d never started", number));
                break;
            end

            read_counts(latest);
            apb_read(ADDRESS_STATUS, status);
            $display("EVENT %0d occasion %0d lanes %s conflicts %0d symbol +%0d/1 occ +%0d/%0d cfg +%0d/%0d status 0x%03h/0x%03h",
                     number, occasion, lane_list(mismatch), conflicts, latest.symbols - previous.symbols,
                     latest.occasion_errors - previous.occasion_errors, want_occasion,
                     latest.config_errors - previous.config_errors, want_config, status, want_status);

            if (latest.symbols - previous.symbols != 1) begin
                error($sformatf("event %0d: SYMBOL_COUNT rose by %0d", number, latest.symbols - previous.symbols));
            end
            if (latest.occasion_errors - previous.occasion_errors != want_occasion) begin
                error($sformatf("event %0d: OCC_ERR_COUNT rose by %0d at one start with %0d lane(s) mismatching",
                                number, latest.occasion_errors - previous.occasion_errors, count_ones(mismatch)));
            end
            if (latest.config_errors - previous.config_errors != want_config) begin
                error($sformatf("event %0d: CFG_ERR_COUNT rose by %0d at one scan with %0d conflict(s)",
                                number, latest.config_errors - previous.config_errors, conflicts));
            end
            if (latest.others != 0) begin
                error($sformatf("event %0d: framing, drop or queue drop counted", number));
            end
            if (status != want_status) begin
                error($sformatf("event %0d: STATUS 0x%03h, expected 0x%03h", number, status, want_status));
            end

            // Sticky bits clear on a write of ones
            apb_write(ADDRESS_STATUS, 32'h1FF);
            apb_read(ADDRESS_STATUS, status);
            if (status != STATUS_INIT_DONE) begin
                error($sformatf("event %0d: STATUS 0x%03h after the clearing write", number, status));
            end
            previous = latest;
        end

        $display("RESULT %s mode counters events %0d symbols %0d occasion_errors %0d config_errors %0d errors %0d",
                 error_count == 0 ? "PASS" : "FAIL", EVENTS, latest.symbols, latest.occasion_errors,
                 latest.config_errors, error_count);
    endtask

    // ========================================================================
    // Symbol pairing
    // ========================================================================

    // Each event sends one or two symbols at each port, after a delay in
    // cycles, all of occasion PAIR_OCCASION. The specification's rule keeps
    // the last symbol of every port and drops the first where there are two:
    // the newest sequence number is that of the lowest lane whose valid head
    // no other valid head follows by one, or lane 0's with all four numbers
    // present. Every symbol carries a beam of its own, so that the reports
    // tell which symbol each lane processed.
    localparam int PAIR_EVENTS        = 9;
    localparam int PAIR_OCCASION      = 5;
    localparam int PAIR_DELAY         = 150;
    localparam int PAIR_REPORTS       = 8;
    localparam int PAIR_REPORT_CYCLES = 40000;

    localparam string PAIR_NAME [PAIR_EVENTS] = '{
        "equal", "lane3_ahead", "lane2_ahead", "lane1_ahead", "lane0_ahead", "all_four_numbers",
        "two_apart", "lane3_first", "lane0_last"
    };

    // Symbols sent at each port, their sequence numbers and the delay
    localparam int PAIR_COUNT [PAIR_EVENTS][4] = '{
        '{1, 1, 1, 1}, '{2, 2, 2, 1}, '{2, 2, 1, 2}, '{2, 1, 2, 2}, '{1, 2, 2, 2},
        '{1, 2, 2, 2}, '{1, 1, 2, 2}, '{1, 1, 1, 1}, '{1, 1, 1, 1}
    };
    localparam int PAIR_SEQUENCE [PAIR_EVENTS][4][2] = '{
        '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}},
        '{'{1, 2}, '{1, 2}, '{1, 2}, '{2, 0}},
        '{'{3, 0}, '{3, 0}, '{0, 0}, '{3, 0}},
        '{'{1, 2}, '{2, 0}, '{1, 2}, '{1, 2}},
        '{'{0, 0}, '{3, 0}, '{3, 0}, '{3, 0}},
        '{'{1, 0}, '{2, 1}, '{3, 1}, '{0, 1}},
        '{'{0, 0}, '{0, 0}, '{2, 0}, '{2, 0}},
        '{'{3, 0}, '{3, 0}, '{3, 0}, '{3, 0}},
        '{'{2, 0}, '{2, 0}, '{2, 0}, '{2, 0}}
    };
    localparam int PAIR_WAIT [PAIR_EVENTS][4] = '{
        '{0, 0, 0, 0}, '{0, 0, 0, PAIR_DELAY}, '{0, 0, PAIR_DELAY, 0}, '{0, PAIR_DELAY, 0, 0},
        '{PAIR_DELAY, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{PAIR_DELAY, PAIR_DELAY, PAIR_DELAY, 0},
        '{PAIR_DELAY, 0, 0, 0}
    };

    bit pair_monitor = 1'b0;
    int pair_reports [4][32];

    always @(posedge clk) begin
        if (pair_monitor && report_tvalid) begin
            pair_reports[report_tdata[46:45]][report_tdata[51:47]]++;
        end
    end

    function automatic int pair_beam(input int number, input int index);
        return 2 * number + index;
    endfunction

    task automatic send_pair_port(input int number, input int port);
        repeat (PAIR_WAIT[number][port]) @(negedge clk);
        for (int index = 0; index < PAIR_COUNT[number][port]; index++) begin
            send_symbol(port, {2'(PAIR_SEQUENCE[number][port][index]), 7'(PAIR_OCCASION),
                               5'(pair_beam(number, index))}, 1000 * number + 10 * port + index);
        end
    endtask

    task automatic send_pair(input int number);
        fork
            send_pair_port(number, 0);
            send_pair_port(number, 1);
            send_pair_port(number, 2);
            send_pair_port(number, 3);
        join
    endtask

    function automatic string pair_heads(input int number);
        string text = "";
        for (int p = 0; p < 4; p++) begin
            text = {text, p == 0 ? "" : ",", $sformatf("%0d", PAIR_SEQUENCE[number][p][0])};
            if (PAIR_COUNT[number][p] == 2) begin
                text = {text, $sformatf(":%0d", PAIR_SEQUENCE[number][p][1])};
            end
        end
        return text;
    endfunction

    function automatic bit pair_reports_done(input int number);
        for (int p = 0; p < 4; p++) begin
            if (pair_reports[p][pair_beam(number, PAIR_COUNT[number][p] - 1)] < PAIR_REPORTS) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic run_pairing();
        logic [31:0] previous_symbols;
        logic [31:0] previous_drops [4];
        logic [31:0] symbols;
        logic [31:0] drops [4];
        logic [31:0] others;
        logic [31:0] value;
        logic [31:0] status;
        int          waited;
        int          total_drops = 0;
        int          stray = 0;

        setup_engine();
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 32; b++) begin
                pair_reports[p][b] = 0;
            end
        end
        pair_monitor = 1'b1;
        apb_read(ADDRESS_SYMBOL_COUNT, previous_symbols);
        for (int p = 0; p < 4; p++) begin
            apb_read(ADDRESS_DROP_COUNT0 + 12'(4 * p), previous_drops[p]);
        end

        for (int number = 0; number < PAIR_EVENTS; number++) begin
            string       got_drops = "";
            string       want_drops = "";
            string       got_reports = "";
            string       want_reports = "";
            logic [31:0] want_status;
            bit          dropped = 1'b0;

            send_pair(number);

            waited = 0;
            do begin
                apb_read(ADDRESS_SYMBOL_COUNT, symbols);
                waited++;
            end while (symbols == previous_symbols && waited < START_READS);
            if (symbols == previous_symbols) begin
                error($sformatf("pairing event %0d (%s) never started", number, PAIR_NAME[number]));
                break;
            end

            // Reports of the started symbols
            waited = 0;
            while (!pair_reports_done(number) && waited < PAIR_REPORT_CYCLES) begin
                @(posedge clk);
                waited++;
            end
            repeat (200) @(posedge clk);

            // Framing, occasion, configuration and queue drop counts stay 0
            others = 0;
            for (int p = 0; p < 4; p++) begin
                apb_read(ADDRESS_DROP_COUNT0 + 12'(4 * p), drops[p]);
                apb_read(ADDRESS_FRAME_ERR_COUNT0 + 12'(4 * p), value);
                others += value;
            end
            apb_read(ADDRESS_SYMBOL_COUNT, symbols);
            apb_read(ADDRESS_OCC_ERR_COUNT, value);
            others += value;
            apb_read(ADDRESS_CFG_ERR_COUNT, value);
            others += value;
            apb_read(ADDRESS_QUEUE_DROP_COUNT, value);
            others += value;
            apb_read(ADDRESS_STATUS, status);

            for (int p = 0; p < 4; p++) begin
                int got = drops[p] - previous_drops[p];
                int want = PAIR_COUNT[number][p] - 1;
                int kept = pair_reports[p][pair_beam(number, PAIR_COUNT[number][p] - 1)];
                got_drops = {got_drops, p == 0 ? "" : ",", $sformatf("%0d", got)};
                want_drops = {want_drops, p == 0 ? "" : ",", $sformatf("%0d", want)};
                got_reports = {got_reports, p == 0 ? "" : ",", $sformatf("%0d", kept)};
                want_reports = {want_reports, p == 0 ? "" : ",", $sformatf("%0d", PAIR_REPORTS)};
                if (got != want) begin
                    error($sformatf("pairing event %0d (%s): port %0d dropped %0d symbol(s), expected %0d",
                                    number, PAIR_NAME[number], p, got, want));
                end
                if (kept != PAIR_REPORTS) begin
                    error($sformatf("pairing event %0d (%s): port %0d gave %0d reports of its last symbol, expected %0d",
                                    number, PAIR_NAME[number], p, kept, PAIR_REPORTS));
                end
                if (PAIR_COUNT[number][p] == 2 && pair_reports[p][pair_beam(number, 0)] != 0) begin
                    stray += pair_reports[p][pair_beam(number, 0)];
                    error($sformatf("pairing event %0d (%s): port %0d reported its dropped symbol",
                                    number, PAIR_NAME[number], p));
                end
                dropped |= want != 0;
                total_drops += got;
            end
            want_status = STATUS_INIT_DONE | (dropped ? 32'h080 : 32'h000);

            $display("PAIR %0d %s heads %s drops %s/%s symbol +%0d/1 reports %s/%s stray %0d status 0x%03h/0x%03h",
                     number, PAIR_NAME[number], pair_heads(number), got_drops, want_drops,
                     symbols - previous_symbols, got_reports, want_reports, stray, status, want_status);

            if (symbols - previous_symbols != 1) begin
                error($sformatf("pairing event %0d (%s): SYMBOL_COUNT rose by %0d", number, PAIR_NAME[number],
                                symbols - previous_symbols));
            end
            if (others != 0) begin
                error($sformatf("pairing event %0d (%s): framing, occasion, configuration or queue drop counted",
                                number, PAIR_NAME[number]));
            end
            if (status != want_status) begin
                error($sformatf("pairing event %0d (%s): STATUS 0x%03h, expected 0x%03h", number,
                                PAIR_NAME[number], status, want_status));
            end

            apb_write(ADDRESS_STATUS, 32'h1FF);
            previous_symbols = symbols;
            previous_drops   = drops;
            stray            = 0;
        end

        $display("RESULT %s mode pairing events %0d drops %0d errors %0d", error_count == 0 ? "PASS" : "FAIL",
                 PAIR_EVENTS, total_drops, error_count);
    endtask

    // ========================================================================
    // APB access after the core reset is released
    // ========================================================================

    localparam int     PCLK_BINS     = 10;
    localparam int     CLK_BINS      = 4;
    localparam int     BIN_MARGIN_PS = 20;
    localparam longint RESET_HOLD_PS = 60000;
    localparam longint SEARCH_PS     = 2000000;
    localparam int     READ_EDGE     = 14;

    bit     tracking = 1'b0;
    longint pclk_edge_ps [$];
    longint clk_edge_ps  [$];

    always @(posedge pclk) begin
        if (tracking) begin
            pclk_edge_ps.push_back(now_ps());
        end
    end

    always @(posedge clk) begin
        if (tracking) begin
            clk_edge_ps.push_back(now_ps());
        end
    end

    function automatic longint phase_of(input longint moment, input longint first, input longint period);
        longint phase = (moment - first) % period;
        return phase < 0 ? phase + period : phase;
    endfunction

    function automatic bit inside_bin(input longint phase, input longint period, input int bin, input int bin_count);
        longint low  = period * bin / bin_count + BIN_MARGIN_PS;
        longint high = period * (bin + 1) / bin_count - BIN_MARGIN_PS;
        return phase >= low && phase <= high;
    endfunction

    // First moment from earliest on that lies in both phase bins
    function automatic longint release_moment(input longint earliest, input int pclk_bin, input int clk_bin);
        for (longint moment = earliest; moment < earliest + SEARCH_PS; moment += 7) begin
            if (inside_bin(phase_of(moment, PCLK_OFFSET_PS, 2 * PCLK_HALF_PS), 2 * PCLK_HALF_PS, pclk_bin,
                           PCLK_BINS) &&
                inside_bin(phase_of(moment, core_half_ps, 2 * core_half_ps), 2 * core_half_ps, clk_bin,
                           CLK_BINS)) begin
                return moment;
            end
        end
        return -1;
    endfunction

    function automatic int edges_before(input longint edges [$], input longint moment);
        int count = 0;
        foreach (edges[i]) begin
            if (edges[i] < moment) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic run_reset(input string sweep, input int last_edge);
        int trial = 0;

        #100.3;
        presetn = 1'b1;
        rst_n   = 1'b1;
        #500;

        for (int pclk_bin = 0; pclk_bin < PCLK_BINS; pclk_bin++) begin
            for (int clk_bin = 0; clk_bin < CLK_BINS; clk_bin++) begin
                for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
                    longint      release_ps;
                    longint      setup_ps;
                    longint      read_setup_ps;
                    longint      third_pclk_ps;
                    longint      seventh_clk_ps;
                    logic [31:0] value;
                    logic [31:0] rdata;
                    logic [31:0] readback;
                    logic        write_fault;
                    logic        write_hung;
                    logic        read_fault;
                    logic        read_hung;
                    int          setup_edge;
                    int          bound_edge;
                    int          clocks;
                    bit          required;
                    string       outcome;

                    trial++;
                    value = 32'h0100_0001 | ((32'(trial) * 32'd40503) & 32'h00FF_FFFE);

                    // Core reset, then release in the chosen phase bins
                    @(negedge pclk);
                    #1.37;
                    rst_n = 1'b0;
                    release_ps = release_moment(now_ps() + RESET_HOLD_PS, pclk_bin, clk_bin);
                    if (release_ps < 0) begin
                        error($sformatf("%s trial %0d: no release moment in bins %0d/%0d", sweep, trial,
                                        pclk_bin, clk_bin));
                        continue;
                    end
                    wait_until_ps(release_ps);
                    pclk_edge_ps.delete();
                    clk_edge_ps.delete();
                    tracking = 1'b1;
                    rst_n    = 1'b1;

                    // Write whose setup phase begins at the chosen edge
                    if (edge_number > 1) begin
                        repeat (edge_number - 1) @(posedge pclk);
                        @(negedge pclk);
                    end
                    apb_transfer(1'b1, ADDRESS_POWER_FLOOR, value, rdata, write_fault, write_hung, setup_ps);

                    // Read back well after the bound
                    while (pclk_edge_ps.size() < READ_EDGE) begin
                        @(posedge pclk);
                    end
                    @(negedge pclk);
                    apb_transfer(1'b0, ADDRESS_POWER_FLOOR, 32'd0, readback, read_fault, read_hung, read_setup_ps);
                    tracking = 1'b0;

                    // Judge against the bound
                    setup_edge     = edges_before(pclk_edge_ps, setup_ps) + 1;
                    clocks         = edges_before(clk_edge_ps, setup_ps);
                    third_pclk_ps  = pclk_edge_ps[2];
                    seventh_clk_ps = clk_edge_ps[6];
                    bound_edge     = 0;
                    foreach (pclk_edge_ps[i]) begin
                        if (bound_edge == 0 && pclk_edge_ps[i] >= third_pclk_ps && pclk_edge_ps[i] > seventh_clk_ps) begin
                            bound_edge = i + 1;
                        end
                    end
                    required = setup_ps >= third_pclk_ps && setup_ps > seventh_clk_ps;
                    outcome  = write_hung ? "hung" : write_fault ? "error" : "served";

                    $display("TRIAL %s %0d phase %0d %0d edge %0d clocks %0d bound %0d write %s read %s value %07h readback %07h",
                             sweep, trial, phase_of(release_ps, PCLK_OFFSET_PS, 2 * PCLK_HALF_PS),
                             phase_of(release_ps, core_half_ps, 2 * core_half_ps), setup_edge, clocks, bound_edge,
                             outcome, read_hung ? "hung" : read_fault ? "error" : "served", value[25:0],
                             readback[25:0]);

                    if (setup_edge != edge_number) begin
                        error($sformatf("%s trial %0d: setup phase began at edge %0d, planned %0d", sweep, trial,
                                        setup_edge, edge_number));
                    end
                    if (write_hung) begin
                        error($sformatf("%s trial %0d: write never ended", sweep, trial));
                    end else if (required && write_fault) begin
                        error($sformatf("%s trial %0d: write at pclk edge %0d, %0d clk edges after release, ended with pslverr at or after the bound (edge %0d)",
                                        sweep, trial, setup_edge, clocks, bound_edge));
                    end
                    if (read_hung || read_fault) begin
                        error($sformatf("%s trial %0d: read-back at pclk edge %0d not served", sweep, trial,
                                        edges_before(pclk_edge_ps, read_setup_ps) + 1));
                    end else if (!write_hung && !write_fault && readback[25:0] != value[25:0]) begin
                        error($sformatf("%s trial %0d: served write of %07h reads back %07h", sweep, trial,
                                        value[25:0], readback[25:0]));
                    end else if (!write_hung && write_fault && readback[25:0] != 26'd0) begin
                        error($sformatf("%s trial %0d: refused write of %07h took effect, reads back %07h", sweep,
                                        trial, value[25:0], readback[25:0]));
                    end
                end
            end
        end

        $display("RESULT %s mode reset sweep %s trials %0d errors %0d", error_count == 0 ? "PASS" : "FAIL",
                 sweep, trial, error_count);
    endtask

    // ------------------------------------------------------------------------
    // Mode selection
    // ------------------------------------------------------------------------
    initial begin
        string mode;
        string sweep;
        int    last_edge;

        if (!$value$plusargs("mode=%s", mode)) begin
            mode = "counters";
        end
        if (!$value$plusargs("sweep=%s", sweep)) begin
            sweep = "nominal";
        end
        if (!$value$plusargs("edges=%d", last_edge)) begin
            last_edge = 6;
        end
        #0.1;
        $display("NOTE mode %s, core half period %0d ps, APB half period %0d ps", mode, core_half_ps,
                 PCLK_HALF_PS);

        if (mode == "counters") begin
            run_counters();
        end else if (mode == "pairing") begin
            run_pairing();
        end else if (mode == "reset") begin
            run_reset(sweep, last_edge);
        end else begin
            $display("ERROR unknown mode %s", mode);
        end
        $finish;
    end

endmodule
