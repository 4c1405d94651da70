module render_engine (edge_tdata, tile_tvalid);
  input [127:0] edge_tdata;
  output tile_tvalid;

  INVx1_ASAP7_75t_L _1_ (
    .A(edge_tdata[0]),
    .Y(tile_tvalid)
  );
endmodule
