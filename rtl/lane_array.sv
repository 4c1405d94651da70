module lane_array #(
    parameter int LANES = 8,
    localparam int COLUMNS = (64 + LANES - 1) / LANES,
    localparam int COLUMN_BITS = $clog2(COLUMNS)
) (
    input  logic                   clk,
    input  logic                   reset_n,

    // issue stage
    input  logic                   issue_valid,
    input  logic                   issue_marker,
    input  logic                   issue_first,
    input  logic                   issue_tile_end,
    input  logic                   issue_layer,
    input  logic                   issue_buffer,
    input  logic [4:0]             issue_row,
    input  logic [COLUMN_BITS-1:0] issue_column,
    input  logic [LANES-1:0]       issue_mask,
    input  logic [15:0]            bcast_nx,
    input  logic [15:0]            bcast_ny,
    input  logic [32:0]            bcast_offset,
    input  logic [15:0]            bcast_depth,
    input  logic [511:0]           table_row,

    // read address stage
    output logic                   s7_valid,
    output logic                   s7_layer,
    output logic                   s7_buffer,
    output logic [4:0]             s7_row,
    output logic [COLUMN_BITS-1:0] s7_column,

    // heights
    output logic                   s8_valid,
    output logic                   s8_marker,
    output logic                   s8_tile_end,
    output logic                   s8_layer,
    output logic                   s8_buffer,
    output logic [4:0]             s8_row,
    output logic [COLUMN_BITS-1:0] s8_column,
    output logic [LANES-1:0][15:0]            s8_height,

    output logic                   lanes_busy
);

    typedef struct packed {
        logic                   tile_end;
        logic                   layer;
        logic                   buffer;
        logic [4:0]             row;
        logic [COLUMN_BITS-1:0] column;
    } tag_t;

    // stage occupancy and tags
    logic [8:1] valid;
    logic [8:1] marker;
    logic [5:1] first;
    tag_t       tag [1:8];
    tag_t       issue_tag;

    assign issue_tag = '{tile_end: issue_tile_end, layer: issue_layer, buffer: issue_buffer,
                         row: issue_row, column: issue_column};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= '0;
            marker <= '0;
        end else begin
            valid <= {valid[7:1], issue_valid};
            marker <= {marker[7:1], issue_marker};
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid || issue_marker)
            tag[1] <= issue_tag;
        for (int stage = 2; stage <= 8; stage++) begin
            if (valid[stage-1] || marker[stage-1])
                tag[stage] <= tag[stage-1];
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid)
            first[1] <= issue_first;
        for (int stage = 2; stage <= 5; stage++) begin
            if (valid[stage-1])
                first[stage] <= first[stage-1];
        end
    end

    // staged broadcast registers
    // The row and the first depth copy load as the first segment enters the clamp stage,
    // and the depth of the scaling stage as it enters interpolation 2. That last copy holds
    // the radix-4 digits {negative, single, double} that the lanes' multipliers take.
    logic [511:0] clamp_table_row;
    logic [15:0]  clamp_depth;
    logic [7:0]   scale_depth_negative;
    logic [7:0]   scale_depth_single;
    logic [7:0]   scale_depth_double;
    logic [16:0]  depth_bits;

    assign depth_bits = {clamp_depth, 1'b0};

    always_ff @(posedge clk) begin
        if (valid[2] && first[2]) begin
            clamp_table_row <= table_row;
            clamp_depth <= bcast_depth;
        end
        if (valid[5] && first[5]) begin
            for (int index = 0; index < 8; index++) begin
                scale_depth_negative[index] <= depth_bits[2*index+2];
                scale_depth_single[index] <= depth_bits[2*index+1] ^ depth_bits[2*index];
                scale_depth_double[index] <= (depth_bits[2*index+2] & ~depth_bits[2*index+1] & ~depth_bits[2*index])
                                           | (~depth_bits[2*index+2] & depth_bits[2*index+1] & depth_bits[2*index]);
            end
        end
    end

    // lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        pixel_lane #(
            .LANES(LANES),
            .LANE (lane)
        ) u_lane (
            .clk           (clk),
            .load          ({valid[7:1], issue_valid}),
            .row           (issue_row),
            .column        (issue_column),
            .band          (issue_mask[lane]),
            .nx            (bcast_nx),
            .ny            (bcast_ny),
            .offset        (bcast_offset),
            .table_row     (clamp_table_row),
            .depth_negative(scale_depth_negative),
            .depth_single  (scale_depth_single),
            .depth_double  (scale_depth_double),
            .height        (s8_height[lane])
        );
    end

    // outputs
    assign s7_valid = valid[7];
    assign s7_layer = tag[7].layer;
    assign s7_buffer = tag[7].buffer;
    assign s7_row = tag[7].row;
    assign s7_column = tag[7].column;

    assign s8_valid = valid[8];
    assign s8_marker = marker[8];
    assign s8_tile_end = tag[8].tile_end;
    assign s8_layer = tag[8].layer;
    assign s8_buffer = tag[8].buffer;
    assign s8_row = tag[8].row;
    assign s8_column = tag[8].column;

    assign lanes_busy = issue_valid || issue_marker || |valid || |marker;

    // A marker is no segment, and the staged broadcast registers rely on first segments
    // being at least four cycles apart.
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!(issue_valid && issue_marker));
            assert (!(issue_valid && issue_first && |(valid[3:1] & first[3:1])));
        end
    end

endmodule
