VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200232 582660 ) ;
ROW ROW_0 asap7sc7p5t 0 262440 N DO 3708 BY 214 STEP 54 270 ;
COMPONENTS 12 ;
    - u_port0 bwr_port + FIXED ( 0 456840 ) N ;
    - u_port1 bwr_port + FIXED ( 0 320220 ) N ;
    - u_port2 bwr_port + FIXED ( 0 136620 ) FS ;
    - u_port3 bwr_port + FIXED ( 0 0 ) FS ;
    - u_deficit_memory fakeregfile_128x64 + FIXED ( 83646 274512 ) FN ;
    - u_served_memory fakeregfile_128x64 + FIXED ( 108274 274512 ) N ;
    - u_pick_0 AO22x1_ASAP7_75t_R + PLACED ( 60000 300000 ) N ;
    - u_pick_1 AO22x1_ASAP7_75t_SL + PLACED ( 60540 300000 ) N ;
    - u_pick_2 INVx1_ASAP7_75t_R + PLACED ( 61080 300000 ) N ;
    - u_pick_3 SDFHx1_ASAP7_75t_R + PLACED ( 61620 300000 ) N ;
    - u_pick_4 NAND2xp5_ASAP7_75t_L + PLACED ( 66000 300000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 300000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 582660 )
      NEW M9 1600 + SHAPE STRIPE ( 0 40000 ) ( 200232 40000 )
      NEW M8 0 + SHAPE STRIPE ( 20000 40000 ) via8_9_1600_1600 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 582660 )
      NEW M9 1600 + SHAPE STRIPE ( 0 80000 ) ( 200232 80000 ) ;
END SPECIALNETS
END DESIGN
