VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 97128 117990 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1758 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 1080 116640 N DO 1758 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - bank0 fakeram_256x128 + FIXED ( 5076 10800 ) N ;
    - bank1 fakeram_256x128 + FIXED ( 27810 10800 ) N ;
    - bank2 fakeram_256x128 + FIXED ( 52542 10800 ) FN ;
    - bank3 fakeram_256x128 + FIXED ( 85000 10800 ) N ;
    - inverter_in_halo INVx1_ASAP7_75t_R + PLACED ( 22032 50220 ) N ;
    - flop_scan SDFHx1_ASAP7_75t_R + PLACED ( 40014 100170 ) N ;
    - flop_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 42012 100170 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 44010 100170 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48564 117894 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48660 117894 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48468 117894 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48372 117894 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48756 117894 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 30012 96 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + PLACED ( 50016 96 ) N ;
    - wo_in[0] + NET wo_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 80028 ) N ;
    - wi_out[0] + NET wi_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 97032 80508 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_plain CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( flop_scan CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop_scan SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_scan SI ) + USE SIGNAL ;
    - chain_0 ( flop_scan QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
