module segment_sequencer #(
    parameter int LANES       = 8,
    parameter int COLUMN_BITS = 3
) (
    input  logic                   clk,
    input  logic                   reset_n,

    // edge descriptor from the ingest
    input  logic                   desc_valid,
    output logic                   desc_ready,
    input  logic [15:0]            desc_nx,
    input  logic [15:0]            desc_ny,
    input  logic [32:0]            desc_offset,
    input  logic [15:0]            desc_depth,
    input  logic                   desc_layer,
    input  logic                   desc_tile_last,
    input  logic                   desc_empty,
    input  logic [4:0]             desc_row_first,
    input  logic [4:0]             desc_row_last,
    input  logic [COLUMN_BITS-1:0] desc_column_first,
    input  logic [COLUMN_BITS-1:0] desc_column_last,
    input  logic [5:0]             desc_pixel_first,
    input  logic [5:0]             desc_pixel_last,

    // table row of the head descriptor can meet its first segment at the clamp stage
    input  logic                   row_ready,

    // issue stage
    output logic                   issue_valid,
    output logic                   issue_marker,
    output logic                   issue_first,
    output logic                   issue_tile_end,
    output logic                   issue_layer,
    output logic                   issue_buffer,
    output logic [4:0]             issue_row,
    output logic [COLUMN_BITS-1:0] issue_column,
    output logic [LANES-1:0]       issue_mask,

    // broadcast set of the issue stage
    output logic [15:0]            bcast_nx,
    output logic [15:0]            bcast_ny,
    output logic [32:0]            bcast_offset,
    output logic [15:0]            bcast_depth,

    // buffer hand-over
    input  logic                   tile_written,
    input  logic                   tile_written_buffer,
    input  logic                   drain_finished,
    output logic                   drain_start,
    output logic                   drain_buffer,
    output logic [1:0]             buffer0_state,
    output logic [1:0]             buffer1_state,

    output logic                   sequencer_busy,
    output logic                   buffers_pending
);

    localparam logic [1:0] BUFFER_CLEAR     = 2'd0;
    localparam logic [1:0] BUFFER_RENDERING = 2'd1;
    localparam logic [1:0] BUFFER_FULL      = 2'd2;
    localparam logic [1:0] BUFFER_DRAINING  = 2'd3;

    // band walk of the current edge
    logic                   walk_active;
    logic [4:0]             walk_row;
    logic [COLUMN_BITS-1:0] walk_column;
    logic [4:0]             walk_row_last;
    logic [COLUMN_BITS-1:0] walk_column_first;
    logic [COLUMN_BITS-1:0] walk_column_last;
    logic [5:0]             walk_pixel_first;
    logic [5:0]             walk_pixel_last;
    logic                   walk_layer;
    logic                   walk_tile_last;

    // tile and buffer bookkeeping
    logic [1:0][1:0]        state;
    logic                   tile_open;
    logic                   render_buffer;
    logic                   drain_next;

    logic                   walk_last;
    logic                   head_is_drop;
    logic                   head_is_marker;
    logic                   head_single;
    logic                   tile_buffer_free;
    logic                   start_marker;
    logic                   start_edge;
    logic                   issue_slot;
    logic                   slot_tile_end;
    logic                   slot_tile_start;

    assign walk_last = (walk_row == walk_row_last) && (walk_column == walk_column_last);

    assign head_is_drop   = desc_valid && desc_empty && !desc_tile_last;
    assign head_is_marker = desc_valid && desc_empty && desc_tile_last;
    assign head_single    = (desc_row_first == desc_row_last) && (desc_column_first == desc_column_last);

    // a tile's first issue waits until its buffer has drained and been zeroed
    assign tile_buffer_free = tile_open || (state[render_buffer] == BUFFER_CLEAR);

    assign start_marker = !walk_active && head_is_marker && tile_buffer_free;
    assign start_edge   = !walk_active && desc_valid && !desc_empty && row_ready && tile_buffer_free;

    assign desc_ready = !walk_active && (head_is_drop || start_marker || start_edge);

    assign issue_slot      = walk_active || start_marker || start_edge;
    assign slot_tile_end   = walk_active ? (walk_last && walk_tile_last) : (start_marker || (start_edge && head_single && desc_tile_last));
    assign slot_tile_start = issue_slot && !tile_open;

    // lane mask of the slot: band pixels only
    logic [COLUMN_BITS-1:0] slot_column;
    logic [5:0]             slot_pixel_first;
    logic [5:0]             slot_pixel_last;
    logic [LANES-1:0]       slot_mask;

    assign slot_column      = walk_active ? walk_column : desc_column_first;
    assign slot_pixel_first = walk_active ? walk_pixel_first : desc_pixel_first;
    assign slot_pixel_last  = walk_active ? walk_pixel_last : desc_pixel_last;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            slot_mask[lane] = 7'(LANES * int'(slot_column) + lane) >= {1'b0, slot_pixel_first}
                           && 7'(LANES * int'(slot_column) + lane) <= {1'b0, slot_pixel_last};
        end
    end

    // issue register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_valid    <= 1'b0;
            issue_marker   <= 1'b0;
            issue_first    <= 1'b0;
            issue_tile_end <= 1'b0;
        end else begin
            issue_valid    <= walk_active || start_edge;
            issue_marker   <= start_marker;
            issue_first    <= start_edge;
            issue_tile_end <= slot_tile_end;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_slot) begin
            issue_buffer <= render_buffer;
            issue_column <= slot_column;
            issue_mask   <= slot_mask;
            if (walk_active) begin
                issue_layer <= walk_layer;
                issue_row   <= walk_row;
            end else begin
                issue_layer <= desc_layer;
                issue_row   <= desc_row_first;
            end
        end
    end

    // issue-stage broadcast registers
    always_ff @(posedge clk) begin
        if (start_edge) begin
            bcast_nx     <= desc_nx;
            bcast_ny     <= desc_ny;
            bcast_offset <= desc_offset;
            bcast_depth  <= desc_depth;
        end
    end

    // band walk, row by row
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_active <= 1'b0;
        end else if (walk_active) begin
            if (walk_last) begin
                walk_active <= 1'b0;
            end
        end else if (start_edge) begin
            walk_active <= !head_single;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_active) begin
            if (walk_column == walk_column_last) begin
                walk_column <= walk_column_first;
                walk_row    <= walk_row + 5'd1;
            end else begin
                walk_column <= walk_column + 1'b1;
            end
        end else if (start_edge) begin
            walk_layer        <= desc_layer;
            walk_tile_last    <= desc_tile_last;
            walk_row_last     <= desc_row_last;
            walk_column_first <= desc_column_first;
            walk_column_last  <= desc_column_last;
            walk_pixel_first  <= desc_pixel_first;
            walk_pixel_last   <= desc_pixel_last;
            if (desc_column_first == desc_column_last) begin
                walk_column <= desc_column_first;
                walk_row    <= desc_row_first + 5'd1;
            end else begin
                walk_column <= desc_column_first + 1'b1;
                walk_row    <= desc_row_first;
            end
        end
    end

    // tile ownership of the two buffers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tile_open     <= 1'b0;
            render_buffer <= 1'b0;
        end else if (issue_slot) begin
            if (slot_tile_end) begin
                tile_open     <= 1'b0;
                render_buffer <= !render_buffer;
            end else begin
                tile_open <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drain_next <= 1'b0;
        end else if (drain_finished) begin
            drain_next <= !drain_next;
        end
    end

    assign drain_start  = (state[drain_next] == BUFFER_FULL);
    assign drain_buffer = drain_next;

    for (genvar b = 0; b < 2; b++) begin : g_buffer_state
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                state[b] <= BUFFER_CLEAR;
            end else if (slot_tile_start && (render_buffer == b)) begin
                state[b] <= BUFFER_RENDERING;
            end else if (tile_written && (tile_written_buffer == b)) begin
                state[b] <= BUFFER_FULL;
            end else if (drain_start && (drain_next == b)) begin
                state[b] <= BUFFER_DRAINING;
            end else if (drain_finished && (drain_next == b)) begin
                state[b] <= BUFFER_CLEAR;
            end
        end
    end

    assign buffer0_state = state[0];
    assign buffer1_state = state[1];

    assign sequencer_busy  = walk_active || issue_valid || issue_marker;
    assign buffers_pending = (state[0] == BUFFER_FULL) || (state[0] == BUFFER_DRAINING)
                          || (state[1] == BUFFER_FULL) || (state[1] == BUFFER_DRAINING);

endmodule
