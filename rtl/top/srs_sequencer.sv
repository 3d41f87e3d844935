// ============================================================================
// srs_sequencer.sv
// Descriptor slots and symbol pairing across the lanes
// ============================================================================

module srs_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sof_valid,
    input  logic [6:0]  sof_occasion,
    input  logic        search_done,
    output logic        sof_credit,

    input  logic [3:0]  head_valid,
    input  logic [3:0]  head_buffer,
    input  logic [7:0]  head_sequence,
    input  logic [20:0] head_occasion,

    output logic        command_start,
    output logic [3:0]  command_drop,
    output logic [3:0]  command_buffer,
    output logic [9:0]  desc_root,
    output logic [6:0]  desc_occasion,
    output logic [7:0]  desc_user_valid,
    output logic [47:0] desc_user,
    output logic        occasion_error,

    output logic        scan_request,
    output logic [1:0]  scan_request_slot,
    output logic [6:0]  scan_request_occasion,
    input  logic        scan_busy,
    input  logic [1:0]  scan_slot,
    input  logic        scan_done,
    input  logic [9:0]  scan_root,
    input  logic [7:0]  scan_user_valid,
    input  logic [47:0] scan_user
);

    localparam int SLOTS = 3;

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0] allocated;
    logic [SLOTS-1:0] ready;
    logic [SLOTS-1:0] free;
    logic [6:0]       slot_occasion   [SLOTS];
    logic [9:0]       slot_root       [SLOTS];
    logic [7:0]       slot_user_valid [SLOTS];
    logic [47:0]      slot_user       [SLOTS];

    logic             allocate;
    logic [1:0]       allocate_slot;
    logic             lane0_command;
    logic             start;
    logic [3:0]       drop;

    // A slot stays busy until its scan has ended, even when its symbol was
    // dropped earlier, so that the scan never writes into a reused slot.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            free[s] = !allocated[s] && !(scan_busy && scan_slot == 2'(s));
        end
    end

    always_comb begin
        allocate_slot = 2'd0;
        if (!free[0]) begin
            allocate_slot = free[1] ? 2'd1 : 2'd2;
        end
    end

    assign allocate = sof_valid && |free;

    // ------------------------------------------------------------------------
    // Pending and active queues
    // ------------------------------------------------------------------------

    // Pending holds lane 0's symbols not yet started or dropped, oldest
    // first. Active holds started symbols up to their last peak search.
    logic [1:0] pending_slot [SLOTS];
    logic [1:0] pending_count;
    logic [1:0] active_slot  [SLOTS];
    logic [1:0] active_count;
    logic [1:0] head_slot;
    logic       head_ready;
    logic       release_active;

    assign head_slot      = pending_slot[0];
    assign head_ready     = pending_count != 2'd0 && ready[head_slot];
    assign release_active = search_done && active_count != 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
            active_count  <= 2'd0;
        end else begin
            pending_count <= pending_count + 2'(allocate) - 2'(lane0_command);
            active_count  <= active_count + 2'(start) - 2'(release_active);
        end
    end

    always_ff @(posedge clk) begin
        if (lane0_command) begin
            pending_slot[0] <= pending_slot[1];
            pending_slot[1] <= pending_slot[2];
        end
        if (allocate) begin
            pending_slot[pending_count - 2'(lane0_command)] <= allocate_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (release_active) begin
            active_slot[0] <= active_slot[1];
            active_slot[1] <= active_slot[2];
        end
        if (start) begin
            active_slot[active_count - 2'(release_active)] <= head_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocated <= '0;
            ready     <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (allocate && allocate_slot == 2'(s)) begin
                    allocated[s] <= 1'b1;
                    ready[s]     <= 1'b0;
                end
                if (scan_done && scan_slot == 2'(s)) begin
                    ready[s] <= 1'b1;
                end
                if (drop[0] && head_slot == 2'(s)) begin
                    allocated[s] <= 1'b0;
                end
                if (release_active && active_slot[0] == 2'(s)) begin
                    allocated[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sof_credit <= 1'b0;
        end else begin
            sof_credit <= |free;
        end
    end

    // ------------------------------------------------------------------------
    // Slot contents
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (allocate) begin
            slot_occasion[allocate_slot] <= sof_occasion;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic        slot_clk;
        logic [9:0]  root;
        logic [7:0]  user_valid;
        logic [47:0] user;

        srs_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (scan_done && scan_slot == 2'(s)),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            root       <= scan_root;
            user_valid <= scan_user_valid;
            user       <= scan_user;
        end

        assign slot_root[s]       = root;
        assign slot_user_valid[s] = user_valid;
        assign slot_user[s]       = user;
    end

    // ------------------------------------------------------------------------
    // Scan queue
    // ------------------------------------------------------------------------

    // Scans run in the order of the pending queue, one at a time
    logic [SLOTS-1:0] needs_scan;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            needs_scan[i] = 2'(i) < pending_count && !ready[pending_slot[i]];
        end
    end

    always_comb begin
        scan_request_slot = pending_slot[2];
        if (needs_scan[0]) begin
            scan_request_slot = pending_slot[0];
        end else if (needs_scan[1]) begin
            scan_request_slot = pending_slot[1];
        end
    end

    assign scan_request          = |needs_scan && !scan_busy;
    assign scan_request_occasion = slot_occasion[scan_request_slot];

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    logic [1:0] sequence_of [4];
    logic [3:0] commanded;
    logic       waiting;
    logic       settled;
    logic       compare;
    logic       aligned;
    logic [3:0] newest;
    logic [1:0] newest_sequence;
    logic [3:0] lagging;
    logic [2:0] occasion_mismatch;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            sequence_of[p] = head_sequence[2*p +: 2];
        end
    end

    // A command has taken effect once the lane shows no head or another
    // buffer at its head.
    assign settled = &(~commanded | ~head_valid | (head_buffer ^ command_buffer));
    assign compare = !waiting || settled;

    assign aligned = &head_valid
                  && sequence_of[1] == sequence_of[0]
                  && sequence_of[2] == sequence_of[0]
                  && sequence_of[3] == sequence_of[0];

    // The newest head is one that no other head follows by one. Heads two
    // apart are ambiguous modulo 4, so the lower lane is taken as the newer
    // to keep two groups of lanes from dropping each other for good. With all
    // four sequence numbers present, lane 0 is kept.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            newest[p] = head_valid[p];
            for (int q = 0; q < 4; q++) begin
                if (head_valid[q] && sequence_of[q] == sequence_of[p] + 2'd1) begin
                    newest[p] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        newest_sequence = sequence_of[0];
        if (!newest[0]) begin
            if (newest[1]) begin
                newest_sequence = sequence_of[1];
            end else if (newest[2]) begin
                newest_sequence = sequence_of[2];
            end else if (newest[3]) begin
                newest_sequence = sequence_of[3];
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            lagging[p] = head_valid[p] && sequence_of[p] != newest_sequence;
        end
    end

    assign start = compare && aligned && head_ready;
    assign drop  = compare ? lagging : 4'd0;

    assign lane0_command = start || drop[0];

    always_comb begin
        for (int p = 1; p < 4; p++) begin
            occasion_mismatch[p-1] = head_occasion[7*(p-1) +: 7] != slot_occasion[head_slot];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_start  <= 1'b0;
            command_drop   <= 4'd0;
            waiting        <= 1'b0;
            commanded      <= 4'd0;
            occasion_error <= 1'b0;
        end else begin
            command_start  <= start;
            command_drop   <= drop;
            occasion_error <= start && |occasion_mismatch;
            if (start || |drop) begin
                waiting   <= 1'b1;
                commanded <= start ? 4'b1111 : drop;
            end else if (settled) begin
                waiting <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start || |drop) begin
            command_buffer <= head_buffer;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor to the lanes
    // ------------------------------------------------------------------------

    logic desc_clk;

    srs_clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
        desc_root       <= slot_root[head_slot];
        desc_occasion   <= slot_occasion[head_slot];
        desc_user_valid <= slot_user_valid[head_slot];
        desc_user       <= slot_user[head_slot];
    end

endmodule
