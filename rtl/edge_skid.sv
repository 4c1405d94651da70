module edge_skid #(
  parameter int WIDTH = 88
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             take;

  assign in_ready = !spare_valid;
  assign accept   = in_valid && !spare_valid;
  assign take     = out_valid && out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || take) begin
        out_valid <= spare_valid || accept;
      end
      if (take) begin
        spare_valid <= 1'b0;
      end else if (accept && out_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if ((spare_valid || accept) && (!out_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (accept && out_valid && !take) begin
      spare_data <= in_data;
    end
  end
endmodule
