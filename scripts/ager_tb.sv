// ============================================================================
// ager_tb.sv
// Age pass starts and order against AGE_TICK
// ============================================================================

`timescale 1ns/1ps

module ager_tb;

    localparam real HALF_PERIOD_NS = 0.588;
    localparam int  PASS_WORDS     = 1024;
    localparam int  START_WINDOW   = 4;
    localparam int  BOUNDARY_GUARD = 6;
    localparam int  HELD_CYCLES    = 500;
    localparam int  DRAIN_LIMIT    = 60000;
    localparam int  CYCLE_LIMIT    = 3000000;
    localparam int  RANDOM_PULSES  = 600;
    localparam int  ERROR_PRINTS   = 20;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       reset_n;
    logic       init_done;
    logic       symbol_pulse = 1'b0;
    logic       symbol_pulse_held;
    logic [7:0] age_tick = 8'd0;
    logic [7:0] age_tick_held;
    logic       update_busy = 1'b0;
    logic       age_request;
    logic       age_grant;
    logic [2:0] age_bank;
    logic [6:0] age_address;

    always #(HALF_PERIOD_NS) clk = ~clk;

    // Tracker boundary and grant
    always_ff @(posedge clk) begin
        reset_n       <= rst_n;
        age_tick_held <= age_tick;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_pulse_held <= 1'b0;
        end else begin
            symbol_pulse_held <= symbol_pulse;
        end
    end

    assign age_grant = age_request & ~update_busy;

    srs_table_clear u_clear (
        .clk           (clk),
        .rst_n         (reset_n),
        .clear_active  (),
        .clear_address (),
        .init_done     (init_done)
    );

    srs_ager u_ager (
        .clk          (clk),
        .rst_n        (reset_n),
        .init_done    (init_done),
        .symbol_pulse (symbol_pulse_held),
        .age_tick     (age_tick_held),
        .age_grant    (age_grant),
        .age_request  (age_request),
        .age_bank     (age_bank),
        .age_address  (age_address)
    );

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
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

    function automatic int between(int low, int high);
        return low + pick(high - low + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Coverage
    // ------------------------------------------------------------------------
    typedef enum int {
        STEADY_1, STEADY_2, STEADY_3, STEADY_255, RAISE, LOWER_BELOW, LOWER_AT, LOWER_ABOVE,
        CHANGE_IN_PASS, ZERO_WITH_DUE, ZERO_IN_PASS, ZERO_IDLE, TICK_IN_PASS, TICKS_IN_PASS,
        PASS_OVER_PULSES, GRANT_HELD, COVER_ITEMS
    } cover_t;

    int cover_count [COVER_ITEMS];

    function automatic string cover_name(cover_t item);
        case (item)
            STEADY_1:         return "steady count at 1";
            STEADY_2:         return "steady count at 2";
            STEADY_3:         return "steady count at 3";
            STEADY_255:       return "steady count at 255";
            RAISE:            return "raised during a count";
            LOWER_BELOW:      return "lowered below the count";
            LOWER_AT:         return "lowered to the count";
            LOWER_ABOVE:      return "lowered above the count";
            CHANGE_IN_PASS:   return "changed during a pass";
            ZERO_WITH_DUE:    return "0 in a pass with one due";
            ZERO_IN_PASS:     return "0 in a pass, none due";
            ZERO_IDLE:        return "0 with no pass";
            TICK_IN_PASS:     return "one tick in a pass";
            TICKS_IN_PASS:    return "several ticks in a pass";
            PASS_OVER_PULSES: return "pass over several pulses";
            GRANT_HELD:       return "pass with grant held off";
            default:          return "unknown";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    longint cycle = 0;
    int     error_count = 0;
    int     count = 0;
    int     tick_seen = 0;
    bit     changed = 1'b1;
    bit     in_pass = 1'b0;
    bit     pass_seen = 1'b0;
    bit     due = 1'b0;
    bit     stray_request = 1'b0;
    int     pass_operations = 0;
    longint pass_event = 0;
    longint pass_end = -1000;
    int     pass_pulses = 0;
    int     pass_ticks = 0;
    int     pass_held = 0;
    int     start_low = 1000;
    int     start_high = 0;
    int     pulse_total = 0;
    int     tick_total = 0;
    int     pass_total = 0;
    int     operation_total = 0;

    task automatic report_error(string message);
        error_count++;
        if (error_count <= ERROR_PRINTS) begin
            $display("ERROR cycle %0d %s", cycle, message);
        end
    endtask

    task automatic begin_pass();
        in_pass     = 1'b1;
        pass_seen   = 1'b0;
        pass_operations    = 0;
        pass_event  = cycle;
        pass_pulses = 0;
        pass_ticks  = 0;
        pass_held   = 0;
    endtask

    task automatic end_pass();
        pass_total++;
        if (pass_pulses >= 2) cover_count[PASS_OVER_PULSES]++;
        if (pass_held >= HELD_CYCLES) cover_count[GRANT_HELD]++;
        if (pass_ticks >= 2) cover_count[TICKS_IN_PASS]++;
        in_pass  = 1'b0;
        pass_end = cycle;
        if (due) begin
            due = 1'b0;
            begin_pass();
        end
    endtask

    task automatic note_change(int old_value, int new_value);
        if (new_value == 0) begin
            if (in_pass && due) cover_count[ZERO_WITH_DUE]++;
            else if (in_pass) cover_count[ZERO_IN_PASS]++;
            else if (count > 0) cover_count[ZERO_IDLE]++;
        end else if (old_value != 0 && count > 0) begin
            if (new_value > old_value) cover_count[RAISE]++;
            else if (new_value < count) cover_count[LOWER_BELOW]++;
            else if (new_value == count) cover_count[LOWER_AT]++;
            else cover_count[LOWER_ABOVE]++;
        end
        if (in_pass && old_value != 0 && new_value != 0) cover_count[CHANGE_IN_PASS]++;
        changed = 1'b1;
    endtask

    task automatic note_tick(int value);
        tick_total++;
        if (!changed) begin
            case (value)
                1:       cover_count[STEADY_1]++;
                2:       cover_count[STEADY_2]++;
                3:       cover_count[STEADY_3]++;
                255:     cover_count[STEADY_255]++;
                default: ;
            endcase
        end
        changed = 1'b0;
        count   = 0;
        if (in_pass) begin
            // A pass already due takes any further tick of the same pass.
            pass_ticks++;
            if (pass_ticks == 1) cover_count[TICK_IN_PASS]++;
            due = 1'b1;
        end else begin
            begin_pass();
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    task automatic monitor();
        int value;
        int latency;

        value = int'(age_tick_held);

        // Pass start
        if (age_request && !in_pass && !stray_request) begin
            report_error($sformatf("age request for bank %0d address %0d with no pass in progress or due",
                                   age_bank, age_address));
        end
        stray_request = age_request && !in_pass;
        if (in_pass && !pass_seen) begin
            latency = int'(cycle - pass_event);
            if (age_request) begin
                pass_seen  = 1'b1;
                start_low  = (latency < start_low) ? latency : start_low;
                start_high = (latency > start_high) ? latency : start_high;
                if (latency > START_WINDOW) begin
                    report_error($sformatf("pass due in cycle %0d started %0d cycles late", pass_event,
                                           latency));
                end
            end else if (latency > START_WINDOW) begin
                // The model drops a pass that never starts, so that the stimulus,
                // which waits on the model, goes on.
                report_error($sformatf("pass due in cycle %0d has not started", pass_event));
                in_pass = 1'b0;
                due     = 1'b0;
            end
        end
        if (in_pass && age_request && !age_grant) pass_held++;

        // Operations in order
        if (age_request && age_grant && in_pass) begin
            if (age_bank != 3'(pass_operations % 8) || age_address != 7'(pass_operations / 8)) begin
                report_error($sformatf("operation %0d of the pass on bank %0d address %0d, expected %0d %0d",
                                       pass_operations, age_bank, age_address, pass_operations % 8, pass_operations / 8));
            end
            pass_operations++;
            operation_total++;
            if (pass_operations == PASS_WORDS) end_pass();
        end

        // Count of starts
        if (value != tick_seen) note_change(tick_seen, value);
        tick_seen = value;
        if (symbol_pulse_held) begin
            pulse_total++;
            if (in_pass) pass_pulses++;
        end
        if (value == 0) begin
            count = 0;
        end else if (symbol_pulse_held) begin
            count++;
            if (count >= value) note_tick(value);
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        if (reset_n) monitor();
        if (cycle == CYCLE_LIMIT) begin
            report_error($sformatf("stimulus still running after %0d cycles", CYCLE_LIMIT));
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------
    // 0 leaves the grant free, 1 takes the pipeline for a symbol's 32
    // updates now and then, 2 holds it off for long stretches.
    int busy_mode = 0;

    initial begin : grant_driver
        forever begin
            @(negedge clk);
            update_busy = 1'b0;
            if (busy_mode == 1) begin
                repeat (between(40, 400)) @(negedge clk);
                update_busy = 1'b1;
                repeat (32) @(negedge clk);
            end else if (busy_mode == 2) begin
                repeat (between(20, 300)) @(negedge clk);
                update_busy = 1'b1;
                repeat (between(100, 1500)) @(negedge clk);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // A pulse is kept a few cycles clear of the start and the end of a pass,
    // because the cycle at which a pass begins or ends is not specified.
    task automatic pulse(int gap);
        @(negedge clk);
        while ((in_pass && (!pass_seen || pass_operations > PASS_WORDS - 2 * BOUNDARY_GUARD)) ||
               cycle - pass_end < BOUNDARY_GUARD) begin
            @(negedge clk);
        end
        symbol_pulse = 1'b1;
        @(negedge clk);
        symbol_pulse = 1'b0;
        repeat (gap) @(negedge clk);
    endtask

    task automatic pulses(int number, int gap_low, int gap_high);
        repeat (number) pulse(between(gap_low, gap_high));
    endtask

    task automatic pulses_to(int target);
        while (count != target) pulse(1300);
    endtask

    task automatic set_tick(int value);
        @(negedge clk);
        age_tick = 8'(value);
        repeat (3) @(negedge clk);
    endtask

    task automatic wait_pass();
        repeat (4) @(negedge clk);
        while (!in_pass || !pass_seen) @(negedge clk);
    endtask

    int phase_pulses;
    int phase_passes;
    int phase_operations;

    task automatic begin_phase();
        phase_pulses     = pulse_total;
        phase_passes     = pass_total;
        phase_operations = operation_total;
    endtask

    task automatic end_phase(string name);
        int waited = 0;

        busy_mode = 0;
        while ((in_pass || due) && waited < DRAIN_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (in_pass || due) begin
            report_error($sformatf("%s: pass still in progress after %0d cycles, %0d of %0d operations",
                                   name, DRAIN_LIMIT, pass_operations, PASS_WORDS));
            in_pass = 1'b0;
            due     = 1'b0;
        end
        repeat (16) @(negedge clk);
        $display("PHASE %s tick %3d pulses %5d passes %3d operations %7d", padded(name, 14), age_tick,
                 pulse_total - phase_pulses, pass_total - phase_passes, operation_total - phase_operations);
    endtask

    // Labels are padded here, because a left-justify flag in $display stays
    // on for the later fields in this simulator.
    function automatic string padded(string text, int width);
        string result = text;
        while (result.len() < width) result = {result, " "};
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task automatic steady_phase(int value, int passes, int gap_low, int gap_high);
        begin_phase();
        set_tick(value);
        pulses(value * (passes + 1), gap_low, gap_high);
        end_phase($sformatf("steady %0d", value));
    endtask

    task automatic change_phase();
        begin_phase();
        set_tick(5);
        pulses_to(2);
        set_tick(8);
        pulses(8, 1300, 1500);

        pulses_to(5);
        set_tick(3);
        pulses(4, 1300, 1500);

        set_tick(8);
        pulses_to(4);
        set_tick(4);
        pulses(5, 1300, 1500);

        set_tick(9);
        pulses_to(3);
        set_tick(6);
        pulses(7, 1300, 1500);
        end_phase("change");
    endtask

    task automatic change_in_pass_phase();
        begin_phase();
        set_tick(4);
        pulses_to(3);
        busy_mode = 2;
        pulse(100);
        pulse(100);
        set_tick(2);
        pulse(100);
        pulses(4, 1300, 1500);
        end_phase("change in pass");
    endtask

    task automatic zero_phase();
        begin_phase();
        set_tick(1);
        busy_mode = 2;
        pulse(0);
        wait_pass();
        repeat (200) @(negedge clk);
        pulse(50);
        set_tick(0);
        pulses(3, 200, 400);
        end_phase("zero with due");

        begin_phase();
        pulses(2, 300, 600);
        set_tick(2);
        pulses(4, 1300, 1500);
        set_tick(3);
        pulses_to(2);
        busy_mode = 1;
        pulse(0);
        wait_pass();
        repeat (100) @(negedge clk);
        set_tick(0);
        end_phase("zero in pass");

        begin_phase();
        pulses(3, 300, 600);
        set_tick(3);
        pulses(4, 1300, 1500);
        set_tick(4);
        pulses_to(3);
        set_tick(0);
        pulses(2, 300, 600);
        set_tick(4);
        pulses(5, 1300, 1500);
        end_phase("zero idle");
    endtask

    task automatic ticks_phase();
        begin_phase();
        set_tick(1);
        busy_mode = 2;
        pulse(0);
        wait_pass();
        pulses(3, 120, 200);
        end_phase("ticks at 1");

        begin_phase();
        set_tick(2);
        pulses_to(1);
        busy_mode = 2;
        pulse(0);
        wait_pass();
        pulses(4, 100, 200);
        end_phase("ticks at 2");
    endtask

    task automatic random_phase(int number);
        int choice;

        begin_phase();
        repeat (RANDOM_PULSES) begin
            if (pick(12) == 0) begin
                choice = pick(100);
                set_tick((choice < 10) ? 0 : (choice < 30) ? 1 : (choice < 45) ? 2 : (choice < 60) ? 3 :
                         (choice < 70) ? 255 : between(4, 12));
            end
            if (pick(20) == 0) busy_mode = pick(3);
            choice = pick(100);
            pulse((choice < 50) ? between(5, 60) : (choice < 80) ? between(200, 800) : between(1000, 2500));
        end
        end_phase($sformatf("random %0d", number));
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int seed;
    int missing = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
        if (random_state == 0) random_state = 1;
        repeat (4) void'(next_random());

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!init_done) @(negedge clk);
        repeat (8) @(negedge clk);

        steady_phase(1, 3, 1300, 1800);
        steady_phase(2, 3, 600, 900);
        steady_phase(3, 3, 300, 600);
        steady_phase(255, 2, 5, 40);
        change_phase();
        change_in_pass_phase();
        zero_phase();
        ticks_phase();
        random_phase(1);
        random_phase(2);
        finish_run();
    end

    task automatic finish_run();
        for (int item = 0; item < COVER_ITEMS; item++) begin
            $display("COVER %s %5d", padded(cover_name(cover_t'(item)), 28), cover_count[item]);
            if (cover_count[item] == 0) missing++;
        end
        $display("START %0d to %0d cycles from the start that is due to the first request", start_low,
                 start_high);
        $display("RESULT %s seed %0d cycles %0d pulses %0d ticks %0d passes %0d operations %0d errors %0d missing %0d",
                 (error_count == 0 && missing == 0) ? "PASS" : "FAIL", seed, cycle, pulse_total, tick_total,
                 pass_total, operation_total, error_count, missing);
        $finish;
    endtask

endmodule
