// ============================================================================
// update_pipeline_tb.sv
// Directed-random check of the filter-table update pipeline
// ============================================================================

`timescale 1ns/1ps

module update_pipeline_tb;

    localparam real         HALF_PERIOD_NS = 0.588;
    localparam int          RANDOM_PHASES  = 12;
    localparam int          PHASE_CYCLES   = 1500;
    localparam int          DIRECTED_LOOPS = 6;
    localparam int          WRITE_LATENCY  = 5;
    localparam int          ERROR_PRINTS   = 20;
    localparam logic [25:0] POWER_MAX      = 26'h3ffffff;
    localparam logic [31:0] CLEAR_ENTRY    = {6'd63, 26'd0};

    localparam int NONE   = 0;
    localparam int UPDATE = 1;
    localparam int AGE    = 2;
    localparam int QUERY  = 3;

    // ------------------------------------------------------------------------
    // Design under test and filter banks
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reset_n;
    logic [3:0]   filter_shift = 4'd0;
    logic [3:0]   filter_shift_held;
    logic [5:0]   age_limit = 6'd63;
    logic [5:0]   age_limit_held;
    logic         clear_active;
    logic [6:0]   clear_address;
    logic         init_done;
    logic         update_valid = 1'b0;
    logic [5:0]   update_user = '0;
    logic [4:0]   update_beam = '0;
    logic [25:0]  update_power = '0;
    logic         age_request = 1'b0;
    logic [2:0]   age_bank = '0;
    logic [6:0]   age_address = '0;
    logic         age_grant;
    logic         query_request = 1'b0;
    logic [2:0]   query_bank = '0;
    logic [6:0]   query_address = '0;
    logic         query_grant;
    logic         query_valid;
    logic [25:0]  query_low_power;
    logic [25:0]  query_high_power;
    logic [7:0]   bank_read_enable;
    logic [6:0]   bank_read_address;
    logic [511:0] bank_rdata;
    logic [7:0]   bank_write_enable;
    logic [6:0]   bank_write_address;
    logic [63:0]  bank_wdata;
    logic [63:0]  bank_wmask;

    always #(HALF_PERIOD_NS) clk = ~clk;

    // Boundary reset and held settings, as in the tracker
    always_ff @(posedge clk) begin
        reset_n           <= rst_n;
        filter_shift_held <= filter_shift;
        age_limit_held    <= age_limit;
    end

    srs_table_clear u_clear (
        .clk           (clk),
        .rst_n         (reset_n),
        .clear_active  (clear_active),
        .clear_address (clear_address),
        .init_done     (init_done)
    );

    srs_update_pipeline u_pipeline (
        .clk                (clk),
        .rst_n              (reset_n),
        .filter_shift       (filter_shift_held),
`ifdef ECO
        .age_limit          (age_limit_held),
`endif
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .update_valid       (update_valid),
        .update_user        (update_user),
        .update_beam        (update_beam),
        .update_power       (update_power),
        .age_request        (age_request),
        .age_bank           (age_bank),
        .age_address        (age_address),
        .age_grant          (age_grant),
        .query_request      (query_request),
        .query_bank         (query_bank),
        .query_address      (query_address),
        .query_grant        (query_grant),
        .query_valid        (query_valid),
        .query_low_power    (query_low_power),
        .query_high_power   (query_high_power),
        .bank_read_enable   (bank_read_enable),
        .bank_read_address  (bank_read_address),
        .bank_rdata         (bank_rdata),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_wdata         (bank_wdata),
        .bank_wmask         (bank_wmask)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        srs_filter_bank u_bank (
            .clk           (clk),
            .read_enable   (bank_read_enable[bank]),
            .read_address  (bank_read_address),
            .rdata         (bank_rdata[64 * bank +: 64]),
            .write_enable  (bank_write_enable[bank]),
            .write_address (bank_write_address),
            .wdata         (bank_wdata),
            .wmask         (bank_wmask)
        );
    end

    function automatic logic [63:0] stored_word(int bank, int address);
        case (bank)
            0:       return gen_bank[0].u_bank.u_macro.mem[address];
            1:       return gen_bank[1].u_bank.u_macro.mem[address];
            2:       return gen_bank[2].u_bank.u_macro.mem[address];
            3:       return gen_bank[3].u_bank.u_macro.mem[address];
            4:       return gen_bank[4].u_bank.u_macro.mem[address];
            5:       return gen_bank[5].u_bank.u_macro.mem[address];
            6:       return gen_bank[6].u_bank.u_macro.mem[address];
            default: return gen_bank[7].u_bank.u_macro.mem[address];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // A plain xorshift, so that a seed gives the same run in any simulator
    longint unsigned random_state;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int pick(int range);
        return int'(next_random() % longint'(range));
    endfunction

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    logic [63:0] table_model [8][128];
    int          error_count = 0;
    int          restart_count = 0;
    int          filtered_count = 0;
    int          forwarded_decisions = 0;

    task automatic report_error(string message);
        error_count++;
        if (error_count <= ERROR_PRINTS) begin
            $display("ERROR cycle %0d %s", cycle, message);
        end
    endtask

    function automatic logic [31:0] updated_entry(logic [31:0] entry, logic [25:0] power);
        longint previous;
        longint difference;
        longint next;

        previous   = longint'(entry[25:0]);
        difference = longint'(power) - previous;
        // Arithmetic shift, which floors a negative difference
        next       = previous + (difference >>> filter_shift_held);
`ifdef ECO
        if (entry[31:26] >= age_limit_held) begin
            next = longint'(power);
            restart_count++;
        end else begin
            filtered_count++;
        end
`endif
        return {6'd0, next[25:0]};
    endfunction

    function automatic logic [31:0] aged_entry(logic [31:0] entry);
        return {(entry[31:26] == 6'd63) ? 6'd63 : entry[31:26] + 6'd1, entry[25:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    typedef struct {
        int          kind;
        int          bank;
        int          address;
        logic [63:0] word;
        logic [63:0] mask;
        longint      cycle;
    } operation_t;

    operation_t write_queue[$];
    operation_t read_queue[$];
    longint     cycle = 0;
    bit         cleared [8][128];
    int         cleared_words = 0;
    longint     clear_end_cycle = -1;
    longint     init_cycle = -1;
    int         operation_count [4];
    int         write_count = 0;
    int         query_count = 0;
    int         write_latency_low = 1000;
    int         write_latency_high = 0;
    int         query_latency_low = 1000;
    int         query_latency_high = 0;

    // Pairs on one word, earlier kind, later kind, distance
    int history_kind [4];
    int history_bank [4];
    int history_address [4];
    int history_half [4];
    logic [63:0] history_word [4];
    int pair_count [3][3][4];
    int other_entry_count [4];

`ifdef ECO
    // Updates whose restart decision differs between the forwarded age and
    // the age still in the bank
    task automatic count_forwarded_decision(int bank, int address, int half, logic [63:0] word);
        logic [63:0] stored;
        logic [5:0]  stored_age;
        logic [5:0]  age;

        stored = word;
        for (int distance = 1; distance <= 3; distance++) begin
            if (history_kind[distance - 1] != NONE && history_bank[distance - 1] == bank &&
                    history_address[distance - 1] == address) begin
                stored = history_word[distance - 1];
            end
        end
        stored_age = half ? stored[63:58] : stored[31:26];
        age        = half ? word[63:58] : word[31:26];
        if ((stored_age >= age_limit_held) != (age >= age_limit_held)) forwarded_decisions++;
    endtask
`endif

    task automatic check_clear_write();
        if (bank_wmask != '1 || bank_wdata != {CLEAR_ENTRY, CLEAR_ENTRY}) begin
            report_error($sformatf("clear write: enable %02h address %0d data %016h mask %016h",
                                   bank_write_enable, bank_write_address, bank_wdata, bank_wmask));
        end
        for (int bank = 0; bank < 8; bank++) begin
            if (bank_write_enable[bank]) begin
                table_model[bank][bank_write_address] = {CLEAR_ENTRY, CLEAR_ENTRY};
                if (!cleared[bank][bank_write_address]) begin
                    cleared[bank][bank_write_address] = 1'b1;
                    cleared_words++;
                end
            end
        end
        if (cleared_words == 1024) begin
            clear_end_cycle = cycle;
        end
    endtask

    task automatic check_write();
        operation_t expected;
        int         latency;

        if (write_queue.size() == 0) begin
            report_error($sformatf("write with no operation in flight: enable %02h address %0d",
                                   bank_write_enable, bank_write_address));
            return;
        end
        expected = write_queue.pop_front();
        latency  = int'(cycle - expected.cycle);
        write_latency_low  = (latency < write_latency_low) ? latency : write_latency_low;
        write_latency_high = (latency > write_latency_high) ? latency : write_latency_high;
        write_count++;

        if (bank_write_enable != 8'(1 << expected.bank) || bank_write_address != 7'(expected.address) ||
                bank_wmask != expected.mask || (bank_wdata & bank_wmask) != (expected.word & expected.mask) ||
                latency > WRITE_LATENCY) begin
            report_error({$sformatf("%s of bank %0d address %0d entered at %0d: ",
                                    (expected.kind == UPDATE) ? "update" : "age", expected.bank,
                                    expected.address, expected.cycle),
                          $sformatf("written enable %02h address %0d data %016h mask %016h, ",
                                    bank_write_enable, bank_write_address, bank_wdata & bank_wmask,
                                    bank_wmask),
                          $sformatf("expected data %016h mask %016h", expected.word & expected.mask,
                                    expected.mask)});
        end
    endtask

    task automatic check_query();
        operation_t expected;
        int         latency;

        if (read_queue.size() == 0) begin
            report_error("query data with no query in flight");
            return;
        end
        expected = read_queue.pop_front();
        latency  = int'(cycle - expected.cycle);
        query_latency_low  = (latency < query_latency_low) ? latency : query_latency_low;
        query_latency_high = (latency > query_latency_high) ? latency : query_latency_high;
        query_count++;

        if (query_low_power != expected.word[25:0] || query_high_power != expected.word[57:32]) begin
            report_error({$sformatf("query of bank %0d address %0d entered at %0d: ", expected.bank,
                                    expected.address, expected.cycle),
                          $sformatf("read %07h %07h, expected %07h %07h", query_high_power,
                                    query_low_power, expected.word[57:32], expected.word[25:0])});
        end
    endtask

    task automatic enter_operation();
        operation_t operation;
        int         kind = NONE;
        int         half = 0;
        logic [63:0] word;
        logic [63:0] word_before = '0;

        // Priority and one operation per cycle
        if (age_grant && !age_request || query_grant && !query_request) begin
            report_error("grant without request");
        end
        if (init_done && age_grant != (age_request && !update_valid)) begin
            report_error($sformatf("age grant %0d with update %0d and age request %0d",
                                   age_grant, update_valid, age_request));
        end
        if (init_done && query_grant != (query_request && !update_valid && !age_request)) begin
            report_error($sformatf("query grant %0d with update %0d, age request %0d, query request %0d",
                                   query_grant, update_valid, age_request, query_request));
        end
        if (int'(update_valid) + int'(age_grant) + int'(query_grant) > 1) begin
            report_error("more than one operation taken");
        end

        if (update_valid) begin
            kind              = UPDATE;
            operation.bank    = int'(update_user[2:0]);
            operation.address = int'({update_user[5:3], update_beam[4:1]});
            half              = int'(update_beam[0]);
        end else if (age_grant) begin
            kind              = AGE;
            operation.bank    = int'(age_bank);
            operation.address = int'(age_address);
        end else if (query_grant) begin
            kind              = QUERY;
            operation.bank    = int'(query_bank);
            operation.address = int'(query_address);
        end

        if (kind != NONE && cleared_words < 1024) begin
            report_error("operation taken before the clear has written every word");
        end

        if (kind != NONE) begin
            operation.kind  = kind;
            operation.cycle = cycle;
            word            = table_model[operation.bank][operation.address];
            word_before     = word;
            operation_count[kind]++;
`ifdef ECO
            if (kind == UPDATE) count_forwarded_decision(operation.bank, operation.address, half, word);
`endif
            case (kind)
                UPDATE: begin
                    if (half == 1) begin
                        word[63:32]    = updated_entry(word[63:32], update_power);
                        operation.mask = {32'hffffffff, 32'h0};
                    end else begin
                        word[31:0]     = updated_entry(word[31:0], update_power);
                        operation.mask = {32'h0, 32'hffffffff};
                    end
                end
                AGE: begin
                    word           = {aged_entry(word[63:32]), aged_entry(word[31:0])};
                    operation.mask = '1;
                end
                default: operation.mask = '0;
            endcase
            table_model[operation.bank][operation.address] = word;
            operation.word = word;
            if (kind == QUERY) begin
                read_queue.push_back(operation);
            end else begin
                write_queue.push_back(operation);
            end
        end

        // Distance count
        for (int distance = 3; distance > 0; distance--) begin
            history_kind[distance]    = history_kind[distance - 1];
            history_bank[distance]    = history_bank[distance - 1];
            history_address[distance] = history_address[distance - 1];
            history_half[distance]    = history_half[distance - 1];
            history_word[distance]    = history_word[distance - 1];
        end
        history_kind[0]    = (kind == QUERY) ? NONE : kind;
        history_bank[0]    = operation.bank;
        history_address[0] = operation.address;
        history_half[0]    = half;
        history_word[0]    = word_before;
        if (history_kind[0] != NONE) begin
            for (int distance = 1; distance <= 3; distance++) begin
                if (history_kind[distance] != NONE && history_bank[distance] == history_bank[0] &&
                        history_address[distance] == history_address[0]) begin
                    pair_count[history_kind[distance]][history_kind[0]][distance]++;
                    if (history_kind[0] == UPDATE && history_kind[distance] == UPDATE &&
                            history_half[distance] != half) begin
                        other_entry_count[distance]++;
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        if (reset_n) begin
            if (init_done && init_cycle < 0) begin
                init_cycle = cycle;
            end
            if (bank_write_enable != 8'd0) begin
                if (cleared_words < 1024) begin
                    check_clear_write();
                end else begin
                    check_write();
                end
            end
            if (query_valid) begin
                check_query();
            end
            enter_operation();
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    int word_bank [3];
    int word_address [3];

    task automatic choose_words();
        int other;

        word_bank[0]    = pick(8);
        word_address[0] = (pick(8) == 0) ? 127 : pick(128);
        word_bank[1]    = word_bank[0];
        do word_address[1] = pick(128); while (word_address[1] == word_address[0]);
        // The third word shares an address with the first in another bank, or
        // takes a third address, so that the forward must compare bank and address.
        if (pick(2) == 0) begin
            do other = pick(8); while (other == word_bank[0]);
            word_bank[2]    = other;
            word_address[2] = word_address[0];
        end else begin
            word_bank[2] = word_bank[0];
            do word_address[2] = pick(128);
            while (word_address[2] == word_address[0] || word_address[2] == word_address[1]);
        end
    endtask

    function automatic logic [25:0] choose_power(int bank, int address, int half);
        logic [25:0] current;
        longint      near;
        int          choice;

        current = half ? table_model[bank][address][57:32] : table_model[bank][address][25:0];
        choice  = pick(100);
        if (choice < 12) return 26'd0;
        if (choice < 24) return POWER_MAX;
        if (choice < 40) begin
            near = longint'(current) + longint'(pick(64 << filter_shift)) - longint'(32 << filter_shift);
            return (near < 0) ? 26'd0 : (near > longint'(POWER_MAX)) ? POWER_MAX : 26'(near);
        end
        if (choice < 50) return 26'(pick(256));
        return 26'(next_random());
    endfunction

    task automatic release_inputs();
        update_valid  = 1'b0;
        age_request   = 1'b0;
        query_request = 1'b0;
    endtask

    task automatic drive_update(int bank, int address, int half);
        update_valid = 1'b1;
        update_user  = 6'({address[6:4], bank[2:0]});
        update_beam  = 5'({address[3:0], half[0]});
        update_power = choose_power(bank, address, half);
    endtask

    task automatic drive_age(int bank, int address);
        age_request = 1'b1;
        age_bank    = 3'(bank);
        age_address = 7'(address);
    endtask

    task automatic drive_query(int bank, int address);
        query_request = 1'b1;
        query_bank    = 3'(bank);
        query_address = 7'(address);
    endtask

    task automatic issue(int kind, int word, int half);
        @(negedge clk);
        release_inputs();
        case (kind)
            UPDATE:  drive_update(word_bank[word], word_address[word], half);
            AGE:     drive_age(word_bank[word], word_address[word]);
            QUERY:   drive_query(word_bank[word], word_address[word]);
            default: ;
        endcase
    endtask

    // Idle, a query of any word, or an update or age of another word
    task automatic filler(int word);
        int other;
        int choice;

        do other = pick(3); while (other == word);
        choice = pick(4);
        case (choice)
            0:       issue(NONE, 0, 0);
            1:       issue(QUERY, pick(3), 0);
            2:       issue(UPDATE, other, pick(2));
            default: issue(AGE, other, 0);
        endcase
    endtask

    task automatic random_cycle();
        int choice;
        int word;
        int other;
        int bank;
        int address;

        word = pick(3);
        bank = word_bank[word];
        address = word_address[word];
        // A rare stray word, to keep the rest of the table in play
        if (pick(32) == 0) begin
            bank    = pick(8);
            address = pick(128);
        end
        choice = pick(100);
        @(negedge clk);
        release_inputs();
        if (choice < 35) begin
            drive_update(bank, address, pick(2));
        end else if (choice < 60) begin
            drive_age(bank, address);
        end else if (choice < 78) begin
            drive_query(bank, address);
        end else if (choice < 83) begin
            // Requests that the update or age in front of them must hold off
            drive_update(bank, address, pick(2));
            other = pick(3);
            drive_age(word_bank[other], word_address[other]);
            if (pick(2) == 0) begin
                other = pick(3);
                drive_query(word_bank[other], word_address[other]);
            end
        end else if (choice < 86) begin
            drive_age(bank, address);
            other = pick(3);
            drive_query(word_bank[other], word_address[other]);
        end
    endtask

    task automatic drain();
        int waited = 0;

        @(negedge clk);
        release_inputs();
        while ((write_queue.size() != 0 || read_queue.size() != 0) && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        if (write_queue.size() != 0 || read_queue.size() != 0) begin
            report_error($sformatf("%0d writes and %0d queries still in flight after the drain",
                                   write_queue.size(), read_queue.size()));
            write_queue.delete();
            read_queue.delete();
        end
        repeat (4) @(negedge clk);
    endtask

    // Settings change only with the pipeline empty
    task automatic change_settings();
        int choice;

        choice = pick(100);
        filter_shift = (choice < 15) ? 4'd0 : (choice < 30) ? 4'd15 : 4'(pick(16));
        choice = pick(100);
        age_limit = (choice < 15) ? 6'd0 : (choice < 30) ? 6'd63 : (choice < 70) ? 6'(pick(8)) : 6'(pick(64));
        repeat (3) @(negedge clk);
    endtask

    int phase_start [4];

    task automatic begin_phase();
        for (int kind = 0; kind < 4; kind++) phase_start[kind] = operation_count[kind];
    endtask

    task automatic end_phase(string name);
        drain();
`ifdef ECO
        $display("PHASE %s shift %2d limit %2d updates %5d ages %5d queries %5d", padded(name, 10),
                 filter_shift_held, age_limit_held, operation_count[UPDATE] - phase_start[UPDATE],
                 operation_count[AGE] - phase_start[AGE], operation_count[QUERY] - phase_start[QUERY]);
`else
        $display("PHASE %s shift %2d updates %5d ages %5d queries %5d", padded(name, 10), filter_shift_held,
                 operation_count[UPDATE] - phase_start[UPDATE], operation_count[AGE] - phase_start[AGE],
                 operation_count[QUERY] - phase_start[QUERY]);
`endif
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    // Updates at the first cycle that a client of init_done can use
    task automatic after_clear_phase();
        begin_phase();
        word_bank[0]    = pick(8);
        word_address[0] = 127;
        word_bank[1]    = (word_bank[0] + 1) % 8;
        word_address[1] = 127;
        word_bank[2]    = word_bank[0];
        word_address[2] = 126;
        @(negedge clk);
        while (!init_done) @(negedge clk);
        for (int step = 0; step < 12; step++) begin
            issue((step % 3 == 2) ? AGE : UPDATE, step % 3, pick(2));
        end
        end_phase("clear");
    endtask

    task automatic directed_phase();
        int pairs [5][2] = '{'{UPDATE, AGE}, '{AGE, UPDATE}, '{UPDATE, UPDATE}, '{UPDATE, UPDATE},
                             '{AGE, AGE}};
        int word;
        int half;

        begin_phase();
        choose_words();
        for (int loop = 0; loop < DIRECTED_LOOPS; loop++) begin
            for (int pair = 0; pair < 5; pair++) begin
                for (int distance = 1; distance <= 3; distance++) begin
                    word = pick(3);
                    half = pick(2);
                    issue(pairs[pair][0], word, half);
                    for (int gap = 1; gap < distance; gap++) filler(word);
                    // The fourth pair updates the other entry of the word
                    issue(pairs[pair][1], word, (pair == 3) ? 1 - half : half);
                    repeat (pick(3)) filler(word);
                end
            end
        end
        end_phase("directed");
    endtask

    // Ages from 0 up through saturation at spacings of one to three cycles
    task automatic age_run_phase();
        int word;

        begin_phase();
        choose_words();
        for (int spacing = 1; spacing <= 3; spacing++) begin
            word = pick(3);
            issue(UPDATE, word, 0);
            issue(UPDATE, word, 1);
            for (int step = 0; step < 66; step++) begin
                for (int gap = 1; gap < spacing; gap++) filler(word);
                issue(AGE, word, 0);
            end
            for (int gap = 1; gap < spacing; gap++) filler(word);
            issue(UPDATE, word, pick(2));
        end
        end_phase("age run");
    endtask

    task automatic random_phase(int number);
        begin_phase();
        choose_words();
        repeat (PHASE_CYCLES) random_cycle();
        end_phase($sformatf("random %0d", number));
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int missing_pairs = 0;

    // Labels are padded here, because a left-justify flag in $display stays
    // on for the later fields in this simulator.
    function automatic string padded(string text, int width);
        string result = text;
        while (result.len() < width) result = {result, " "};
        return result;
    endfunction

    function automatic string kind_name(int kind);
        return (kind == UPDATE) ? "update" : "age";
    endfunction

    task automatic print_pairs();
        string label;

        $display("PAIRS %s  1 apart  2 apart  3 apart", padded("operations on one word", 34));
        for (int later = UPDATE; later <= AGE; later++) begin
            for (int earlier = UPDATE; earlier <= AGE; earlier++) begin
                label = $sformatf("%s after %s", kind_name(later), kind_name(earlier));
                $display("PAIR  %s %8d %8d %8d", padded(label, 34), pair_count[earlier][later][1],
                         pair_count[earlier][later][2], pair_count[earlier][later][3]);
                for (int distance = 1; distance <= 3; distance++) begin
                    if (pair_count[earlier][later][distance] == 0) missing_pairs++;
                end
            end
        end
        $display("PAIR  %s %8d %8d %8d", padded("update after update, other entry", 34), other_entry_count[1],
                 other_entry_count[2], other_entry_count[3]);
        for (int distance = 1; distance <= 3; distance++) begin
            if (other_entry_count[distance] == 0) missing_pairs++;
        end
    endtask

    task automatic check_table();
        int mismatches = 0;

        for (int bank = 0; bank < 8; bank++) begin
            for (int address = 0; address < 128; address++) begin
                if (stored_word(bank, address) !== table_model[bank][address]) begin
                    mismatches++;
                    report_error($sformatf("table bank %0d address %0d holds %016h, expected %016h",
                                           bank, address, stored_word(bank, address),
                                           table_model[bank][address]));
                end
            end
        end
        $display("TABLE %0d of 1024 words differ from the model", mismatches);
    endtask

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
        if (random_state == 0) random_state = 1;
        repeat (4) void'(next_random());
        for (int distance = 0; distance < 4; distance++) history_kind[distance] = NONE;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        change_settings();
        after_clear_phase();
        if (init_cycle != clear_end_cycle) begin
            $display("NOTE init_done rose in cycle %0d, the last clear write was in cycle %0d",
                     init_cycle, clear_end_cycle);
        end

        directed_phase();
        change_settings();
        age_run_phase();
        for (int number = 1; number <= RANDOM_PHASES; number++) begin
            change_settings();
            random_phase(number);
            if (number == RANDOM_PHASES / 2) begin
                change_settings();
                directed_phase();
            end
        end

        drain();
        check_table();
        print_pairs();
        $display("LATENCY write %0d to %0d cycles, query %0d to %0d cycles", write_latency_low,
                 write_latency_high, query_latency_low, query_latency_high);
`ifdef ECO
        $display("RESTART %0d updates restarted, %0d filtered, %0d decided by a forwarded age",
                 restart_count, filtered_count, forwarded_decisions);
        if (restart_count == 0 || filtered_count == 0 || forwarded_decisions == 0) missing_pairs++;
`endif
        $display("RESULT %s seed %0d cycles %0d updates %0d ages %0d queries %0d writes %0d errors %0d missing %0d",
                 (error_count == 0 && missing_pairs == 0 && query_count > 0) ? "PASS" : "FAIL", seed, cycle,
                 operation_count[UPDATE], operation_count[AGE], operation_count[QUERY], write_count,
                 error_count, missing_pairs);
        $finish;
    end

endmodule
