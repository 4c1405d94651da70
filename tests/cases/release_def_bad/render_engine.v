module render_engine (clk, rst_n, edge_tdata, tile_tvalid);
  input clk;
  input rst_n;
  input [1:0] edge_tdata;
  output tile_tvalid;

  assign tile_tvalid = edge_tdata[0];
endmodule
