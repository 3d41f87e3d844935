// ============================================================================
// srs_prefix_adder.sv
// Kogge-Stone adder with preserved prefix levels
// ============================================================================

module srs_prefix_adder #(
    parameter int WIDTH = 23
) (
    input  logic [WIDTH-1:0] augend,
    input  logic [WIDTH-1:0] addend,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    // The prefix levels are kept as nets, because the generic mapping pass
    // would otherwise fold the tree back into a ripple chain.
    (* keep *) logic [WIDTH-2:0] level_generate [LEVELS];
    (* keep *) logic [WIDTH-2:0] level_propagate [LEVELS];

    logic [WIDTH-2:0] carry;

    always_comb begin
        level_generate[0]  = augend[WIDTH-2:0] & addend[WIDTH-2:0];
        level_propagate[0] = augend[WIDTH-2:0] ^ addend[WIDTH-2:0];

        // Prefix levels
        for (int level = 1; level < LEVELS; level++) begin
            for (int bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin
                if (bit_index >= (1 << (level - 1))) begin
                    level_generate[level][bit_index] = level_generate[level - 1][bit_index]
                        | (level_propagate[level - 1][bit_index] & level_generate[level - 1][bit_index - (1 << (level - 1))]);
                end else begin
                    level_generate[level][bit_index] = level_generate[level - 1][bit_index];
                end
                if (bit_index >= (1 << level)) begin
                    level_propagate[level][bit_index] = level_propagate[level - 1][bit_index]
                        & level_propagate[level - 1][bit_index - (1 << (level - 1))];
                end else begin
                    level_propagate[level][bit_index] = 1'b0;
                end
            end
        end

        // Last level and sum
        for (int bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin
            if (bit_index >= (1 << (LEVELS - 1))) begin
                carry[bit_index] = level_generate[LEVELS - 1][bit_index]
                    | (level_propagate[LEVELS - 1][bit_index] & level_generate[LEVELS - 1][bit_index - (1 << (LEVELS - 1))]);
            end else begin
                carry[bit_index] = level_generate[LEVELS - 1][bit_index];
            end
        end
        sum = (augend ^ addend) ^ {carry, 1'b0};
    end

endmodule
