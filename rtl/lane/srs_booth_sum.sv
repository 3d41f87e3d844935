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
    input  logic [DATA_WIDTH-1:0]  data [PRODUCTS],
    input  logic [DIGITS-1:0][2:0] digits [PRODUCTS],
    output logic [WIDTH-1:0]       sum,
    output logic [WIDTH-1:0]       carry
);

    localparam int ROWS = PRODUCTS * DIGITS + 1;

    logic [WIDTH-1:0] row [ROWS];

    // Partial products
    always_comb begin
        for (int product = 0; product < PRODUCTS; product++) begin
            for (int digit = 0; digit < DIGITS; digit++) begin
                logic [WIDTH-1:0] extended;
                logic [WIDTH-1:0] multiple;
                extended = WIDTH'($signed(data[product]));
                multiple = ({WIDTH{digits[product][digit][0]}} & extended)
                         | ({WIDTH{digits[product][digit][1]}} & (extended << 1));
                row[PRODUCTS * digit + product] = (multiple ^ {WIDTH{digits[product][digit][2]}}) << (2 * digit);
            end
        end
    end

    // The increments that complete the negated partial products share one
    // row. Two increments at one weight become one bit a place higher.
    if (PRODUCTS == 1) begin : g_single
        always_comb begin
            row[ROWS - 1] = '0;
            for (int digit = 0; digit < DIGITS; digit++) begin
                row[ROWS - 1][2 * digit] = digits[0][digit][2];
            end
        end
    end else begin : g_pair
        always_comb begin
            row[ROWS - 1] = '0;
            for (int digit = 0; digit < DIGITS; digit++) begin
                row[ROWS - 1][2 * digit]     = digits[0][digit][2] ^ digits[PRODUCTS - 1][digit][2];
                row[ROWS - 1][2 * digit + 1] = digits[0][digit][2] & digits[PRODUCTS - 1][digit][2];
            end
        end
    end

    srs_carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .row   (row),
        .sum   (sum),
        .carry (carry)
    );

endmodule
