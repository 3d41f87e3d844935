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
    input  logic signed [11:0] cosine,
    input  logic signed [11:0] sine,
    input  logic signed [11:0] sine_negated,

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

    logic signed [15:0] x_i;
    logic signed [15:0] x_q;

    assign x_i = re_delay[ALIGN - 1][15:0];
    assign x_q = re_delay[ALIGN - 1][31:16];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 12-bit coefficient is split into a signed upper and an unsigned
    // lower six bits, to fit a product and its adder into one stage.
    logic signed [5:0] cos_high;
    logic signed [6:0] cos_low;
    logic signed [5:0] sin_high;
    logic signed [6:0] sin_low;
    logic signed [5:0] nsin_high;
    logic signed [6:0] nsin_low;

    assign cos_high  = cosine[11:6];
    assign cos_low   = $signed({1'b0, cosine[5:0]});
    assign sin_high  = sine[11:6];
    assign sin_low   = $signed({1'b0, sine[5:0]});
    assign nsin_high = sine_negated[11:6];
    assign nsin_low  = $signed({1'b0, sine_negated[5:0]});

    logic               product_valid;
    logic signed [21:0] i_cos_high;
    logic signed [22:0] i_cos_low;
    logic signed [21:0] q_nsin_high;
    logic signed [22:0] q_nsin_low;
    logic signed [21:0] i_sin_high;
    logic signed [22:0] i_sin_low;
    logic signed [21:0] q_cos_high;
    logic signed [22:0] q_cos_low;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= coefficient_valid;
        end
    end

    always_ff @(posedge clk) begin
        i_cos_high  <= x_i * cos_high;
        i_cos_low   <= x_i * cos_low;
        q_nsin_high <= x_q * nsin_high;
        q_nsin_low  <= x_q * nsin_low;
        i_sin_high  <= x_i * sin_high;
        i_sin_low   <= x_i * sin_low;
        q_cos_high  <= x_q * cos_high;
        q_cos_low   <= x_q * cos_low;
    end

    // ------------------------------------------------------------------------
    // Sums and scaling
    // ------------------------------------------------------------------------

    logic signed [27:0] sum_i;
    logic signed [27:0] sum_q;

    assign sum_i = ((28'(i_cos_high) + 28'(q_nsin_high)) <<< 6) + 28'(i_cos_low) + 28'(q_nsin_low);
    assign sum_q = ((28'(i_sin_high) + 28'(q_cos_high)) <<< 6) + 28'(i_sin_low) + 28'(q_cos_low);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        y_i <= 17'(sum_i >>> 11);
        y_q <= 17'(sum_q >>> 11);
    end

endmodule
