# Two hold buffers take 7.4% of the logic cell area; the repair buffer named rebuffer1 is no hold buffer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 196 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 196 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - data_reg[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - data_reg[1] DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
    - data_reg[2] DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 270 ) N ;
    - data_reg[3] DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 270 ) N ;
    - _001_ XOR2x1_ASAP7_75t_R + PLACED ( 4428 270 ) N ;
    - _002_ XOR2x1_ASAP7_75t_R + PLACED ( 5076 270 ) N ;
    - _003_ AND2x2_ASAP7_75t_R + PLACED ( 5724 270 ) N ;
    - _004_ AND2x2_ASAP7_75t_R + PLACED ( 6048 270 ) N ;
    - _005_ INVx1_ASAP7_75t_SL + PLACED ( 6372 270 ) N ;
    - rebuffer1 BUFx4_ASAP7_75t_R + PLACED ( 6534 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 6912 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 7182 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 7452 270 ) N ;
END COMPONENTS

END DESIGN
