// ============================================================================
// srs_report_arbiter.sv
// Round-robin report arbiter for the four lanes
// ============================================================================

module srs_report_arbiter (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [3:0]   lane_valid,
    input  logic [255:0] lane_data,
    input  logic [3:0]   lane_last,
    output logic [3:0]   lane_ready,

    output logic         tracker_valid,
    output logic [63:0]  tracker_data,
    output logic         tracker_last,
    input  logic         tracker_ready,

    output logic         queue_write,
    output logic [62:0]  queue_data,
    output logic         queue_last,
    input  logic         queue_room,
    output logic         queue_drop
);

    logic [1:0]  grant_port;
    logic [1:0]  last_served;
    logic        incoming;
    logic [63:0] incoming_data;
    logic        incoming_last;

    // ------------------------------------------------------------------------
    // Incoming report
    // ------------------------------------------------------------------------

    // The ready registers are one-hot and grant_port encodes them
    assign incoming = |(lane_ready & lane_valid);

    always_comb begin
        incoming_data        = lane_data[64*grant_port +: 64];
        incoming_data[46:45] = grant_port;
        incoming_last        = lane_last[grant_port];
    end

    assign queue_write = incoming;
    assign queue_data  = incoming_data[62:0];
    assign queue_last  = incoming_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_drop <= 1'b0;
        end else begin
            queue_drop <= incoming && !queue_room;
        end
    end

    // ------------------------------------------------------------------------
    // Tracker buffer
    // ------------------------------------------------------------------------

    // Two entries cover the cycle between a ready register and its use, so
    // the lanes can send one report per cycle while the tracker takes them.
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        leaving;
    logic        head_free;
    logic        full_next;

    assign leaving   = tracker_valid && tracker_ready;
    assign head_free = leaving || !tracker_valid;
    assign full_next = (skid_valid || (tracker_valid && incoming)) && !leaving;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tracker_valid <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            if (head_free) begin
                tracker_valid <= skid_valid || incoming;
            end
            if (head_free) begin
                skid_valid <= 1'b0;
            end else if (incoming) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_free && skid_valid) begin
            tracker_data <= skid_data;
            tracker_last <= skid_last;
        end else if (head_free && incoming) begin
            tracker_data <= incoming_data;
            tracker_last <= incoming_last;
        end
        if (!head_free && incoming) begin
            skid_data <= incoming_data;
            skid_last <= incoming_last;
        end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    logic [1:0] priority_base;
    logic [1:0] candidate;
    logic [1:0] next_port;
    logic       found;

    assign priority_base = incoming ? grant_port : last_served;

    // Search from the lane after the one served last
    always_comb begin
        next_port = grant_port;
        found     = 1'b0;
        for (int k = 4; k >= 1; k--) begin
            candidate = priority_base + 2'(k);
            if (lane_valid[candidate]) begin
                next_port = candidate;
                found     = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_ready  <= 4'd0;
            grant_port  <= 2'd0;
            last_served <= 2'd3;
        end else begin
            lane_ready  <= (found && !full_next) ? 4'b0001 << next_port : 4'd0;
            grant_port  <= next_port;
            if (incoming) begin
                last_served <= grant_port;
            end
        end
    end

endmodule
