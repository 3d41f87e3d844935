// ============================================================================
// srs_derotator.sv
// Multiplies each RE by the conjugate Zadoff-Chu value
// ============================================================================

module srs_derotator #(
    parameter int ALIGN = 4
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [31:0]        re_data,

    input  logic               coefficient_valid,
    input  logic [5:0][2:0]    cosine_digits,
    input  logic [5:0][2:0]    sine_digits,

    output logic               y_valid,
    output logic signed [16:0] y_i,
    output logic signed [16:0] y_q
);

    // ------------------------------------------------------------------------
    // Alignment with the table output
    // ------------------------------------------------------------------------

    logic [31:0] re_delay [ALIGN];

    always_ff @(posedge clk) begin
        re_delay[0] <= re_data;
        for (int stage = 1; stage < ALIGN; stage++) begin
            re_delay[stage] <= re_delay[stage - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------------

    logic [5:0][2:0]      nsin_digits;
    logic [1:0][15:0]     x_pair;
    logic [1:0][5:0][2:0] i_digits;
    logic [1:0][5:0][2:0] q_digits;
    logic [27:0]          i_sum_next;
    logic [27:0]          i_carry_next;
    logic [27:0]          q_sum_next;
    logic [27:0]          q_carry_next;

    always_comb begin
        for (int digit = 0; digit < 6; digit++) begin
            nsin_digits[digit] = sine_digits[digit] ^ 3'b100;
        end
    end

    assign x_pair[0]   = re_delay[ALIGN - 1][15:0];
    assign x_pair[1]   = re_delay[ALIGN - 1][31:16];
    assign i_digits[0] = cosine_digits;
    assign i_digits[1] = nsin_digits;
    assign q_digits[0] = sine_digits;
    assign q_digits[1] = cosine_digits;

    srs_booth_sum #(
        .DATA_WIDTH (16),
        .DIGITS     (6),
        .PRODUCTS   (2),
        .WIDTH      (28)
    ) u_i_product (
        .data   (x_pair),
        .digits (i_digits),
        .sum    (i_sum_next),
        .carry  (i_carry_next)
    );

    srs_booth_sum #(
        .DATA_WIDTH (16),
        .DIGITS     (6),
        .PRODUCTS   (2),
        .WIDTH      (28)
    ) u_q_product (
        .data   (x_pair),
        .digits (q_digits),
        .sum    (q_sum_next),
        .carry  (q_carry_next)
    );

    // The two lowest carry bits are always zero, so the two lowest sum bits
    // carry nothing into the bits used and are not stored.
    logic        product_valid;
    logic [27:2] i_sum;
    logic [27:2] i_carry;
    logic [27:2] q_sum;
    logic [27:2] q_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= coefficient_valid;
        end
    end

    always_ff @(posedge clk) begin
        i_sum   <= i_sum_next[27:2];
        i_carry <= i_carry_next[27:2];
        q_sum   <= q_sum_next[27:2];
        q_carry <= q_carry_next[27:2];
    end

    // ------------------------------------------------------------------------
    // Sums and scaling
    // ------------------------------------------------------------------------

    logic [27:2] sum_i;
    logic [27:2] sum_q;

    srs_prefix_adder #(
        .WIDTH (26)
    ) u_i_adder (
        .augend (i_sum),
        .addend (i_carry),
        .sum    (sum_i)
    );

    srs_prefix_adder #(
        .WIDTH (26)
    ) u_q_adder (
        .augend (q_sum),
        .addend (q_carry),
        .sum    (sum_q)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        y_i <= $signed(sum_i[27:11]);
        y_q <= $signed(sum_q[27:11]);
    end

endmodule
