VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN parity_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 4860 ) ;
COMPONENTS 7 ;
    - u_ram0 fakeram_mini + PLACED ( 0 540 ) N ;
    - u_ram1 fakeram_mini + PLACED ( 0 2970 ) N ;
    - p0 SDFHx4_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - p1 SDFHx4_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - p2 SDFHx4_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - p3 SDFHx4_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER M6 RECT ( 0 180 ) ( 2160 630 ) ;
    - LAYER M6 RECT ( 0 1530 ) ( 2160 1980 ) ;
    - LAYER M6 RECT ( 0 2880 ) ( 2160 3330 ) ;
    - LAYER M6 RECT ( 0 4230 ) ( 2160 4680 ) ;
    - LAYER M6 RECT ( 0 900 ) ( 2160 1260 ) ;
    - LAYER M6 RECT ( 0 3600 ) ( 2160 3960 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 100 + SHAPE STRIPE ( 0 90 ) ( 2160 90 ) ;
END SPECIALNETS
NETS 1 ;
    - m1 ( p0 QN ) ( p1 SI ) + USE SIGNAL
      + ROUTED M6 ( 100 2700 ) ( 2000 2700 )
      NEW M6 ( 100 2700 ) VIA67 ;
END NETS
END DESIGN
