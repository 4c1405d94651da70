module edge_band #(
  parameter int LANES       = 8,
  parameter int COLUMN_BITS = 3,
  parameter int TAG_BITS    = 1
) (
  input  logic                   clk,
  input  logic                   load_box,
  input  logic                   load_band,

  input  logic signed [15:0]     x0,
  input  logic signed [15:0]     y0,
  input  logic signed [15:0]     x1,
  input  logic signed [15:0]     y1,
  input  logic [TAG_BITS-1:0]    tag_in,

  output logic [4:0]             row_first,
  output logic [4:0]             row_last,
  output logic [COLUMN_BITS-1:0] column_first,
  output logic [COLUMN_BITS-1:0] column_last,
  output logic                   empty,
  output logic [TAG_BITS-1:0]    tag_out
);
  // 2048 - 127 and 2048 - 128
  localparam logic signed [16:0] LOW_MARGIN  = 17'sd1921;
  localparam logic signed [16:0] HIGH_MARGIN = 17'sd1920;

  // order of the corners, one cycle ahead of the band while the record stays put
  logic x_swapped, y_swapped, zero_length;

  always_ff @(posedge clk) begin
    if (load_box) begin
      x_swapped   <= x1 < x0;
      y_swapped   <= y1 < y0;
      zero_length <= x0 == x1 && y0 == y1;
    end
  end

  // bounding box
  logic signed [15:0] x_low, x_high, y_low, y_high;

  assign x_low  = x_swapped ? x1 : x0;
  assign x_high = x_swapped ? x0 : x1;
  assign y_low  = y_swapped ? y1 : y0;
  assign y_high = y_swapped ? y0 : y1;

  // pixels whose centres lie in the grown box, before clipping
  logic signed [16:0] column_low_sum, column_high_sum, row_low_sum, row_high_sum;
  logic signed [8:0]  column_low, column_high, row_low, row_high;

  assign column_low_sum  = 17'(x_low) - LOW_MARGIN;
  assign column_high_sum = 17'(x_high) + HIGH_MARGIN;
  assign row_low_sum     = 17'(y_low) - LOW_MARGIN;
  assign row_high_sum    = 17'(y_high) + HIGH_MARGIN;
  assign column_low      = 9'(column_low_sum >>> 8);
  assign column_high     = 9'(column_high_sum >>> 8);
  assign row_low         = 9'(row_low_sum >>> 8);
  assign row_high        = 9'(row_high_sum >>> 8);

  // clipping
  // Before clipping the last pixel is at least 15 past the first, so the clipped band
  // is empty exactly when it starts past the far side of the tile or ends before the near side.
  logic [5:0] pixel_first, pixel_last;
  logic [4:0] line_first, line_last;
  logic       misses;

  assign pixel_first = column_low < 0 ? 6'd0 : column_low[5:0];
  assign pixel_last  = column_high > 9'sd63 ? 6'd63 : column_high[5:0];
  assign line_first  = row_low < 0 ? 5'd0 : row_low[4:0];
  assign line_last   = row_high > 9'sd31 ? 5'd31 : row_high[4:0];
  assign misses      = column_low > 9'sd63 || column_high < 0 || row_low > 9'sd31 || row_high < 0;

  // band
  always_ff @(posedge clk) begin
    if (load_band) begin
      row_first    <= line_first;
      row_last     <= line_last;
      column_first <= COLUMN_BITS'(pixel_first / 6'(LANES));
      column_last  <= COLUMN_BITS'(pixel_last / 6'(LANES));
      empty        <= zero_length || misses;
      tag_out      <= tag_in;
    end
  end
endmodule
