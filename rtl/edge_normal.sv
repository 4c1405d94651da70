module edge_normal #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic [14:0]         tick,

  input  logic signed [15:0]  x0,
  input  logic signed [15:0]  y0,
  input  logic signed [15:0]  x1,
  input  logic signed [15:0]  y1,
  input  logic [TAG_BITS-1:0] tag_in,

  output logic signed [15:0]  nx,
  output logic signed [15:0]  ny,
  output logic signed [32:0]  offset,
  output logic [TAG_BITS-1:0] tag_out
);
  // An edge starts every fourth cycle at most, so a register written in cycle t of the
  // schedule holds until cycle t + 4 and is copied on where a value lives longer.

  // corner and tag
  logic signed [15:0]  x0_early, y0_early, x0_middle, y0_middle, x0_late, y0_late;
  logic [TAG_BITS-1:0] tag_middle, tag_late;

  always_ff @(posedge clk) begin
    if (tick[1]) begin
      x0_early <= x0;
      y0_early <= y0;
    end
    if (tick[5]) begin
      x0_middle  <= x0_early;
      y0_middle  <= y0_early;
      tag_middle <= tag_in;
    end
    if (tick[9]) begin
      x0_late  <= x0_middle;
      y0_late  <= y0_middle;
      tag_late <= tag_middle;
    end
    if (tick[13]) begin
      tag_out <= tag_late;
    end
  end

  // cycle 0: differences, with the sign of dy turned for nx
  logic signed [16:0] dx, ndy;
  logic signed [16:0] dx_difference, ndy_difference;

  assign dx_difference  = 17'(x1) - 17'(x0);
  assign ndy_difference = 17'(y0) - 17'(y1);

  always_ff @(posedge clk) begin
    if (tick[0]) begin
      dx  <= dx_difference;
      ndy <= ndy_difference;
    end
  end

  // multipliers x and y
  // Each takes an 18-bit signed operand times the low nine and the high nine bits of an
  // 18-bit signed factor: dx*dx and dy*dy in cycle 1, dyn*y and dxn*y in cycle 11,
  // nx*x0 and ny*y0 in cycle 14. The operands are loaded in the cycle before.
  logic signed [17:0] ndyn_late, dxn_late;
  logic signed [15:0] nx_value, ny_value;
  logic [16:0]        y;
  logic signed [17:0] x_operand, x_factor, y_operand, y_factor;
  logic signed [26:0] x_low, x_high, y_low, y_high;

  always_ff @(posedge clk) begin
    if (tick[0]) begin
      x_operand <= 18'(dx_difference);
      x_factor  <= 18'(dx_difference);
      y_operand <= 18'(ndy_difference);
      y_factor  <= 18'(ndy_difference);
    end else if (tick[10]) begin
      x_operand <= ndyn_late;
      x_factor  <= 18'(y);
      y_operand <= dxn_late;
      y_factor  <= 18'(y);
    end else if (tick[13]) begin
      x_operand <= 18'(nx_value);
      x_factor  <= 18'(x0_late);
      y_operand <= 18'(ny_value);
      y_factor  <= 18'(y0_late);
    end
    if (tick[1] || tick[11] || tick[14]) begin
      x_low  <= 27'(x_operand) * 27'($signed({1'b0, x_factor[8:0]}));
      x_high <= 27'(x_operand) * 27'($signed(x_factor[17:9]));
      y_low  <= 27'(y_operand) * 27'($signed({1'b0, y_factor[8:0]}));
      y_high <= 27'(y_operand) * 27'($signed(y_factor[17:9]));
    end
  end

  // cycles 2 and 15: s and the offset, from the products of both multipliers
  logic [33:0] product_sum;
  logic [33:0] s;

  assign product_sum = 34'(x_low) + (34'(x_high) << 9) + 34'(y_low) + (34'(y_high) << 9);
  assign offset      = 33'(product_sum);

  always_ff @(posedge clk) begin
    if (tick[2]) begin
      s <= product_sum;
    end
  end

  // cycle 3: e, from the leading zero pairs of s
  logic [4:0] zero_pairs;
  logic [4:0] e;

  always_comb begin
    zero_pairs = 5'd17;
    for (int k = 0; k < 17; k++) begin
      if (s[2*k +: 2] != 2'b00) begin
        zero_pairs = 5'(16 - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick[3]) begin
      e <= zero_pairs;
    end
  end

  // cycle 4: normalisation
  logic [33:0]        m;
  logic [15:0]        u;
  logic signed [17:0] dxn, ndyn;

  assign m = s << {e, 1'b0};

  always_ff @(posedge clk) begin
    if (tick[4]) begin
      u    <= 16'(m >> 18);
      dxn  <= 18'(dx) << e;
      ndyn <= 18'(ndy) << e;
    end
    if (tick[8]) begin
      dxn_late  <= dxn;
      ndyn_late <= ndyn;
    end
  end

  // cycle 5: table seed
  logic [14:0] root, r;
  logic [29:0] square;

  rsqrt_table u_table (
    .index  (u[15:9]),
    .root   (root),
    .square (square)
  );

  always_ff @(posedge clk) begin
    if (tick[5]) begin
      r <= root;
    end
  end

  // newton multiplier
  // a*u in cycle 6 and r*(h - 2^29) in cycle 8, each as three products of factor digits
  // of six, five and five bits. The operands are loaded in the cycle before.
  logic signed [30:0] newton_operand;
  logic [15:0]        newton_factor;
  logic signed [37:0] newton_low;
  logic signed [36:0] newton_middle, newton_high;
  logic [39:0]        h_sum;

  always_ff @(posedge clk) begin
    if (tick[5]) begin
      newton_operand <= 31'(square);
      newton_factor  <= u;
    end else if (tick[7]) begin
      newton_operand <= 31'($signed(24'(h_sum >> 16)));
      newton_factor  <= 16'(r);
    end
    if (tick[6] || tick[8]) begin
      newton_low    <= 38'(newton_operand) * 38'($signed({1'b0, newton_factor[5:0]}));
      newton_middle <= 37'(newton_operand) * 37'($signed({1'b0, newton_factor[10:6]}));
      newton_high   <= 37'(newton_operand) * 37'($signed({1'b0, newton_factor[15:11]}));
    end
  end

  // cycle 7: h - 2^29 = -(b mod 2^24), with b = RND(a*u, 16)
  // b lies within 2^23 of 2^28, so its low 24 bits fix h exactly and bits of a*u
  // above bit 39 are never needed. -b is floor((2^15 - 1 - a*u) / 2^16).
  assign h_sum = 40'h7fff - 40'(newton_low) - (40'(newton_middle) << 6) - (40'(newton_high) << 11);

  // cycle 9: y = RND(r*h, 27)
  logic [43:0] y_sum;

  assign y_sum = {r, 29'd0} + 44'h000_0400_0000 + 44'(newton_low) + (44'(newton_middle) << 6)
               + (44'(newton_high) << 11);

  always_ff @(posedge clk) begin
    if (tick[9]) begin
      y <= 17'(y_sum >> 27);
    end
  end

  // cycle 12: nx, ny
  // RND adds 2^17, less one for a negative product. y is never zero for a nonzero edge,
  // so the product has the sign of dyn or dxn.
  logic [35:0] nx_sum, ny_sum;

  assign nx_sum = 36'(x_low) + (36'(x_high) << 9) + 36'h0_0001_ffff + 36'(!ndyn_late[17]);
  assign ny_sum = 36'(y_low) + (36'(y_high) << 9) + 36'h0_0001_ffff + 36'(!dxn_late[17]);

  function automatic logic signed [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (tick[12]) begin
      nx_value <= saturate(18'(nx_sum >> 18));
      ny_value <= saturate(18'(ny_sum >> 18));
    end
  end

  assign nx = nx_value;
  assign ny = ny_value;
endmodule
