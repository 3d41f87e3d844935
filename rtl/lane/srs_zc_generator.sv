// ============================================================================
// srs_zc_generator.sv
// Zadoff-Chu phase recursion and cosine and sine digits
// ============================================================================

module srs_zc_generator (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               re_valid,
    input  logic               re_first,
    input  logic [10:0]        root_step,

    output logic               valid,
    output logic [5:0][2:0]    cosine_digits,
    output logic [5:0][2:0]    sine_digits
);

    `include "srs_zc_table.svh"

    localparam logic [11:0] PERIOD  = 12'd1574;
    localparam logic [10:0] HALF    = 11'd787;
    localparam logic [10:0] QUARTER = 11'd393;

    function automatic logic [10:0] phase_add(input logic [10:0] a, input logic [10:0] b);
        logic [11:0] sum;
        logic [11:0] wrapped;
        sum     = {1'b0, a} + {1'b0, b};
        wrapped = sum - PERIOD;
        return wrapped[11] ? sum[10:0] : wrapped[10:0];
    endfunction

    // ------------------------------------------------------------------------
    // Phase recursion
    // ------------------------------------------------------------------------

    logic [10:0] step;
    logic [10:0] phase_next;
    logic [10:0] delta_next;
    logic [10:0] phase_now;
    logic [10:0] delta_now;
    logic [10:0] step_now;

    assign phase_now = re_first ? 11'd0 : phase_next;
    assign delta_now = re_first ? root_step : delta_next;
    assign step_now  = re_first ? root_step : step;

    logic        phase_valid;
    logic [10:0] phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= re_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (re_valid) begin
            phase      <= phase_now;
            phase_next <= phase_add(phase_now, delta_now);
            delta_next <= phase_add(delta_now, step_now);
            step       <= step_now;
        end
    end

    // ------------------------------------------------------------------------
    // Quarter-wave folding
    // ------------------------------------------------------------------------

    logic       fold_valid;
    logic [8:0] fold_index;
    logic       fold_cos_negative;
    logic       fold_sin_negative;

    logic        second_quarter;
    logic        third_quarter;
    logic        fourth_quarter;
    logic [8:0]  second_index;
    logic [8:0]  third_index;
    logic [8:0]  fourth_index;

    assign second_quarter = phase > QUARTER;
    assign third_quarter  = phase >= HALF;
    assign fourth_quarter = phase > HALF + QUARTER;
    assign second_index   = HALF[8:0] - phase[8:0];
    assign third_index    = phase[8:0] - HALF[8:0];
    assign fourth_index   = PERIOD[8:0] - phase[8:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= phase_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fourth_quarter) begin
            fold_index <= fourth_index;
        end else if (third_quarter) begin
            fold_index <= third_index;
        end else if (second_quarter) begin
            fold_index <= second_index;
        end else begin
            fold_index <= phase[8:0];
        end
        fold_cos_negative <= second_quarter & ~fourth_quarter;
        fold_sin_negative <= third_quarter;
    end

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    logic        table_valid;
    logic [10:0] table_cos;
    logic [10:0] table_sin;
    logic        table_cos_negative;
    logic        table_sin_negative;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= fold_valid;
        end
    end

    always_ff @(posedge clk) begin
        {table_cos, table_sin} <= zc_quarter(fold_index);
        table_cos_negative     <= fold_cos_negative;
        table_sin_negative     <= fold_sin_negative;
    end

    // ------------------------------------------------------------------------
    // Booth digits with signs
    // ------------------------------------------------------------------------

    logic [5:0][2:0] cos_encoded;
    logic [5:0][2:0] sin_encoded;

    srs_booth_encoder #(
        .WIDTH (12)
    ) u_cos_encoder (
        .value  ({1'b0, table_cos}),
        .negate (table_cos_negative),
        .digits (cos_encoded)
    );

    srs_booth_encoder #(
        .WIDTH (12)
    ) u_sin_encoder (
        .value  ({1'b0, table_sin}),
        .negate (table_sin_negative),
        .digits (sin_encoded)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= table_valid;
        end
    end

    always_ff @(posedge clk) begin
        cosine_digits <= cos_encoded;
        sine_digits   <= sin_encoded;
    end

endmodule
