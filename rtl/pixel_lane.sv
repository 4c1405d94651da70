module pixel_lane #(
    parameter int LANES = 8,
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic [8:1]  load,
    input  logic [4:0]  row,
    input  logic [$clog2((64 + LANES - 1) / LANES)-1:0] column,
    input  logic        band,
    input  logic [15:0] nx,
    input  logic [15:0] ny,
    input  logic [32:0] offset,
    input  logic [511:0] table_row,
    input  logic [7:0]  depth_negative,
    input  logic [7:0]  depth_single,
    input  logic [7:0]  depth_double,
    output logic [15:0] height
);

    localparam int COLUMNS = (64 + LANES - 1) / LANES;
    localparam int ODD_BITS = $clog2(2 * LANES * COLUMNS);
    localparam int X_DIGITS = ODD_BITS / 2 + 1;
    localparam int Y_DIGITS = 4;

    // radix-4 digits {negative, single, double} and their multiples
    // A multiple is held with its sign bit inverted, so rows need no sign extension, and the
    // constant row takes the offsets. The 1 that completes a negative multiple goes into the
    // next row, two places below its lowest bit.
    function automatic logic [2:0] digit(logic [2:0] bits);
        return {bits[2], bits[1] ^ bits[0], (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0])};
    endfunction

    function automatic logic [16:0] signed_multiple(logic [15:0] multiplicand, logic [2:0] code);
        logic [16:0] magnitude;
        logic [16:0] multiple;
        magnitude = ({17{code[1]}} & {multiplicand[15], multiplicand}) | ({17{code[0]}} & {multiplicand, 1'b0});
        multiple = magnitude ^ {17{code[2]}};
        return {~multiple[16], multiple[15:0]};
    endfunction

    function automatic logic [17:0] unsigned_multiple(logic [15:0] multiplicand, logic [2:0] code);
        logic [16:0] magnitude;
        magnitude = ({17{code[1]}} & {1'b0, multiplicand}) | ({17{code[0]}} & {multiplicand, 1'b0});
        return {~code[2], magnitude ^ {17{code[2]}}};
    endfunction

    // band pixel flag of each stage up to interpolation 2
    logic [5:1] in_band;

    always_ff @(posedge clk) begin
        if (load[1])
            in_band[1] <= band;
        for (int stage = 2; stage <= 5; stage++) begin
            if (load[stage])
                in_band[stage] <= in_band[stage-1];
        end
    end

    // distance 1
    // px = 128*(2x + 1) and py = 128*(2y + 1), so the rows add up to
    // nx*(2x + 1) + ny*(2y + 1) - (c >>> 7) + 127, which is 2^8 times the unrounded distance
    // plus 127. The low seven bits of c only decide ties.
    localparam int DISTANCE_ROWS = X_DIGITS + Y_DIGITS + 2;

    function automatic logic [26:0] distance_constant();
        logic [26:0] constant = 27'd128 - 27'(1 << 25);
        for (int index = 0; index < X_DIGITS; index++)
            constant -= 27'(1 << (16 + 2 * index));
        for (int index = 0; index < Y_DIGITS; index++)
            constant -= 27'(1 << (16 + 2 * index));
        return constant;
    endfunction

    logic [2*X_DIGITS:0]            x_bits;
    logic [2*Y_DIGITS:0]            y_bits;
    logic [X_DIGITS-1:0][2:0]       x_digits;
    logic [Y_DIGITS-1:0][2:0]       y_digits;
    logic [DISTANCE_ROWS-1:0][26:0] distance_rows;
    logic [26:0]                    distance_tree_sum;
    logic [26:0]                    distance_tree_carry;

    assign x_bits = {(2*X_DIGITS - ODD_BITS)'(0), ODD_BITS'(2 * (LANES * int'(column) + LANE) + 1), 1'b0};
    assign y_bits = {2'b00, row, 2'b10};

    always_comb begin
        for (int index = 0; index < X_DIGITS; index++)
            x_digits[index] = digit(x_bits[2*index +: 3]);
        for (int index = 0; index < Y_DIGITS; index++)
            y_digits[index] = digit(y_bits[2*index +: 3]);

        for (int index = 0; index < X_DIGITS; index++)
            distance_rows[index] = 27'(signed_multiple(nx, x_digits[index])) << (2 * index);
        for (int index = 0; index < Y_DIGITS; index++)
            distance_rows[X_DIGITS+index] = 27'(signed_multiple(ny, y_digits[index])) << (2 * index);
        for (int index = 1; index < X_DIGITS; index++)
            distance_rows[index][2*index-2] = x_digits[index-1][2];
        for (int index = 1; index < Y_DIGITS; index++)
            distance_rows[X_DIGITS+index][2*index-2] = y_digits[index-1][2];

        distance_rows[DISTANCE_ROWS-2] = {1'b0, offset[32], ~offset[31:7]};
        distance_rows[DISTANCE_ROWS-1] = distance_constant();
    end

    carry_save_tree #(
        .ROWS (DISTANCE_ROWS),
        .WIDTH(27)
    ) u_distance_tree (
        .rows (distance_rows),
        .sum  (distance_tree_sum),
        .carry(distance_tree_carry)
    );

    // bits 7:0 only pass a carry on
    logic               low_carry_down;
    logic               low_carry_up;
    logic signed [18:0] distance_sum;
    logic signed [18:0] distance_carry;
    logic               carry_down;
    logic               carry_up;

    assign low_carry_down = 1'(({1'b0, distance_tree_sum[7:0]} + {1'b0, distance_tree_carry[7:0]}) >> 8);
    assign low_carry_up = 1'(({1'b0, distance_tree_sum[7:0]} + {1'b0, distance_tree_carry[7:0]}
                              + {8'd0, ~|offset[6:0]}) >> 8);

    always_ff @(posedge clk) begin
        if (load[1]) begin
            distance_sum <= distance_tree_sum[26:8];
            distance_carry <= distance_tree_carry[26:8];
            carry_down <= low_carry_down;
            carry_up <= low_carry_up;
        end
    end

    // distance 2
    // Rounding up adds 1 more when c has no fraction bits. The two sums differ only at a
    // tie, where a negative distance takes the lower one. SAT16 is left to the clamp, whose
    // range lies inside it, so the register holds 19 bits.
    logic signed [18:0] rounded_down;
    logic signed [18:0] rounded_up;
    logic signed [18:0] distance;

    assign rounded_down = distance_sum + distance_carry + $signed({18'd0, carry_down});
    assign rounded_up = distance_sum + distance_carry + $signed({18'd0, carry_up});

    always_ff @(posedge clk) begin
        if (load[2])
            distance <= (rounded_down < 0) ? rounded_down : rounded_up;
    end

    // clamp
    logic [3:0] entry;
    logic [7:0] fraction;

    always_ff @(posedge clk) begin
        if (load[3]) begin
            if (distance < -19'sd2048)
                {entry, fraction} <= 12'h000;
            else if (distance > 19'sd2047)
                {entry, fraction} <= 12'hfff;
            else
                {entry, fraction} <= {~distance[11], distance[10:0]};
        end
    end

    // select
    logic [15:0] value;
    logic [15:0] slope;
    logic [7:0]  select_fraction;

    always_ff @(posedge clk) begin
        if (load[4]) begin
            {slope, value} <= table_row[32*entry +: 32];
            select_fraction <= fraction;
        end
    end

    // interpolation 1
    // The rows add up to 128*v + k*fraction + 64 - (k*fraction < 0), which is
    // v + RND(k*fraction, 7) above bit 6.
    localparam int STEP_DIGITS = 5;
    localparam int STEP_ROWS = STEP_DIGITS + 2;

    function automatic logic [25:0] step_constant();
        logic [25:0] constant = 26'd63;
        for (int index = 0; index < STEP_DIGITS; index++)
            constant -= 26'(1 << (16 + 2 * index));
        return constant;
    endfunction

    logic [2*STEP_DIGITS:0]         fraction_bits;
    logic [STEP_DIGITS-1:0][2:0]    fraction_digits;
    logic                           step_negative;
    logic [STEP_ROWS-1:0][25:0]     step_rows;
    logic [25:0]                    step_tree_sum;
    logic [25:0]                    step_tree_carry;

    assign fraction_bits = {2'b00, select_fraction, 1'b0};
    assign step_negative = slope[15] && |select_fraction;

    always_comb begin
        for (int index = 0; index < STEP_DIGITS; index++)
            fraction_digits[index] = digit(fraction_bits[2*index +: 3]);
        for (int index = 0; index < STEP_DIGITS; index++)
            step_rows[index] = 26'(signed_multiple(slope, fraction_digits[index])) << (2 * index);
        for (int index = 1; index < STEP_DIGITS; index++)
            step_rows[index][2*index-2] = fraction_digits[index-1][2];
        step_rows[STEP_DIGITS] = {3'b000, value, 6'b000000, !step_negative};
        step_rows[STEP_DIGITS+1] = step_constant();
    end

    carry_save_tree #(
        .ROWS (STEP_ROWS),
        .WIDTH(26)
    ) u_step_tree (
        .rows (step_rows),
        .sum  (step_tree_sum),
        .carry(step_tree_carry)
    );

    logic signed [18:0] level_sum;
    logic signed [18:0] level_carry;
    logic               level_low_carry_next;
    logic               level_low_carry;

    assign level_low_carry_next = 1'(({1'b0, step_tree_sum[6:0]} + {1'b0, step_tree_carry[6:0]}) >> 7);

    always_ff @(posedge clk) begin
        if (load[5]) begin
            level_sum <= step_tree_sum[25:7];
            level_carry <= step_tree_carry[25:7];
            level_low_carry <= level_low_carry_next;
        end
    end

    // interpolation 2
    // A lane outside the band enters depth scaling with a profile of zero, so its height is
    // zero and its pixel is written back unchanged, also where the accumulator forwards a sum.
    logic signed [18:0] level_unclamped;
    logic [15:0]        level;

    assign level_unclamped = level_sum + level_carry + $signed({18'd0, level_low_carry});

    always_ff @(posedge clk) begin
        if (load[6]) begin
            if (!in_band[5] || level_unclamped < 0)
                level <= 16'h0000;
            else if (level_unclamped > 19'sd65535)
                level <= 16'hffff;
            else
                level <= level_unclamped[15:0];
        end
    end

    // scaling 1
    // The rows add up to p*depth + 2^15 - (p*depth < 0). The top digit completes its
    // negative multiple through the constant row, which also takes the rounding.
    localparam int SCALE_ROWS = 9;
    localparam logic [31:0] SCALE_CONSTANT = 32'h0000_8000 - 32'h0002_0000 - 32'h0008_0000
                                           - 32'h0020_0000 - 32'h0080_0000 - 32'h0200_0000
                                           - 32'h0800_0000 - 32'h2000_0000 - 32'h8000_0000;

    logic [SCALE_ROWS-1:0][31:0] scale_rows;
    logic [31:0]                 scale_tree_sum;
    logic [31:0]                 scale_tree_carry;

    always_comb begin
        for (int index = 0; index < 8; index++)
            scale_rows[index] = 32'(unsigned_multiple(level, {depth_negative[index], depth_single[index],
                                                             depth_double[index]})) << (2 * index);
        for (int index = 1; index < 8; index++)
            scale_rows[index][2*index-2] = depth_negative[index-1];
        if (!depth_negative[7])
            scale_rows[8] = SCALE_CONSTANT;
        else if (|level)
            scale_rows[8] = SCALE_CONSTANT + 32'h0000_3fff;
        else
            scale_rows[8] = SCALE_CONSTANT + 32'h0000_4000;
    end

    carry_save_tree #(
        .ROWS (SCALE_ROWS),
        .WIDTH(32)
    ) u_scale_tree (
        .rows (scale_rows),
        .sum  (scale_tree_sum),
        .carry(scale_tree_carry)
    );

    logic        height_low_carry_next;
    logic [15:0] height_sum;
    logic [15:0] height_carry;
    logic        height_low_carry;

    assign height_low_carry_next = 1'(({1'b0, scale_tree_sum[15:0]} + {1'b0, scale_tree_carry[15:0]}) >> 16);

    always_ff @(posedge clk) begin
        if (load[7]) begin
            height_sum <= scale_tree_sum[31:16];
            height_carry <= scale_tree_carry[31:16];
            height_low_carry <= height_low_carry_next;
        end
    end

    // scaling 2
    always_ff @(posedge clk) begin
        if (load[8])
            height <= height_sum + height_carry + {15'd0, height_low_carry};
    end

endmodule
