// ============================================================================
// srs_booth_encoder.sv
// Radix-4 Booth digits of a signed operand
// ============================================================================

module srs_booth_encoder #(
    parameter int WIDTH  = 12,
    parameter int DIGITS = (WIDTH + 1) / 2
) (
    input  logic [WIDTH-1:0]       value,
    input  logic                   negate,
    output logic [DIGITS-1:0][2:0] digits
);

    // Each digit is {negative, two, one}. Inverting every negative bit
    // negates the operand, because a zero digit gives zero either way.
    logic [2*DIGITS:0] extended;

    assign extended = {(2 * DIGITS)'($signed(value)), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        assign digits[digit][0] = extended[2 * digit + 1] ^ extended[2 * digit];
        assign digits[digit][1] = (extended[2 * digit + 2] & ~extended[2 * digit + 1] & ~extended[2 * digit])
                                | (~extended[2 * digit + 2] & extended[2 * digit + 1] & extended[2 * digit]);
        assign digits[digit][2] = extended[2 * digit + 2] ^ negate;
    end

endmodule
