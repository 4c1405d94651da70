module render_engine (clk,
    ring_clk,
    scan_en,
    tile_tvalid,
    tile_tlast);
  input clk;
  input ring_clk;
  input scan_en;
  output tile_tvalid;
  output tile_tlast;

  wire clk_leaf_0;
  wire clk_leaf_1;
  wire depth_0;
  wire depth_0_far;
  wire depth_1;
  wire row_0;
  wire column_0;
  wire single_0;
  wire single_0_copy;
  wire single_1;
  wire single_1_copy;
  wire row_0_out;
  wire row_0_copy;
  wire column_0_out;
  wire column_0_copy;
  wire column_0_spare;
  wire sum_0;
  wire sum_1;
  wire clk_gated;
  wire negative_0;
  wire negative_0_copy;

  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf_0));
  BUFx4_ASAP7_75t_R clkbuf_1 (.A(clk),
    .Y(clk_leaf_1));
  SDFHx2_ASAP7_75t_SL \u_lanes.scale_depth_single[0]$_DFFE_PP_  (.CLK(clk_leaf_0),
    .D(depth_0),
    .QN(single_0),
    .SE(scan_en),
    .SI(sum_1));
  BUFx2_ASAP7_75t_R _0_ (.A(depth_0),
    .Y(depth_0_far));
  SDFHx1_ASAP7_75t_L \u_lanes.scale_depth_single[0]$_DFFE_PP__clone1  (.CLK(clk_leaf_1),
    .D(depth_0_far),
    .QN(single_0_copy),
    .SE(scan_en),
    .SI(single_0));
  SDFHx2_ASAP7_75t_SL \u_lanes.scale_depth_single[1]$_DFFE_PP_  (.CLK(clk_leaf_0),
    .D(depth_1),
    .QN(single_1),
    .SE(scan_en),
    .SI(single_0_copy));
  SDFHx2_ASAP7_75t_SL \u_lanes.scale_depth_single[1]$_DFFE_PP__clone1  (.CLK(clk_leaf_1),
    .D(depth_0),
    .QN(single_1_copy),
    .SE(scan_en),
    .SI(single_1));
  SDFHx1_ASAP7_75t_R \u_sequencer.issue_row[0]$_DFFE_PP_  (.CLK(clk_leaf_0),
    .D(row_0),
    .QN(row_0_out),
    .SE(scan_en),
    .SI(single_1_copy));
  SDFHx1_ASAP7_75t_R \u_sequencer.issue_row[0]$_DFFE_PP__clone1  (.CLK(ring_clk),
    .D(row_0),
    .QN(row_0_copy),
    .SE(scan_en),
    .SI(row_0_out));
  SDFHx1_ASAP7_75t_R \u_sequencer.issue_column[0]$_DFFE_PP_  (.CLK(clk_leaf_0),
    .D(column_0),
    .QN(column_0_out),
    .SE(scan_en),
    .SI(row_0_copy));
  DFFHQNx1_ASAP7_75t_R \u_sequencer.issue_column[0]$_DFFE_PP__clone1  (.CLK(clk_leaf_1),
    .D(column_0),
    .QN(column_0_copy));
  SDFHx1_ASAP7_75t_R \u_sequencer.issue_column[0]$_DFFE_PP__clone2  (.CLK(clk_leaf_1),
    .D(column_0),
    .QN(column_0_spare),
    .SE(scan_en),
    .SI(column_0_out));
  XOR2x2_ASAP7_75t_R _1_ (.A(single_0),
    .B(single_0_copy),
    .Y(sum_0));
  XOR2x2_ASAP7_75t_R _2_ (.A(single_1),
    .B(row_0_out),
    .Y(sum_1));
  AND4x1_ASAP7_75t_R _3_ (.A(sum_0),
    .B(row_0_copy),
    .C(column_0_out),
    .D(column_0_copy),
    .Y(tile_tvalid));
  ICGx1_ASAP7_75t_R root_gate (.CLK(clk),
    .ENA(depth_1),
    .SE(scan_en),
    .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_R \u_lanes.scale_depth_negative[0]$_DFFE_PP_  (.CLK(clk_gated),
    .QN(negative_0),
    .D(depth_0),
    .SE(scan_en),
    .SI(depth_1));
  SDFHx1_ASAP7_75t_R \u_lanes.scale_depth_negative[0]$_DFFE_PP__clone1  (.CLK(clk_leaf_1),
    .QN(negative_0_copy),
    .D(depth_0),
    .SE(scan_en),
    .SI(depth_1));
  AND2x2_ASAP7_75t_R _4_ (.A(negative_0),
    .B(negative_0_copy),
    .Y(tile_tlast));
endmodule
