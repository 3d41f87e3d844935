// ============================================================================
// srs_booth_sum.sv
// Booth products summed in carry-save form
// ============================================================================

module srs_booth_sum #(
    parameter int DATA_WIDTH = 17,
    parameter int DIGITS     = 6,
    parameter int PRODUCTS   = 2,
    parameter int WIDTH      = 29
) (
    input  logic [PRODUCTS-1:0][DATA_WIDTH-1:0]  data,
    input  logic [PRODUCTS-1:0][DIGITS-1:0][2:0] digits,
    output logic [WIDTH-1:0]                     sum,
    output logic [WIDTH-1:0]                     carry
);

    localparam int ROWS = PRODUCTS * DIGITS + 1;

    logic [ROWS-1:0][WIDTH-1:0] row;

    // Partial products
    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
        logic [WIDTH-1:0] extended;

        assign extended = WIDTH'($signed(data[product]));

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            logic [WIDTH-1:0] multiple;

            assign multiple = ({WIDTH{digits[product][digit][0]}} & extended)
                            | ({WIDTH{digits[product][digit][1]}} & (extended << 1));
            assign row[PRODUCTS * digit + product] = (multiple ^ {WIDTH{digits[product][digit][2]}}) << (2 * digit);
        end
    end

    // The increments that complete the negated partial products share one
    // row. Two increments at one weight become one bit a place higher.
    logic [DIGITS-1:0][1:0] increment;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_increment
        if (PRODUCTS == 1) begin : g_single
            assign increment[digit] = {1'b0, digits[0][digit][2]};
        end else begin : g_pair
            assign increment[digit][0] = digits[0][digit][2] ^ digits[PRODUCTS - 1][digit][2];
            assign increment[digit][1] = digits[0][digit][2] & digits[PRODUCTS - 1][digit][2];
        end
    end

    assign row[ROWS - 1] = WIDTH'(increment);

    srs_carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .row   (row),
        .sum   (sum),
        .carry (carry)
    );

endmodule
