module render_engine (clk,
    ring_clk,
    edge_tvalid,
    edge_tdata,
    tile_tready,
    tile_tvalid,
    ring_out_valid);
 input clk;
 input ring_clk;
 input edge_tvalid;
 input [1:0] edge_tdata;
 input tile_tready;
 output tile_tvalid;
 output ring_out_valid;

 wire _0_;

 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk),
    .D(edge_tvalid),
    .QN(_0_));
 AND2x2_ASAP7_75t_L valid_gate (.A(_0_),
    .B(tile_tready),
    .Y(tile_tvalid));
 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(edge_tdata[0]),
    .QN());
 DFFHQNx1_ASAP7_75t_L ring_reg (.CLK(ring_clk),
    .D(ring_out_valid),
    .QN(ring_out_valid));
endmodule
