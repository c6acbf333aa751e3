VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wewak_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3018000 3018000 ) ;
ROW ROW_0 CoreSite 374880 374220 N DO 4725 BY 1 STEP 480 0 ;
ROW ROW_599 CoreSite 374880 2638440 FS DO 4725 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_pll wewak_pll + FIXED ( 434880 2332260 ) N ;
    - stray_buffer sg13g2_buf_1 + PLACED ( 420000 2400000 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 1020000 1000000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 1040000 1000000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 604880 374220 ) ( 604880 2642220 ) ;
END SPECIALNETS
END DESIGN
