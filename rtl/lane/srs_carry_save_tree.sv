// ============================================================================
// srs_carry_save_tree.sv
// Wallace reduction of rows to sum and carry
// ============================================================================

module srs_carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 23
) (
    input  logic [ROWS-1:0][WIDTH-1:0] row,
    output logic [WIDTH-1:0]            sum,
    output logic [WIDTH-1:0]            carry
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

    // Each level holds its rows in its own block, because Verilator sees a
    // single array that feeds itself as a combinational loop.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [ROWS-1:0][WIDTH-1:0] stage;

        if (level == 0) begin : g_input
            assign stage = row;
        end else begin : g_adders
            localparam int INPUTS = rows_at(level - 1);

            logic [ROWS-1:0][WIDTH-1:0] previous;

            assign previous = g_level[level - 1].stage;

            for (genvar group = 0; group < INPUTS / 3; group++) begin : g_adder
                assign stage[2 * group] = previous[3 * group]
                                        ^ previous[3 * group + 1]
                                        ^ previous[3 * group + 2];
                assign stage[2 * group + 1] = ((previous[3 * group] & previous[3 * group + 1])
                                             | (previous[3 * group] & previous[3 * group + 2])
                                             | (previous[3 * group + 1] & previous[3 * group + 2])) << 1;
            end

            for (genvar rest = 3 * (INPUTS / 3); rest < INPUTS; rest++) begin : g_pass
                assign stage[rest - INPUTS / 3] = previous[rest];
            end

            for (genvar unused = rows_at(level); unused < ROWS; unused++) begin : g_unused
                assign stage[unused] = '0;
            end
        end
    end

    assign sum   = g_level[LEVELS].stage[0];
    assign carry = g_level[LEVELS].stage[1];

endmodule
