module carry_save_tree #(
    parameter int ROWS = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // rows left after a number of 3:2 levels
    function automatic int rows_after(int depth);
        int count = ROWS;
        for (int step = 0; step < depth; step++)
            count -= count / 3;
        return count;
    endfunction

    function automatic int level_count();
        int depth = 0;
        while (rows_after(depth) > 2)
            depth++;
        return depth;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : levels
        logic [rows_after(level)-1:0][WIDTH-1:0] part;

        if (level == 0) begin : inputs
            assign part = rows;
        end else begin : compress
            localparam int IN = rows_after(level - 1);

            for (genvar group = 0; group < IN / 3; group++) begin : adders
                logic [WIDTH-1:0] a, b, c;

                assign a = levels[level-1].part[3*group];
                assign b = levels[level-1].part[3*group+1];
                assign c = levels[level-1].part[3*group+2];
                assign part[2*group] = a ^ b ^ c;
                assign part[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                          | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            for (genvar rest = 0; rest < IN % 3; rest++) begin : passed
                assign part[2*(IN/3)+rest] = levels[level-1].part[3*(IN/3)+rest];
            end
        end
    end

    assign sum = levels[LEVELS].part[0];
    assign carry = levels[LEVELS].part[1];

endmodule
