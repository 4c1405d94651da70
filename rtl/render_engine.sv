module render_engine #(
    parameter int LANES = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [127:0] edge_tdata,
    input  logic         edge_tvalid,
    input  logic         edge_tlast,
    output logic         edge_tready,

    output logic [255:0] tile_tdata,
    output logic         tile_tvalid,
    output logic         tile_tlast,
    output logic         tile_tuser,
    input  logic         tile_tready,

    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_data,
    input  logic [2:0]   ring_node_id,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int GROUPS      = LANES / 4;
    localparam int COLUMNS     = (64 + LANES - 1) / LANES;
    localparam int COLUMN_BITS = $clog2(COLUMNS);

    // resets
    logic core_reset_n;
    logic ring_reset_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_ring_reset (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_reset_n)
    );

    // root clock gate
    logic engine_enable;
    logic enable_q;
    logic gated_clk;

    logic ingest_busy;
    logic sequencer_busy;
    logic buffers_pending;
    logic table_busy;
    logic lanes_busy;
    logic accumulator_busy;
    logic drain_busy;
    logic clear_busy;
    logic ring_request_pending;

    assign engine_enable = edge_tvalid || ingest_busy || sequencer_busy || table_busy || lanes_busy
                        || accumulator_busy || buffers_pending || drain_busy || clear_busy
                        || ring_request_pending;

    // the enable flop sits on the free-running branch; reset opens the gate so gated flops see it
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            enable_q <= 1'b1;
        end else begin
            enable_q <= engine_enable;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // edge ingest
    logic                   skid_ready;
    logic                   edge_accepted;
    logic                   desc_valid;
    logic                   desc_ready;
    logic [15:0]            desc_nx;
    logic [15:0]            desc_ny;
    logic [32:0]            desc_offset;
    logic [15:0]            desc_depth;
    logic [5:0]             desc_angle;
    logic                   desc_layer;
    logic                   desc_tile_last;
    logic                   desc_empty;
    logic [4:0]             desc_row_first;
    logic [4:0]             desc_row_last;
    logic [COLUMN_BITS-1:0] desc_column_first;
    logic [COLUMN_BITS-1:0] desc_column_last;
    logic [5:0]             desc_pixel_first;
    logic [5:0]             desc_pixel_last;

    assign edge_tready = skid_ready && enable_q && core_reset_n && !clear_busy;

    edge_ingest #(
        .LANES (LANES)
    ) u_ingest (
        .clk_free          (clk),
        .clk               (gated_clk),
        .reset_n           (core_reset_n),
        .edge_tdata        (edge_tdata),
        .edge_tvalid       (edge_tvalid),
        .edge_tready       (edge_tready),
        .edge_tlast        (edge_tlast),
        .skid_ready        (skid_ready),
        .edge_accepted     (edge_accepted),
        .ingest_busy       (ingest_busy),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_nx           (desc_nx),
        .desc_ny           (desc_ny),
        .desc_offset       (desc_offset),
        .desc_depth        (desc_depth),
        .desc_angle        (desc_angle),
        .desc_layer        (desc_layer),
        .desc_tile_last    (desc_tile_last),
        .desc_empty        (desc_empty),
        .desc_row_first    (desc_row_first),
        .desc_row_last     (desc_row_last),
        .desc_column_first (desc_column_first),
        .desc_column_last  (desc_column_last),
        .desc_pixel_first  (desc_pixel_first),
        .desc_pixel_last   (desc_pixel_last)
    );

    // sequencer and table store
    logic                   row_ready;
    logic [511:0]           table_row;
    logic                   issue_valid;
    logic                   issue_marker;
    logic                   issue_first;
    logic                   issue_tile_end;
    logic                   issue_layer;
    logic                   issue_buffer;
    logic [4:0]             issue_row;
    logic [COLUMN_BITS-1:0] issue_column;
    logic [LANES-1:0]       issue_mask;
    logic [15:0]            bcast_nx;
    logic [15:0]            bcast_ny;
    logic [32:0]            bcast_offset;
    logic [15:0]            bcast_depth;
    logic                   tile_written;
    logic                   tile_written_buffer;
    logic                   drain_finished;
    logic                   drain_start;
    logic                   drain_buffer;
    logic [1:0]             buffer0_state;
    logic [1:0]             buffer1_state;

    segment_sequencer #(
        .LANES       (LANES),
        .COLUMN_BITS (COLUMN_BITS)
    ) u_sequencer (
        .clk                 (gated_clk),
        .reset_n             (core_reset_n),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_nx             (desc_nx),
        .desc_ny             (desc_ny),
        .desc_offset         (desc_offset),
        .desc_depth          (desc_depth),
        .desc_layer          (desc_layer),
        .desc_tile_last      (desc_tile_last),
        .desc_empty          (desc_empty),
        .desc_row_first      (desc_row_first),
        .desc_row_last       (desc_row_last),
        .desc_column_first   (desc_column_first),
        .desc_column_last    (desc_column_last),
        .desc_pixel_first    (desc_pixel_first),
        .desc_pixel_last     (desc_pixel_last),
        .row_ready           (row_ready),
        .issue_valid         (issue_valid),
        .issue_marker        (issue_marker),
        .issue_first         (issue_first),
        .issue_tile_end      (issue_tile_end),
        .issue_layer         (issue_layer),
        .issue_buffer        (issue_buffer),
        .issue_row           (issue_row),
        .issue_column        (issue_column),
        .issue_mask          (issue_mask),
        .bcast_nx            (bcast_nx),
        .bcast_ny            (bcast_ny),
        .bcast_offset        (bcast_offset),
        .bcast_depth         (bcast_depth),
        .tile_written        (tile_written),
        .tile_written_buffer (tile_written_buffer),
        .drain_finished      (drain_finished),
        .drain_start         (drain_start),
        .drain_buffer        (drain_buffer),
        .buffer0_state       (buffer0_state),
        .buffer1_state       (buffer1_state),
        .sequencer_busy      (sequencer_busy),
        .buffers_pending     (buffers_pending)
    );

    logic         engine_idle;
    logic         table_commit_valid;
    logic [5:0]   table_commit_angle;
    logic [511:0] table_commit_row;
    logic         table_commit_done;
    logic         table_commit_refused;

    assign engine_idle = !ingest_busy && !sequencer_busy && !lanes_busy && !accumulator_busy;

    table_store u_table (
        .clk                  (gated_clk),
        .reset_n              (core_reset_n),
        .desc_valid           (desc_valid),
        .desc_empty           (desc_empty),
        .desc_angle           (desc_angle),
        .desc_taken           (desc_valid && desc_ready),
        .row_ready            (row_ready),
        .table_row            (table_row),
        .engine_idle          (engine_idle),
        .table_commit_valid   (table_commit_valid),
        .table_commit_angle   (table_commit_angle),
        .table_commit_row     (table_commit_row),
        .table_commit_done    (table_commit_done),
        .table_commit_refused (table_commit_refused),
        .table_busy           (table_busy)
    );

    // pixel lanes
    logic                   s7_valid;
    logic                   s7_layer;
    logic                   s7_buffer;
    logic [4:0]             s7_row;
    logic [COLUMN_BITS-1:0] s7_column;
    logic                   s8_valid;
    logic                   s8_marker;
    logic                   s8_tile_end;
    logic                   s8_layer;
    logic                   s8_buffer;
    logic [4:0]             s8_row;
    logic [COLUMN_BITS-1:0] s8_column;
    logic [LANES-1:0][15:0] s8_height;

    lane_array #(
        .LANES (LANES)
    ) u_lanes (
        .clk            (gated_clk),
        .reset_n        (core_reset_n),
        .issue_valid    (issue_valid),
        .issue_marker   (issue_marker),
        .issue_first    (issue_first),
        .issue_tile_end (issue_tile_end),
        .issue_layer    (issue_layer),
        .issue_buffer   (issue_buffer),
        .issue_row      (issue_row),
        .issue_column   (issue_column),
        .issue_mask     (issue_mask),
        .bcast_nx       (bcast_nx),
        .bcast_ny       (bcast_ny),
        .bcast_offset   (bcast_offset),
        .bcast_depth    (bcast_depth),
        .table_row      (table_row),
        .s7_valid       (s7_valid),
        .s7_layer       (s7_layer),
        .s7_buffer      (s7_buffer),
        .s7_row         (s7_row),
        .s7_column      (s7_column),
        .s8_valid       (s8_valid),
        .s8_marker      (s8_marker),
        .s8_tile_end    (s8_tile_end),
        .s8_layer       (s8_layer),
        .s8_buffer      (s8_buffer),
        .s8_row         (s8_row),
        .s8_column      (s8_column),
        .s8_height      (s8_height),
        .lanes_busy     (lanes_busy)
    );

    // accumulator and tile buffers
    logic [GROUPS-1:0]       read_valid;
    logic [GROUPS-1:0][3:0]  read_bank;
    logic [GROUPS-1:0][6:0]  read_address;
    logic [GROUPS-1:0]       write_valid;
    logic [GROUPS-1:0][3:0]  write_bank;
    logic [GROUPS-1:0][6:0]  write_address;
    logic [GROUPS-1:0][63:0] write_data;
    logic [15:0][63:0]       bank_read_data;

    accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clk                 (gated_clk),
        .reset_n             (core_reset_n),
        .s7_valid            (s7_valid),
        .s7_layer            (s7_layer),
        .s7_buffer           (s7_buffer),
        .s7_row              (s7_row),
        .s7_column           (s7_column),
        .s8_valid            (s8_valid),
        .s8_marker           (s8_marker),
        .s8_tile_end         (s8_tile_end),
        .s8_layer            (s8_layer),
        .s8_buffer           (s8_buffer),
        .s8_row              (s8_row),
        .s8_column           (s8_column),
        .s8_height           (s8_height),
        .read_valid          (read_valid),
        .read_bank           (read_bank),
        .read_address        (read_address),
        .bank_read_data      (bank_read_data),
        .write_valid         (write_valid),
        .write_bank          (write_bank),
        .write_address       (write_address),
        .write_data          (write_data),
        .tile_written        (tile_written),
        .tile_written_buffer (tile_written_buffer),
        .accumulator_busy    (accumulator_busy)
    );

    logic       drain_read_valid;
    logic       drain_read_buffer;
    logic       drain_read_layer;
    logic [6:0] drain_read_address;
    logic       drain_zero_valid;
    logic       drain_zero_buffer;
    logic       drain_zero_layer;
    logic [6:0] drain_zero_address;

    tile_buffers #(
        .GROUPS (GROUPS)
    ) u_buffers (
        .clk                (gated_clk),
        .reset_n            (core_reset_n),
        .read_valid         (read_valid),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_address      (write_address),
        .write_data         (write_data),
        .drain_read_valid   (drain_read_valid),
        .drain_read_buffer  (drain_read_buffer),
        .drain_read_layer   (drain_read_layer),
        .drain_read_address (drain_read_address),
        .drain_zero_valid   (drain_zero_valid),
        .drain_zero_buffer  (drain_zero_buffer),
        .drain_zero_layer   (drain_zero_layer),
        .drain_zero_address (drain_zero_address),
        .bank_read_data     (bank_read_data),
        .clear_busy         (clear_busy)
    );

    // drain
    logic tile_sent;
    logic drain_tvalid;

    tile_drain u_drain (
        .clk                (gated_clk),
        .reset_n            (core_reset_n),
        .drain_start        (drain_start),
        .drain_buffer       (drain_buffer),
        .drain_read_valid   (drain_read_valid),
        .drain_read_buffer  (drain_read_buffer),
        .drain_read_layer   (drain_read_layer),
        .drain_read_address (drain_read_address),
        .drain_zero_valid   (drain_zero_valid),
        .drain_zero_buffer  (drain_zero_buffer),
        .drain_zero_layer   (drain_zero_layer),
        .drain_zero_address (drain_zero_address),
        .bank_read_data     (bank_read_data),
        .tile_tdata         (tile_tdata),
        .tile_tvalid        (drain_tvalid),
        .tile_tlast         (tile_tlast),
        .tile_tuser         (tile_tuser),
        .tile_tready        (tile_tready),
        .drain_finished     (drain_finished),
        .tile_sent          (tile_sent),
        .drain_busy         (drain_busy)
    );

    assign tile_tvalid = drain_tvalid && core_reset_n;

    // ring node, crossing and core registers
    logic         launch;
    logic         launch_write;
    logic [5:0]   launch_address;
    logic [31:0]  launch_data;
    logic         crossing_quiet;
    logic         core_ready_synced;
    logic         reply_pending;
    logic         reply_taken;
    logic         reply_write;
    logic [5:0]   reply_address;
    logic [1:0]   reply_status;
    logic [31:0]  reply_data;
    logic [511:0] table_stage_row;
    logic         node_out_valid;

    ring_node u_node (
        .clk               (ring_clk),
        .reset_n           (ring_reset_n),
        .ring_node_id      (ring_node_id),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (node_out_valid),
        .ring_out_data     (ring_out_data),
        .launch            (launch),
        .launch_write      (launch_write),
        .launch_address    (launch_address),
        .launch_data       (launch_data),
        .crossing_quiet    (crossing_quiet),
        .core_ready_synced (core_ready_synced),
        .reply_pending     (reply_pending),
        .reply_taken       (reply_taken),
        .reply_write       (reply_write),
        .reply_address     (reply_address),
        .reply_status      (reply_status),
        .reply_data        (reply_data),
        .table_stage_row   (table_stage_row)
    );

    assign ring_out_valid = node_out_valid && ring_reset_n;

    logic        core_request;
    logic        core_request_write;
    logic [5:0]  core_request_address;
    logic [31:0] core_request_data;
    logic        core_reply;
    logic [1:0]  core_reply_status;
    logic [31:0] core_reply_data;

    ring_crossing u_crossing (
        .ring_clk             (ring_clk),
        .ring_reset_n         (ring_reset_n),
        .launch               (launch),
        .launch_write         (launch_write),
        .launch_address       (launch_address),
        .launch_data          (launch_data),
        .crossing_quiet       (crossing_quiet),
        .core_ready_synced    (core_ready_synced),
        .reply_pending        (reply_pending),
        .reply_taken          (reply_taken),
        .reply_write          (reply_write),
        .reply_address        (reply_address),
        .reply_status         (reply_status),
        .reply_data           (reply_data),
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .clear_busy           (clear_busy),
        .core_request         (core_request),
        .core_request_write   (core_request_write),
        .core_request_address (core_request_address),
        .core_request_data    (core_request_data),
        .core_reply           (core_reply),
        .core_reply_status    (core_reply_status),
        .core_reply_data      (core_reply_data)
    );

    logic engine_busy;

    assign engine_busy = ingest_busy || sequencer_busy || lanes_busy || accumulator_busy || buffers_pending || drain_busy;

    core_registers u_registers (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .core_request         (core_request),
        .core_request_write   (core_request_write),
        .core_request_address (core_request_address),
        .core_request_data    (core_request_data),
        .core_reply           (core_reply),
        .core_reply_status    (core_reply_status),
        .core_reply_data      (core_reply_data),
        .ring_request_pending (ring_request_pending),
        .busy                 (engine_busy),
        .clear_busy           (clear_busy),
        .buffer0_state        (buffer0_state),
        .buffer1_state        (buffer1_state),
        .segment_issued       (issue_valid),
        .edge_accepted        (edge_accepted),
        .tile_sent            (tile_sent),
        .table_stage_row      (table_stage_row),
        .table_commit_valid   (table_commit_valid),
        .table_commit_angle   (table_commit_angle),
        .table_commit_row     (table_commit_row),
        .table_commit_done    (table_commit_done),
        .table_commit_refused (table_commit_refused)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
