// Integrated clock gates of the ASAP7 library, after the state table in its Liberty: the enable latch
// is open while CLK is low and takes ENA or SE, and GCLK is CLK and the latch. An unknown clock makes
// the latch unknown.
`define ICG_CELL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    logic enable; \
    always_latch begin \
        if (CLK === 1'b0) enable <= ENA | SE; \
        else if (CLK !== 1'b1) enable <= 1'bx; \
    end \
    assign GCLK = CLK & enable; \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)

`ICG_CELL(ICGx1_ASAP7_75t_SL)
`ICG_CELL(ICGx2_ASAP7_75t_SL)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx3_ASAP7_75t_SL)
`ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`ICG_CELL(ICGx4_ASAP7_75t_SL)
`ICG_CELL(ICGx5_ASAP7_75t_SL)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef ICG_CELL
