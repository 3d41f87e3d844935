// ============================================================================
// srs_carry_save_tree.sv
// Wallace reduction of rows to sum and carry
// ============================================================================

module srs_carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 23
) (
    input  logic [WIDTH-1:0] row [ROWS],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // Every full-adder level turns each three rows into two
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (rows_at(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = level_count();

    logic [WIDTH-1:0] stage [LEVELS + 1][ROWS];

    always_comb begin
        for (int level = 0; level <= LEVELS; level++) begin
            for (int index = 0; index < ROWS; index++) begin
                stage[level][index] = '0;
            end
        end
        stage[0] = row;

        for (int level = 0; level < LEVELS; level++) begin
            for (int group = 0; group < rows_at(level) / 3; group++) begin
                stage[level + 1][2 * group] = stage[level][3 * group]
                                            ^ stage[level][3 * group + 1]
                                            ^ stage[level][3 * group + 2];
                stage[level + 1][2 * group + 1] = ((stage[level][3 * group] & stage[level][3 * group + 1])
                                                 | (stage[level][3 * group] & stage[level][3 * group + 2])
                                                 | (stage[level][3 * group + 1] & stage[level][3 * group + 2])) << 1;
            end
            for (int rest = 3 * (rows_at(level) / 3); rest < rows_at(level); rest++) begin
                stage[level + 1][rest - rows_at(level) / 3] = stage[level][rest];
            end
        end

        sum   = stage[LEVELS][0];
        carry = stage[LEVELS][1];
    end

endmodule
