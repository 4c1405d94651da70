VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97570 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_table.u_sram.u_macro fakeram_256x128 + FIXED ( 20000 8000 ) N ;
    - u_buffers.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 150000 2160 ) S ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 151000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - edge_tdata[0] + NET edge_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
    - tile_tvalid + NET tile_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 0 ) N ;
END PINS
NETS 3 ;
    - edge_tdata[0] ( PIN edge_tdata[0] ) ( _1_ A ) + USE SIGNAL ;
    - tile_tvalid ( PIN tile_tvalid ) ( _1_ Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
