// ============================================================================
// srs_config_scan.sv
// Configuration memory port, occasion scan and descriptor build
// ============================================================================

module srs_config_scan (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        config_request,
    input  logic        config_write,
    input  logic [6:0]  config_word,
    output logic        config_done,

    input  logic        scan_request,
    input  logic [1:0]  scan_request_slot,
    input  logic [6:0]  scan_request_occasion,
    output logic        scan_busy,
    output logic [1:0]  scan_slot,
    output logic        scan_done,
    output logic        config_error,

    output logic [9:0]  desc_root,
    output logic [7:0]  desc_user_valid,
    output logic [47:0] desc_user,

    output logic        ram_enable,
    output logic        ram_write,
    output logic [6:0]  ram_address,
    input  logic [20:0] ram_rdata
);

    logic       issuing;
    logic [6:0] next_word;
    logic [6:0] scan_occasion;
    logic       config_access;
    logic       config_free;
    logic       config_start;
    logic       scan_start;

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // A scan that has begun issues all its reads, then an APB command goes
    // ahead of a waiting scan.
    assign config_free  = !config_access && !config_done;
    assign config_start = !issuing && config_request && config_free;
    assign scan_start   = !issuing && !(config_request && config_free) && scan_request && !scan_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable    <= 1'b0;
            issuing       <= 1'b0;
            scan_busy     <= 1'b0;
            config_access <= 1'b0;
            config_done   <= 1'b0;
        end else begin
            ram_enable    <= issuing || config_start || scan_start;
            config_access <= config_start;
            config_done   <= config_access;
            if (scan_start) begin
                issuing   <= 1'b1;
                scan_busy <= 1'b1;
            end else if (issuing && next_word == 7'd127) begin
                issuing <= 1'b0;
            end
            if (scan_done) begin
                scan_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issuing) begin
            ram_write   <= 1'b0;
            ram_address <= next_word;
            next_word   <= next_word + 7'd1;
        end else if (config_start) begin
            ram_write   <= config_write;
            ram_address <= config_word;
        end else if (scan_start) begin
            ram_write   <= 1'b0;
            ram_address <= 7'd0;
            next_word   <= 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_start) begin
            scan_slot     <= scan_request_slot;
            scan_occasion <= scan_request_occasion;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic        scan_read;
    logic        scan_data;
    logic [6:0]  data_address;
    logic        word_valid;
    logic [6:0]  word_address;
    logic [20:0] word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_read  <= 1'b0;
            scan_data  <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            scan_read  <= issuing || scan_start;
            scan_data  <= scan_read;
            word_valid <= scan_data;
        end
    end

    always_ff @(posedge clk) begin
        data_address <= ram_address;
        word_address <= data_address;
        word         <= ram_rdata;
    end

    // ------------------------------------------------------------------------
    // Descriptor build
    // ------------------------------------------------------------------------

    logic       entry_enable;
    logic [6:0] entry_occasion;
    logic [9:0] entry_root;
    logic [2:0] entry_shift;
    logic       match;
    logic       shift_taken;
    logic       root_conflict;
    logic       enter;
    logic       conflict;
    logic       scan_conflict;
    logic       desc_clk;

    assign entry_enable   = word[0];
    assign entry_occasion = word[7:1];
    assign entry_root     = word[17:8];
    assign entry_shift    = word[20:18];

    assign match         = word_valid && entry_enable && entry_occasion == scan_occasion;
    assign shift_taken   = desc_user_valid[entry_shift];
    assign root_conflict = |desc_user_valid && entry_root != desc_root;
    assign enter         = match && !shift_taken && !root_conflict;
    assign conflict      = match && (shift_taken || root_conflict);

    srs_clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (scan_start || enter),
        .scan_en   (scan_en),
        .gated_clk (desc_clk)
    );

    // The lower word wins, so a later word on a taken shift or with another
    // root is dropped.
    always_ff @(posedge desc_clk) begin
        if (scan_start) begin
            desc_user_valid <= 8'd0;
        end else begin
            desc_user_valid[entry_shift] <= 1'b1;
            desc_root                    <= entry_root;
            for (int shift = 0; shift < 8; shift++) begin
                if (entry_shift == 3'(shift)) begin
                    desc_user[6*shift +: 6] <= word_address[6:1];
                end
            end
        end
    end

    // One configuration error for each scan that finds a conflict
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_done     <= 1'b0;
            scan_conflict <= 1'b0;
            config_error  <= 1'b0;
        end else begin
            scan_done    <= word_valid && word_address == 7'd127;
            config_error <= word_valid && word_address == 7'd127 && (scan_conflict || conflict);
            if (scan_start) begin
                scan_conflict <= 1'b0;
            end else if (conflict) begin
                scan_conflict <= 1'b1;
            end
        end
    end

endmodule
