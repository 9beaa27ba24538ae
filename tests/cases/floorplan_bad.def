# Floorplan that the floorplan check must refuse: a die 1.586 times as high as wide, bank 2 unmirrored, bank 5 off
# the row grid, clk away from the centre of the west edge, timebase_out[0] not under timebase_in[0], the
# fetch_rsp_data[0] register 40 um and the res_data[0] register 30 um from its pin, and every region nearly empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tuloma_fft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160326 254340 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 2889 BY 1 STEP 54 0 ;
ROW ROW_926 asap7sc7p5t 2160 251910 N DO 2889 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_engine.u_banks.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 51246 167940 ) FN ;
    - u_engine.u_banks.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 87966 167940 ) N ;
    - u_engine.u_banks.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 104686 167940 ) N ;
    - u_engine.u_banks.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 141406 167940 ) N ;
    - u_engine.u_banks.g_bank\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 51246 2160 ) FN ;
    - u_engine.u_banks.g_bank\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 87966 2200 ) N ;
    - u_engine.u_banks.g_bank\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 104686 2160 ) FN ;
    - u_engine.u_banks.g_bank\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 141406 2160 ) N ;
    - u_fetch.response_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 42000 127170 ) N ;
    - u_result.beat_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 128000 127170 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 27164 ) N ;
    - timebase_in[0] + NET timebase_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4140 254298 ) N ;
    - timebase_out[0] + NET timebase_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4716 42 ) N ;
    - fetch_rsp_data[0] + NET fetch_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 127170 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 160284 127170 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - timebase_in[0] ( PIN timebase_in[0] ) + USE SIGNAL ;
    - timebase_out[0] ( PIN timebase_out[0] ) + USE SIGNAL ;
    - fetch_rsp_data[0] ( PIN fetch_rsp_data[0] ) ( u_fetch.response_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( u_result.beat_data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
