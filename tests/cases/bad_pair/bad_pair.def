VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209952 123120 ) ;
COMPONENTS 10 ;
    - u_mem_0 fakeram_256x128 + FIXED ( 2160 4320 ) FN ;
    - u_mem_1 fakeram_256x128 + FIXED ( 30760 4320 ) N ;
    - u_mem_2 fakeram_256x128 + FIXED ( 49640 4320 ) FN ;
    - u_mem_3 fakeram_256x128 + FIXED ( 78240 4320 ) E ;
    - u_mem_4 fakeram_256x128 + FIXED ( 97120 4320 ) FN ;
    - u_mem_5 fakeram_256x128 + FIXED ( 130720 4320 ) N ;
    - u_mem_6 fakeram_256x128 + FIXED ( 144600 4320 ) FN ;
    - u_mem_7 fakeram_256x128 + FIXED ( 173200 4320 ) N ;
    - u_in_halo INVx2_ASAP7_75t_R + PLACED ( 19380 40000 ) N ;
    - u_ok BUFx2_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - pair_bus[0] + NET pair_bus[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 123120 ) N ;
    - pair_bus[1] + NET pair_bus[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 209952 12204 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50004 123120 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M6 RECT ( 0 31432 ) ( 209952 42440 ) ;
    - LAYER M6 RECT ( 0 80680 ) ( 209952 91688 ) ;
    - LAYER M6 RECT ( 0 105304 ) ( 209952 116312 ) ;
    - LAYER M6 RECT ( 0 58360 ) ( 209952 64760 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 8808 ) ( 209952 8808 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
