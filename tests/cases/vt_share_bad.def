VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
# two of the four logic cells are SLVT, and the tap is not counted
COMPONENTS 5 ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- slvt_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- rvt_0 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
