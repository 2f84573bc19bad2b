VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6696 2160 ) ;
COMPONENTS 21 ;
    - u_ram0 fakeram_mini + PLACED ( 216 540 ) N ;
    - r0 SDFHx4_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - r1 SDFHx4_ASAP7_75t_R + PLACED ( 4266 0 ) N ;
    - r2 SDFHx4_ASAP7_75t_R + PLACED ( 2484 270 ) N ;
    - r3 SDFHx4_ASAP7_75t_R + PLACED ( 4266 270 ) N ;
    - r4 SDFHx4_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - r5 SDFHx4_ASAP7_75t_R + PLACED ( 4266 540 ) N ;
    - r6 SDFHx4_ASAP7_75t_R + PLACED ( 2484 810 ) N ;
    - r7 SDFHx4_ASAP7_75t_R + PLACED ( 4266 810 ) N ;
    - r8 SDFHx4_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - r9 SDFHx4_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
    - r10 SDFHx4_ASAP7_75t_R + PLACED ( 2484 1350 ) N ;
    - r11 SDFHx4_ASAP7_75t_R + PLACED ( 4266 1350 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 6048 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 6210 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M6 RECT ( 0 180 ) ( 6696 630 ) ;
    - LAYER M6 RECT ( 0 1530 ) ( 6696 1980 ) ;
    - LAYER M6 RECT ( 0 900 ) ( 6696 1260 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 100 + SHAPE STRIPE ( 0 1400 ) ( 6696 1400 )
      NEW M6 100 + SHAPE STRIPE ( 0 50 ) ( 6696 50 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( r0 QN ) ( r1 SI ) + USE SIGNAL
      + ROUTED M6 ( 3000 1700 ) ( 5000 1700 )
      NEW M5 ( 3000 1700 ) VIA56 ;
END NETS
END DESIGN
