// ============================================================================
// srs_query.sv
// Scheduler query engine with greedy user selection
// ============================================================================

module srs_query (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        init_done,
    input  logic [25:0] power_floor,
    input  logic [7:0]  leak_threshold,
    input  logic [79:0] sched_req_data,
    input  logic        sched_req_valid,
    output logic        sched_req_ready,
    output logic [63:0] sched_rsp_data,
    output logic        sched_rsp_valid,
    input  logic        sched_rsp_ready,
    output logic        read_request,
    output logic [2:0]  read_bank,
    output logic [6:0]  read_address,
    input  logic        read_grant,
    input  logic        word_valid,
    input  logic [25:0] word_low_power,
    input  logic [25:0] word_high_power,
    output logic        leak_read,
    output logic [7:0]  leak_address,
    input  logic [31:0] leak_data
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_READ,
        STATE_SCAN,
        STATE_CHOOSE,
        STATE_LEAK,
        STATE_FINISH,
        STATE_RESPOND
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------
    logic        request_ready;
    logic        accept;
    logic        accepted;
    logic        request_clk;
    logic [63:0] candidates;
    logic [7:0]  request_tag;
    logic [2:0]  request_max;
    logic [2:0]  max_users;

    assign sched_req_ready = request_ready & rst_n;
    assign accept          = sched_req_valid & sched_req_ready;

    srs_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        candidates  <= sched_req_data[63:0];
        request_tag <= sched_req_data[71:64];
        request_max <= sched_req_data[74:72];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_ready <= 1'b0;
            accepted      <= 1'b0;
        end else begin
            request_ready <= init_done & (state == STATE_IDLE) & ~accept & ~accepted;
            accepted      <= accept;
        end
    end

    assign max_users = request_max[2] ? 3'd4 : request_max;

    // ------------------------------------------------------------------------
    // Response port
    // ------------------------------------------------------------------------
    logic       response_valid;
    logic       response_taken;
    logic [2:0] chosen_count;
    logic [5:0] chosen_user [4];
    logic [4:0] chosen_beam [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_taken <= 1'b0;
        end else begin
            response_valid <= (state == STATE_FINISH) | (response_valid & ~sched_rsp_ready);
            response_taken <= response_valid & sched_rsp_ready;
        end
    end

    // Pairs not chosen hold the zeros written at the start of the query.
    assign sched_rsp_valid = response_valid;
    assign sched_rsp_data  = {4'd0,
                              chosen_beam[3], chosen_user[3],
                              chosen_beam[2], chosen_user[2],
                              chosen_beam[1], chosen_user[1],
                              chosen_beam[0], chosen_user[0],
                              5'd0, chosen_count, request_tag};

    // ------------------------------------------------------------------------
    // Table reads, 16 words for each candidate
    // ------------------------------------------------------------------------
    logic [5:0] issue_user;
    logic [3:0] issue_word;
    logic       issue_done;
    logic       issue_candidate;

    assign issue_candidate = candidates[issue_user];
    assign read_request    = (state == STATE_READ) & ~issue_done & issue_candidate;
    assign read_bank       = issue_user[2:0];
    assign read_address    = {issue_user[5:3], issue_word};

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            issue_user <= 6'd0;
            issue_word <= 4'd0;
            issue_done <= 1'b0;
        end else if (state == STATE_READ && !issue_done) begin
            if (read_grant) begin
                issue_word <= issue_word + 4'd1;
            end
            if (!issue_candidate || (read_grant && &issue_word)) begin
                issue_user <= issue_user + 6'd1;
                if (&issue_user) begin
                    issue_done <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Best beam of each candidate
    // ------------------------------------------------------------------------
    logic [3:0]  result_word;
    logic        high_wins;
    logic        word_held;
    logic [25:0] word_power;
    logic [4:0]  word_beam;
    logic        word_first;
    logic        word_last;

    assign high_wins = word_high_power > word_low_power;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_word <= 4'd0;
            word_held   <= 1'b0;
        end else begin
            word_held <= word_valid;
            if (word_valid) begin
                result_word <= result_word + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        word_power <= high_wins ? word_high_power : word_low_power;
        word_beam  <= {result_word, high_wins};
        word_first <= result_word == 4'd0;
        word_last  <= &result_word;
    end

    // The best registers serve the table reads and later the scans.
    logic [25:0] best_power;
    logic [4:0]  best_beam;
    logic        final_valid;
    logic [31:0] head;
    logic [25:0] head_power;
    logic [4:0]  head_beam;
    logic        scanning;
    logic        scan_better;
    logic [25:0] offered_power;
    logic        offered_greater;

    assign scanning        = state == STATE_SCAN;
    assign offered_power   = scanning ? head_power : word_power;
    assign offered_greater = offered_power > best_power;

    always_ff @(posedge clk) begin
        if (scanning) begin
            if (scan_better) begin
                best_power <= head_power;
                best_beam  <= head_beam;
            end
        end else if (word_held && (word_first || offered_greater)) begin
            best_power <= word_power;
            best_beam  <= word_beam;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            final_valid <= 1'b0;
        end else begin
            final_valid <= word_held & word_last;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate list, one entry for each user
    // ------------------------------------------------------------------------
    // The fill walks the users in the order the reads were issued. A
    // candidate's result can only arrive once the fill has reached it,
    // because its 16 reads start after the issue has passed every earlier
    // user, so the fill waits only at candidates.
    logic [5:0]  fill_user;
    logic        fill_done;
    logic        fill_candidate;
    logic        fill_shift;
    logic        fill_entry_valid;

    assign fill_candidate   = candidates[fill_user];
    assign fill_shift       = (state == STATE_READ) & ~fill_done & (~fill_candidate | final_valid);
    assign fill_entry_valid = final_valid & (best_power >= power_floor);

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            fill_user <= 6'd0;
            fill_done <= 1'b0;
        end else if (fill_shift) begin
            fill_user <= fill_user + 6'd1;
            if (&fill_user) begin
                fill_done <= 1'b1;
            end
        end
    end

    // Entry: valid, beam, power. The list rotates once per scan, so entry 0
    // holds user scan_user, and a user that a scan finds ineligible is
    // written back invalid.
    logic [31:0] candidate_entry [64];
    logic        list_shift;
    logic        list_clk;
    logic [31:0] list_tail;
    logic        scan_eligible;

    assign list_shift = fill_shift | scanning;
    assign list_tail  = scanning ? {scan_eligible, head_beam, head_power}
                                 : {fill_entry_valid, best_beam, best_power};

    srs_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (list_shift),
        .scan_en   (scan_en),
        .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk) begin
        for (int index = 0; index < 63; index++) begin
            candidate_entry[index] <= candidate_entry[index + 1];
        end
        candidate_entry[63] <= list_tail;
    end

    assign head       = candidate_entry[0];
    assign head_beam  = head[30:26];
    assign head_power = head[25:0];

    // ------------------------------------------------------------------------
    // Greedy selection
    // ------------------------------------------------------------------------
    // Taking the strongest candidate that is compatible with every user
    // chosen so far gives the same users as the greedy walk in power order.
    logic [5:0]  scan_user;
    logic        found;
    logic [5:0]  found_user;
    logic [5:0]  last_user;
    logic [31:0] compatible;
    logic        excluded;

    assign excluded      = (chosen_count != 3'd0) & (scan_user == last_user);
    assign scan_eligible = head[31] & compatible[head_beam] & ~excluded;
    assign scan_better   = scan_eligible & (~found | offered_greater);

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            scan_user <= 6'd0;
            found     <= 1'b0;
        end else if (scanning) begin
            scan_user <= scan_user + 6'd1;
            if (scan_better) begin
                found      <= 1'b1;
                found_user <= scan_user;
            end
        end else if (state == STATE_CHOOSE) begin
            found <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            chosen_count <= 3'd0;
            for (int pair = 0; pair < 4; pair++) begin
                chosen_user[pair] <= 6'd0;
                chosen_beam[pair] <= 5'd0;
            end
        end else if (state == STATE_CHOOSE && found) begin
            chosen_count                   <= chosen_count + 3'd1;
            chosen_user[chosen_count[1:0]] <= found_user;
            chosen_beam[chosen_count[1:0]] <= best_beam;
            last_user                      <= found_user;
        end
    end

    // ------------------------------------------------------------------------
    // Leakage of the user just chosen
    // ------------------------------------------------------------------------
    // Reads 0 to 31 take column best_beam of every row, reads 32 to 39 take
    // row best_beam, so both directions are checked for all 32 beams.
    logic [5:0] leak_index;
    logic       leak_issue_done;
    logic [2:0] tag_valid;
    logic [2:0] tag_row;
    logic [4:0] tag_index [3];
    logic       leak_done;
    logic [3:0] leak_over;

    assign leak_read    = (state == STATE_LEAK) & ~leak_issue_done;
    assign leak_address = leak_index[5] ? {best_beam, leak_index[2:0]} : {leak_index[4:0], best_beam[4:2]};

    always_ff @(posedge clk) begin
        if (state == STATE_CHOOSE) begin
            leak_index      <= 6'd0;
            leak_issue_done <= 1'b0;
        end else if (leak_read) begin
            leak_index <= leak_index + 6'd1;
            if (leak_index == 6'd39) begin
                leak_issue_done <= 1'b1;
            end
        end
    end

    // Leakage words return three cycles after the read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], leak_read};
        end
    end

    always_ff @(posedge clk) begin
        tag_row      <= {tag_row[1:0], leak_index[5]};
        tag_index[0] <= leak_index[4:0];
        tag_index[1] <= tag_index[0];
        tag_index[2] <= tag_index[1];
    end

    assign leak_done = tag_valid[2] & tag_row[2] & (&tag_index[2][2:0]);

    always_comb begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            leak_over[byte_index] = leak_data[8 * byte_index +: 8] > leak_threshold;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            compatible <= 32'hFFFFFFFF;
        end else if (tag_valid[2]) begin
            for (int beam = 0; beam < 32; beam++) begin
                if (tag_row[2]) begin
                    if (beam[4:2] == tag_index[2][2:0] && leak_over[beam[1:0]]) begin
                        compatible[beam] <= 1'b0;
                    end
                end else begin
                    if (beam[4:0] == tag_index[2] && leak_over[best_beam[1:0]]) begin
                        compatible[beam] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accepted && max_users != 3'd0) begin
                        state <= STATE_READ;
                    end else if (accepted) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_READ: begin
                    if (fill_done) begin
                        state <= STATE_SCAN;
                    end
                end
                STATE_SCAN: begin
                    if (&scan_user) begin
                        state <= STATE_CHOOSE;
                    end
                end
                STATE_CHOOSE: begin
                    if (found && chosen_count + 3'd1 < max_users) begin
                        state <= STATE_LEAK;
                    end else begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_LEAK: begin
                    if (leak_done) begin
                        state <= STATE_SCAN;
                    end
                end
                STATE_FINISH: begin
                    state <= STATE_RESPOND;
                end
                STATE_RESPOND: begin
                    if (response_taken) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
