VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19332 5940 ) ;
COMPONENTS 15 ;
    - u_pair0 bank_pair + PLACED ( 1080 3240 ) N ;
    - u_pair1 bank_pair + PLACED ( 11556 3240 ) FN ;
    - u_pair2 bank_pair + PLACED ( 1080 540 ) FS ;
    - u_pair3 bank_pair + PLACED ( 11556 540 ) S ;
    - u_parity parity_bank + PLACED ( 8316 540 ) N ;
    - t0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - t1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - t2 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - t3 BUFx2_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - t4 BUFx2_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - t5 BUFx2_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - t6 BUFx2_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - t7 BUFx2_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - t_sl0 BUFx2_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - t_sl1 BUFx2_ASAP7_75t_SL + PLACED ( 270 270 ) N ;
END COMPONENTS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 100 + SHAPE STRIPE ( 0 300 ) ( 18252 300 ) ;
END SPECIALNETS
NETS 2 ;
    - k1 ( t0 Y ) ( u_pair0 cmd_op[0] ) + USE SIGNAL
      + ROUTED M6 ( 500 4300 ) ( 12000 4300 )
      NEW M5 ( 500 4300 ) VIA56
      NEW M6 ( 12000 4300 ) VIA67 ;
    - k2 ( t1 Y ) ( u_parity cmd_op[0] ) + USE SIGNAL
      + ROUTED M4 ( 300 2700 ) ( 9000 2700 )
      NEW M7 ( 9000 100 ) ( 9000 5000 ) ;
END NETS
END DESIGN
