VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_e BUFx2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_f INVx2_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - u_g SDFHx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN
