# Three of eight logic cells are SLVT (37.5%); with the fill and taps counted it would be 15%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 196 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 196 BY 1 STEP 54 0 ;

COMPONENTS 20 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - state_reg[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - state_reg[1] DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 270 ) N ;
    - _001_ NAND2x1_ASAP7_75t_R + PLACED ( 2268 270 ) N ;
    - _002_ AND2x2_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - _003_ INVx2_ASAP7_75t_L + PLACED ( 2916 270 ) N ;
    - _004_ INVx1_ASAP7_75t_SL + PLACED ( 3132 270 ) N ;
    - _005_ NAND2x1_ASAP7_75t_SL + PLACED ( 3294 270 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + PLACED ( 3618 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3888 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3996 270 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 4104 270 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 4212 270 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 4428 270 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 4536 270 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 4644 270 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 4752 270 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 4968 270 ) N ;
END COMPONENTS

END DESIGN
