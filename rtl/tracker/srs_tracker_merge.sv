// ============================================================================
// srs_tracker_merge.sv
// Per-symbol report sums and update issue
// ============================================================================

module srs_tracker_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic [4:0]  power_shift,
    input  logic        report_valid,
    input  logic [63:0] report_data,
    input  logic        report_last,
    output logic        report_ready,
    output logic        update_valid,
    output logic [5:0]  update_user,
    output logic [4:0]  update_beam,
    output logic [25:0] update_power
);

    // ------------------------------------------------------------------------
    // Report port
    // ------------------------------------------------------------------------
    logic       ready;
    logic       accept;
    logic       closing;
    logic       closing_held;
    logic       closing_late;
    logic [1:0] last_count;
    logic       issue_active;

    assign report_ready = ready & rst_n;
    assign accept       = report_valid & report_ready;
    assign closing      = accept & report_last & (last_count == 2'd3);

    // The count wraps to 0 with the fourth last report.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready        <= 1'b0;
            last_count   <= 2'd0;
            closing_held <= 1'b0;
            closing_late <= 1'b0;
        end else begin
            ready        <= init_done & ~closing & ~closing_held & ~closing_late & ~issue_active;
            last_count   <= last_count + {1'b0, accept & report_last};
            closing_held <= closing;
            closing_late <= closing_held;
        end
    end

    logic        report_held;
    logic [31:0] report_power;
    logic [5:0]  report_user;
    logic [1:0]  report_port;
    logic [4:0]  report_beam;
    logic        report_error;
    logic [2:0]  report_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_held <= 1'b0;
        end else begin
            report_held <= accept;
        end
    end

    always_ff @(posedge clk) begin
        report_power <= report_data[31:0];
        report_user  <= report_data[44:39];
        report_port  <= report_data[46:45];
        report_beam  <= report_data[51:47];
        report_error <= report_data[59];
        report_shift <= report_data[62:60];
    end

    // ------------------------------------------------------------------------
    // Sums of 8 shifts by 4 ports
    // ------------------------------------------------------------------------
    logic [33:0] sum         [32];
    logic [31:0] sum_valid;
    logic [31:0] sum_error;
    logic [5:0]  shift_user  [8];
    logic [4:0]  port_beam   [4];
    logic [4:0]  issue_index;
    logic [4:0]  report_index;
    logic [33:0] read_sum;
    logic        read_valid;
    logic        read_error;
    logic [33:0] next_sum;
    logic        next_error;

    // One read port serves the accumulation and the issue, which never overlap.
    // Its index is registered one-hot from the next state of the issue
    // counter, so that the 32-way read is an AND-OR behind a register.
    logic        issue_active_next;
    logic [4:0]  issue_index_next;
    logic [4:0]  read_index_next;
    logic [31:0] read_select;

    assign report_index = {report_shift, report_port};

    always_comb begin
        issue_active_next = issue_active;
        issue_index_next  = issue_index;
        if (!rst_n) begin
            issue_active_next = 1'b0;
            issue_index_next  = 5'd0;
        end else if (issue_active) begin
            issue_index_next = issue_index + 5'd1;
            if (&issue_index) begin
                issue_active_next = 1'b0;
            end
        end else if (closing_late) begin
            issue_active_next = 1'b1;
        end
    end

    assign read_index_next = issue_active_next ? issue_index_next : {report_data[62:60], report_data[46:45]};

    always_ff @(posedge clk) begin
        read_select <= 32'd1 << read_index_next;
    end

    always_comb begin
        read_sum = 34'd0;
        for (int index = 0; index < 32; index++) begin
            read_sum = read_sum | ({34{read_select[index]}} & sum[index]);
        end
    end

    assign read_valid = |(read_select & sum_valid);
    assign read_error = |(read_select & sum_error);

    // Read and add take one cycle each. Reports of one shift and port come
    // one subband apart, at least one peak search of 35 cycles, so the
    // read-modify-write needs no forwarding. The issue starts one cycle after
    // the last add for the same reason.
    logic        read_valid_held;
    logic        read_error_held;
    logic [33:0] read_sum_held;
    logic        add_valid;
    logic [4:0]  add_index;
    logic [31:0] add_power;
    logic        add_error;

    always_ff @(posedge clk) begin
        read_valid_held <= read_valid;
        read_error_held <= read_error;
        read_sum_held   <= read_sum;
        add_index       <= report_index;
        add_power       <= report_power;
        add_error       <= report_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= report_held;
        end
    end

    assign next_sum   = (read_valid_held ? read_sum_held : 34'd0) + {2'd0, add_power};
    assign next_error = (read_valid_held & read_error_held) | add_error;

    always_ff @(posedge clk) begin
        if (add_valid) begin
            sum[add_index]       <= next_sum;
            sum_error[add_index] <= next_error;
        end
    end

    always_ff @(posedge clk) begin
        if (report_held) begin
            shift_user[report_shift] <= report_user;
            port_beam[report_port]   <= report_beam;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 32'd0;
        end else if (issue_active) begin
            sum_valid[issue_index] <= 1'b0;
        end else if (add_valid) begin
            sum_valid[add_index] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Update issue, shift then port
    // ------------------------------------------------------------------------
    logic       issue_held;
    logic [4:0] issue_index_held;

    always_ff @(posedge clk) begin
        issue_active     <= issue_active_next;
        issue_index      <= issue_index_next;
        issue_held       <= issue_active;
        issue_index_held <= issue_index;
    end

    logic        entry_valid;
    logic [33:0] entry_sum;
    logic [5:0]  entry_user;
    logic [4:0]  entry_beam;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= issue_held & read_valid_held & ~read_error_held;
        end
    end

    always_ff @(posedge clk) begin
        entry_sum  <= read_sum_held;
        entry_user <= shift_user[issue_index_held[4:2]];
        entry_beam <= port_beam[issue_index_held[1:0]];
    end

    // Table format
    logic [33:0] scaled_sum;
    logic [25:0] table_power;

    assign scaled_sum  = entry_sum >> power_shift;
    assign table_power = (|scaled_sum[33:26]) ? 26'h3FFFFFF : scaled_sum[25:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_user  <= entry_user;
        update_beam  <= entry_beam;
        update_power <= table_power;
    end

endmodule
