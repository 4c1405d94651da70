module edge_ingest #(
  parameter  int LANES       = 8,
  localparam int COLUMNS     = (64 + LANES - 1) / LANES,
  localparam int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic                   clk_free,
  input  logic                   clk,
  input  logic                   reset_n,

  // edge stream, bits 127:110 reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           edge_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   edge_tlast,
  input  logic                   edge_tvalid,
  input  logic                   edge_tready,
  output logic                   skid_ready,
  output logic                   edge_accepted,

  // edge descriptor
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic signed [15:0]     desc_nx,
  output logic signed [15:0]     desc_ny,
  output logic signed [32:0]     desc_offset,
  output logic [15:0]            desc_depth,
  output logic [5:0]             desc_angle,
  output logic                   desc_layer,
  output logic                   desc_tile_last,
  output logic                   desc_empty,
  output logic [4:0]             desc_row_first,
  output logic [4:0]             desc_row_last,
  output logic [COLUMN_BITS-1:0] desc_column_first,
  output logic [COLUMN_BITS-1:0] desc_column_last,
  output logic [5:0]             desc_pixel_first,
  output logic [5:0]             desc_pixel_last,

  output logic                   ingest_busy
);
  localparam int RECORD_BITS     = 111;
  localparam int FIELD_BITS      = 24;
  localparam int BAND_BITS       = 23 + 2 * COLUMN_BITS;
  localparam int DESCRIPTOR_BITS = 65 + BAND_BITS + FIELD_BITS;

  // skid buffer, free-running clock
  logic [RECORD_BITS-1:0] skid_data;
  logic                   skid_valid;
  logic                   fifo_ready;

  edge_skid #(
    .WIDTH (RECORD_BITS)
  ) u_skid (
    .clk       (clk_free),
    .reset_n   (reset_n),
    .in_valid  (edge_tvalid && edge_tready),
    .in_ready  (skid_ready),
    .in_data   ({edge_tlast, edge_tdata[109:0]}),
    .out_valid (skid_valid),
    .out_ready (fifo_ready),
    .out_data  (skid_data)
  );

  always_ff @(posedge clk_free) begin
    if (!reset_n) begin
      edge_accepted <= 1'b0;
    end else begin
      edge_accepted <= edge_tvalid && edge_tready;
    end
  end

  // fifo, gated clock from here on
  logic [RECORD_BITS-1:0] record;
  logic                   record_valid;
  logic [15:0]            tick;

  edge_fifo #(
    .WIDTH (RECORD_BITS),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (skid_valid),
    .in_ready  (fifo_ready),
    .in_data   (skid_data),
    .out_valid (record_valid),
    .out_ready (tick[1]),
    .out_data  (record)
  );

  // schedule
  // An edge starts in phase 0 from the fifo head, which is popped in cycle 1 of its
  // schedule, and the descriptor is written in cycle 15. group_valid[k] marks an edge
  // in cycles 4k-3 to 4k. Everything holds in phase 3 while a finished edge finds the
  // descriptor buffer full, which depends on registers alone.
  logic [3:0] phase;
  logic [4:1] group_valid;
  logic       step;
  logic       descriptor_room;

  assign step = !(phase[3] && group_valid[4] && !descriptor_room);

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tick[t] = step && phase[t % 4] && (t == 0 ? record_valid : group_valid[(t + 3) / 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase       <= 4'b0001;
      group_valid <= '0;
    end else if (step) begin
      phase <= {phase[2:0], phase[3]};
      if (phase[0]) begin
        group_valid <= {group_valid[3:1], record_valid};
      end else if (tick[15]) begin
        group_valid[4] <= 1'b0;
      end
    end
  end

  // record fields, tile_last in bit 110
  logic signed [15:0] x0, y0, x1, y1;
  logic [22:0]           band;
  logic [FIELD_BITS-1:0] fields;

  assign x0     = record[15:0];
  assign y0     = record[31:16];
  assign x1     = record[47:32];
  assign y1     = record[63:48];
  assign band   = record[109:87];
  assign fields = {record[79:64], record[85:80], record[86], record[110]};

  // influence band, cycles 0 and 1
  logic [FIELD_BITS-1:0]  band_fields;
  logic [4:0]             row_first, row_last;
  logic [COLUMN_BITS-1:0] column_first, column_last;
  logic [5:0]             pixel_first, pixel_last;
  logic                   empty;

  edge_band #(
    .LANES       (LANES),
    .COLUMN_BITS (COLUMN_BITS),
    .TAG_BITS    (FIELD_BITS)
  ) u_band (
    .clk          (clk),
    .load_box     (tick[0]),
    .load_band    (tick[1]),
    .x0           (x0),
    .y0           (y0),
    .x1           (x1),
    .y1           (y1),
    .band         (band),
    .tag_in       (fields),
    .row_first    (row_first),
    .row_last     (row_last),
    .column_first (column_first),
    .column_last  (column_last),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last),
    .empty        (empty),
    .tag_out      (band_fields)
  );

  // normal and offset, cycles 0 to 15
  logic signed [15:0]              nx, ny;
  logic signed [32:0]              offset;
  logic [BAND_BITS+FIELD_BITS-1:0] descriptor_tag;

  edge_normal #(
    .TAG_BITS (BAND_BITS + FIELD_BITS)
  ) u_normal (
    .clk     (clk),
    .tick    (tick[14:0]),
    .x0      (x0),
    .y0      (y0),
    .x1      (x1),
    .y1      (y1),
    .tag_in  ({row_first, row_last, column_first, column_last, pixel_first, pixel_last, empty, band_fields}),
    .nx      (nx),
    .ny      (ny),
    .offset  (offset),
    .tag_out (descriptor_tag)
  );

  // descriptor, written in cycle 15 into a two-entry buffer
  logic [DESCRIPTOR_BITS-1:0] descriptor;

  edge_skid #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_descriptor (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (tick[15]),
    .in_ready  (descriptor_room),
    .in_data   ({nx, ny, offset, descriptor_tag}),
    .out_valid (desc_valid),
    .out_ready (desc_ready),
    .out_data  (descriptor)
  );

  assign {desc_nx, desc_ny, desc_offset, desc_row_first, desc_row_last, desc_column_first,
          desc_column_last, desc_pixel_first, desc_pixel_last, desc_empty, desc_depth, desc_angle, desc_layer, desc_tile_last} = descriptor;

  assign ingest_busy = skid_valid || record_valid || group_valid != '0 || desc_valid;
endmodule
