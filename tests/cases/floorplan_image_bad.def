# Layout that the floorplan picture must refuse: the COMPONENTS section is missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tuloma_fft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155520 246240 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 FS DO 2800 BY 1 STEP 54 0 ;
ROW ROW_896_1 asap7sc7p5t 2160 243810 N DO 2800 BY 1 STEP 54 0 ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 123132 ) N ;
    - fetch_rsp_data[0] + NET fetch_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 110748 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - fetch_rsp_data[0] ( PIN fetch_rsp_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
