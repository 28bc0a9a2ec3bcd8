VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105144 117990 ) ;
COMPONENTS 3 ;
    - u_bank_slice.g_bank[0].u_sram.u_macro fakeram_256x128 + FIXED ( 8000 10800 ) MY ;
    - u_bank_slice.g_bank[1].u_sram.u_macro fakeram_256x128 + FIXED ( 32000 10800 ) N ;
    - u_cell INVx2_ASAP7_75t_R + PLACED ( 51000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 52572 117894 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7596 117894 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7500 96 ) N ;
END PINS
END DESIGN
