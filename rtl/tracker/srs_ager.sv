// ============================================================================
// srs_ager.sv
// Symbol count and age pass issue
// ============================================================================

module srs_ager (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       init_done,
    input  logic       symbol_pulse,
    input  logic [7:0] age_tick,
    input  logic       age_grant,
    output logic       age_request,
    output logic [2:0] age_bank,
    output logic [6:0] age_address
);

    // ------------------------------------------------------------------------
    // Symbol count
    // ------------------------------------------------------------------------
    logic [7:0] symbol_count;
    logic [7:0] symbol_count_next;
    logic       ageing_on;
    logic       tick;

    assign ageing_on         = |age_tick;
    assign symbol_count_next = symbol_count + 8'd1;

    // A comparison rather than equality, so that a lowered AGE_TICK takes
    // effect at the next symbol instead of after a wrap of the count.
    assign tick = symbol_pulse & ageing_on & (symbol_count_next >= age_tick);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            symbol_count <= 8'd0;
        end else if (!ageing_on || tick) begin
            symbol_count <= 8'd0;
        end else if (symbol_pulse) begin
            symbol_count <= symbol_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Age pass
    // ------------------------------------------------------------------------
    logic       pass_active;
    logic       pass_pending;
    logic       pass_start;
    logic       pass_last;
    logic [9:0] pass_word;

    assign pass_start = (tick | pass_pending) & ~pass_active & init_done;
    assign pass_last  = age_grant & (&pass_word);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_active  <= 1'b0;
            pass_pending <= 1'b0;
            pass_word    <= 10'd0;
        end else begin
            pass_active  <= pass_start | (pass_active & ~pass_last);
            pass_pending <= (pass_pending | tick) & ~pass_start;
            if (age_grant) begin
                pass_word <= pass_word + 10'd1;
            end
        end
    end

    // Bank 0 to 7 within each address
    assign age_request = pass_active;
    assign age_bank    = pass_word[2:0];
    assign age_address = pass_word[9:3];

endmodule
