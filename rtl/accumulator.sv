module accumulator #(
    parameter  int LANES         = 8,
    parameter  int LATENCY_LIMIT = 15,
    localparam int GROUPS        = LANES / 4,
    localparam int COLUMNS       = (64 + LANES - 1) / LANES,
    localparam int COLUMN_BITS   = $clog2(COLUMNS)
) (
    input  logic                    clk,
    input  logic                    reset_n,

    // stage 7, read address
    input  logic                    s7_valid,
    input  logic                    s7_layer,
    input  logic                    s7_buffer,
    input  logic [4:0]              s7_row,
    input  logic [COLUMN_BITS-1:0]  s7_column,

    // stage 8
    input  logic                    s8_valid,
    input  logic                    s8_marker,
    input  logic                    s8_tile_end,
    input  logic                    s8_layer,
    input  logic                    s8_buffer,
    input  logic [4:0]              s8_row,
    input  logic [COLUMN_BITS-1:0]  s8_column,
    input  logic [LANES-1:0][15:0]      s8_height,

    // bank read
    output logic [GROUPS-1:0]                   read_valid,
    output logic [GROUPS-1:0][3:0]              read_bank,
    output logic [GROUPS-1:0][6:0]              read_address,
    input  logic [15:0][63:0]           bank_read_data,

    // bank write
    output logic [GROUPS-1:0]                   write_valid,
    output logic [GROUPS-1:0][3:0]              write_bank,
    output logic [GROUPS-1:0][6:0]              write_address,
    output logic [GROUPS-1:0][63:0]             write_data,

    output logic                    tile_written,
    output logic                    tile_written_buffer,
    output logic                    accumulator_busy
);

    localparam int TAG_BITS = 2 + 5 + COLUMN_BITS;

    // cycles from the issue register to stage 8, fixed by the lanes
    localparam int ISSUE_TO_STAGE_8 = 8;

    // Group g of column s holds the four pixels from x = LANES*s + 4g, which is
    // word chunk (LANES/4)*s + g of the row: bank chunk mod 4, address
    // 4*row + chunk div 4. A chunk past 15 lies beyond x = 63 and is not written.
    function automatic logic [4:0] chunk_of(input logic [COLUMN_BITS-1:0] column, input int group);
        return 5'(int'(column) * (LANES / 4) + group);
    endfunction

    function automatic logic [1:0] bank_of(input logic [COLUMN_BITS-1:0] column, input int group);
        return 2'(int'(column) * (LANES / 4) + group);
    endfunction

    function automatic logic [15:0] add_saturated(input logic [15:0] pixel, input logic [15:0] height);
        logic [16:0] sum;
        sum = {pixel[15], pixel} + {height[15], height};
        if (sum[16] != sum[15]) begin
            return sum[16] ? 16'h8000 : 16'h7fff;
        end
        return sum[15:0];
    endfunction

    logic                    s8_segment;
    logic [TAG_BITS-1:0]     s8_tag;
    logic                    match_9;
    logic                    match_10;
    logic                    match_11;

    logic                    s9_segment;
    logic                    s9_marker;
    logic                    s9_tile_end;
    logic [TAG_BITS-1:0]     s9_tag;
    logic [LANES-1:0][15:0]  s9_height;
    logic [GROUPS-1:0][63:0] s9_read_word;
    logic [3:0]              forward_select;
    logic [GROUPS-1:0][3:0][3:0][3:0] s9_select;
    logic [GROUPS-1:0][63:0] s9_sum;

    logic                    s10_segment;
    logic                    s10_marker;
    logic                    s10_tile_end;
    logic [TAG_BITS-1:0]     s10_tag;
    logic [GROUPS-1:0][63:0] s10_sum;

    logic                    s11_segment;
    logic                    s11_marker;
    logic                    s11_tile_end;
    logic [TAG_BITS-1:0]     s11_tag;
    logic [GROUPS-1:0][63:0] s11_sum;

    logic [GROUPS-1:0][63:0] s12_sum;

    // read request, stage 7
    for (genvar g = 0; g < GROUPS; g++) begin : g_read
        logic [4:0] chunk;
        assign chunk           = chunk_of(s7_column, g);
        assign read_valid[g]   = s7_valid && (chunk < 5'd16);
        assign read_bank[g]    = {s7_buffer, s7_layer, chunk[1:0]};
        assign read_address[g] = {s7_row, chunk[3:2]};
    end

    // forwarding compare, stage 8
    // Every word of a buffer and layer belongs to one row, column and group, so
    // the segment tag stands for the group's bank and address.
    assign s8_segment = s8_valid && !s8_marker;
    assign s8_tag     = {s8_buffer, s8_layer, s8_row, s8_column};
    assign match_9    = s9_segment && (s9_tag == s8_tag);
    assign match_10   = s10_segment && (s10_tag == s8_tag);
    assign match_11   = s11_segment && (s11_tag == s8_tag);

    // read data, forwarding selects and heights, stage 9
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s9_segment <= 1'b0;
            s9_marker  <= 1'b0;
        end else begin
            s9_segment <= s8_segment;
            s9_marker  <= s8_marker;
        end
    end

    always_ff @(posedge clk) begin
        s9_tile_end  <= s8_tile_end;
        s9_tag       <= s8_tag;
        s9_height    <= s8_height;
    end

    // one-hot {stage 12, stage 11, stage 10, read}, newest first
    assign forward_select[1] = match_9;
    assign forward_select[2] = !match_9 && match_10;
    assign forward_select[3] = !match_9 && !match_10 && match_11;
    assign forward_select[0] = !match_9 && !match_10 && !match_11;

    // The bank select is registered here from the stage-7 tag, once per pixel
    // field, so that it is settled and local when the macro data arrives.
    for (genvar g = 0; g < GROUPS; g++) begin : g_select
        for (genvar f = 0; f < 4; f++) begin : g_field
            logic                   read_buffer;
            logic                   read_layer;
            logic [COLUMN_BITS-1:0] read_column;
            logic [3:0]             bank_select;

            always_ff @(posedge clk) begin
                read_buffer <= s7_buffer;
                read_layer  <= s7_layer;
                read_column <= s7_column;
            end

            assign bank_select = {read_buffer, read_layer, bank_of(read_column, g)};

            always_ff @(posedge clk) begin
                s9_read_word[g][16*f +: 16] <= bank_read_data[bank_select][16*f +: 16];
            end
        end
    end

    // Newest match and saturating add, into the write data register. The
    // select is kept once per four bits, so that no copy needs a fan-out tree
    // ahead of the adder.
    for (genvar g = 0; g < GROUPS; g++) begin : g_add
        for (genvar f = 0; f < 4; f++) begin : g_field
            logic [15:0] base;

            for (genvar n = 0; n < 4; n++) begin : g_nibble
                always_ff @(posedge clk) begin
                    s9_select[g][f][n] <= forward_select;
                end

                assign base[4*n +: 4] = ({4{s9_select[g][f][n][0]}} & s9_read_word[g][16*f + 4*n +: 4])
                                      | ({4{s9_select[g][f][n][1]}} & s10_sum[g][16*f + 4*n +: 4])
                                      | ({4{s9_select[g][f][n][2]}} & s11_sum[g][16*f + 4*n +: 4])
                                      | ({4{s9_select[g][f][n][3]}} & s12_sum[g][16*f + 4*n +: 4]);
            end

            assign s9_sum[g][16*f +: 16] = add_saturated(base, s9_height[4*g + f]);
        end
    end

    // write data, stage 10
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s10_segment <= 1'b0;
            s10_marker  <= 1'b0;
        end else begin
            s10_segment <= s9_segment;
            s10_marker  <= s9_marker;
        end
    end

    always_ff @(posedge clk) begin
        s10_tile_end <= s9_tile_end;
        s10_tag      <= s9_tag;
        s10_sum      <= s9_sum;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_write
        logic [4:0] chunk;
        assign chunk            = chunk_of(s10_tag[COLUMN_BITS-1:0], g);
        assign write_valid[g]   = s10_segment && (chunk < 5'd16);
        assign write_bank[g]    = {s10_tag[TAG_BITS-1 -: 2], chunk[1:0]};
        assign write_address[g] = {s10_tag[COLUMN_BITS +: 5], chunk[3:2]};
        assign write_data[g]    = s10_sum[g];
    end

    // write history: the word written last and the one before it
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s11_segment <= 1'b0;
            s11_marker  <= 1'b0;
        end else begin
            s11_segment <= s10_segment;
            s11_marker  <= s10_marker;
        end
    end

    always_ff @(posedge clk) begin
        s11_tile_end <= s10_tile_end;
        s11_tag      <= s10_tag;
        s11_sum      <= s10_sum;
        s12_sum      <= s11_sum;
    end

    assign tile_written        = (s11_segment || s11_marker) && s11_tile_end;
    assign tile_written_buffer = s11_tag[TAG_BITS-1];

    assign accumulator_busy = s9_segment || s9_marker || s10_segment || s10_marker || s11_segment || s11_marker;

    // Latency bound. A free-running count dates each segment at stage 8. The
    // stages passed at the bank write include the issue register and the bank.
    logic [4:0] cycle_count;
    logic [4:0] s9_issue_cycle;
    logic [4:0] s10_issue_cycle;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cycle_count <= 5'd0;
        end else begin
            cycle_count <= cycle_count + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        s9_issue_cycle  <= cycle_count - 5'(ISSUE_TO_STAGE_8);
        s10_issue_cycle <= s9_issue_cycle;
    end

    always_ff @(posedge clk) begin
        if (reset_n && s10_segment) begin
            assert (int'(5'(cycle_count - s10_issue_cycle)) + 2 <= LATENCY_LIMIT)
                else $error("segment latency %0d stages exceeds %0d", int'(5'(cycle_count - s10_issue_cycle)) + 2, LATENCY_LIMIT);
        end
    end

endmodule
