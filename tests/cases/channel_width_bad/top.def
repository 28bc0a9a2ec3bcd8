VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 12000 ) ;
COMPONENTS 4 ;
    - u_group0 pbuf_bank_group + FIXED ( 2000 1000 ) N ;
    - u_group1 pbuf_bank_group + FIXED ( 26000 1000 ) N ;
    - u_group2 pbuf_bank_group + FIXED ( 70000 1000 ) MY ;
    - u_group3 pbuf_bank_group + FIXED ( 100500 1000 ) MY ;
END COMPONENTS
END DESIGN
