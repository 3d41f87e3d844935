// ============================================================================
// srs_table_clear.sv
// Post-reset clear sequence of the filter banks
// ============================================================================

module srs_table_clear (
    input  logic       clk,
    input  logic       rst_n,
    output logic       clear_active,
    output logic [6:0] clear_address,
    output logic       init_done
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_active  <= 1'b1;
            clear_address <= 7'd0;
            init_done     <= 1'b0;
        end else if (clear_active) begin
            clear_address <= clear_address + 7'd1;
            if (&clear_address) begin
                clear_active <= 1'b0;
                init_done    <= 1'b1;
            end
        end
    end

endmodule
