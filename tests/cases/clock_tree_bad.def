VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
# the far flop is clocked through eight buffers in series, so it sees the edge well after the near flop
COMPONENTS 10 ;
- near_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 9720 ) N ;
- far_flop SDFHx1_ASAP7_75t_R + PLACED ( 37800 9720 ) N ;
- clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4320 9720 ) N ;
- clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 8640 9720 ) N ;
- clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 12960 9720 ) N ;
- clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 17280 9720 ) N ;
- clock_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 21600 9720 ) N ;
- clock_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 25920 9720 ) N ;
- clock_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 30240 9720 ) N ;
- clock_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 34560 9720 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
- d_in + NET d_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
- q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 10000 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( near_flop CLK ) ( clock_buffer_0 A ) ;
- clock_0 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) ;
- clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) ;
- clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) ;
- clock_3 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) ;
- clock_4 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) ;
- clock_5 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) ;
- clock_6 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) ;
- clock_7 ( clock_buffer_7 Y ) ( far_flop CLK ) ;
- d_in ( PIN d_in ) ( near_flop D ) ;
- q_out ( PIN q_out ) ( far_flop QN ) ;
END NETS
END DESIGN
