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
  input  logic [22:0]            band,
  input  logic [TAG_BITS-1:0]    tag_in,

  output logic [4:0]             row_first,
  output logic [4:0]             row_last,
  output logic [COLUMN_BITS-1:0] column_first,
  output logic [COLUMN_BITS-1:0] column_last,
  output logic [5:0]             pixel_first,
  output logic [5:0]             pixel_last,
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
  logic [5:0] grown_first, grown_last;
  logic [4:0] grown_row_first, grown_row_last;
  logic       misses;

  assign grown_first     = column_low < 0 ? 6'd0 : column_low[5:0];
  assign grown_last      = column_high > 9'sd63 ? 6'd63 : column_high[5:0];
  assign grown_row_first = row_low < 0 ? 5'd0 : row_low[4:0];
  assign grown_row_last  = row_high > 9'sd31 ? 5'd31 : row_high[4:0];
  assign misses          = column_low > 9'sd63 || column_high < 0 || row_low > 9'sd31 || row_high < 0;

  // explicit band: valid, first and last column, first and last row
  logic       explicit;
  logic [5:0] given_first, given_last;
  logic [4:0] given_row_first, given_row_last;
  logic       given_empty;

  assign {given_row_last, given_row_first, given_last, given_first, explicit} = band;
  assign given_empty = given_first > given_last || given_row_first > given_row_last;

  logic [5:0] first, last;

  assign first = explicit ? given_first : grown_first;
  assign last  = explicit ? given_last : grown_last;

  // band
  always_ff @(posedge clk) begin
    if (load_band) begin
      row_first    <= explicit ? given_row_first : grown_row_first;
      row_last     <= explicit ? given_row_last : grown_row_last;
      column_first <= COLUMN_BITS'(first / 6'(LANES));
      column_last  <= COLUMN_BITS'(last / 6'(LANES));
      pixel_first  <= first;
      pixel_last   <= last;
      empty        <= zero_length || (explicit ? given_empty : misses);
      tag_out      <= tag_in;
    end
  end
endmodule
