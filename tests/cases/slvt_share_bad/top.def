VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
COMPONENTS 14 ;
    - u_group0 pbuf_bank_group + FIXED ( 0 0 ) N ;
    - u_group1 pbuf_bank_group + FIXED ( 21000 0 ) N ;
    - u_group2 pbuf_bank_group + FIXED ( 59000 0 ) MY ;
    - u_group3 pbuf_bank_group + FIXED ( 80000 0 ) MY ;
    - u_regfile0 fakeregfile_128x64 + FIXED ( 45000 0 ) N ;
    - u_t0 INVx1_ASAP7_75t_R + PLACED ( 42000 0 ) N ;
    - u_t1 INVx1_ASAP7_75t_R + PLACED ( 42500 0 ) N ;
    - u_t2 INVx1_ASAP7_75t_R + PLACED ( 43000 0 ) N ;
    - u_t3 BUFx2_ASAP7_75t_L + PLACED ( 43500 0 ) N ;
    - u_t4 BUFx2_ASAP7_75t_L + PLACED ( 44000 0 ) N ;
    - u_t5 BUFx2_ASAP7_75t_L + PLACED ( 44500 0 ) N ;
    - u_t6 NAND2xp5_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
    - u_t7 NAND2xp5_ASAP7_75t_R + PLACED ( 55000 0 ) N ;
    - u_t8 INVx1_ASAP7_75t_SL + PLACED ( 56000 0 ) N ;
END COMPONENTS
END DESIGN
