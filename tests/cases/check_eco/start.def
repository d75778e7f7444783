# ----------------------------------------------------------------------------
# start.def : frozen placement and grid of twenty cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corridor_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 22 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1512 1080 ) N ;
    - u_bank fakeram_256x64 + FIXED ( 20000 2000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - u_and_2 AND2x2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_and_3 AND2x2_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - u_and_4 AND2x2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_and_5 AND2x2_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - u_and_6 AND2x2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_and_7 AND2x2_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - u_and_8 AND2x2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_and_9 AND2x2_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - u_and_10 AND2x2_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
    - u_and_11 AND2x2_ASAP7_75t_R + PLACED ( 2500 1350 ) N ;
    - u_and_12 AND2x2_ASAP7_75t_R + PLACED ( 3000 1350 ) N ;
    - u_and_13 AND2x2_ASAP7_75t_R + PLACED ( 3500 1350 ) N ;
    - u_and_14 AND2x2_ASAP7_75t_R + PLACED ( 4000 1350 ) N ;
    - u_and_15 AND2x2_ASAP7_75t_R + PLACED ( 4500 1350 ) N ;
    - u_and_16 AND2x2_ASAP7_75t_R + PLACED ( 5000 1350 ) N ;
    - u_and_17 AND2x2_ASAP7_75t_R + PLACED ( 5500 1350 ) N ;
    - u_and_18 AND2x2_ASAP7_75t_R + PLACED ( 6000 1350 ) N ;
    - u_and_19 AND2x2_ASAP7_75t_R + PLACED ( 6500 1350 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 2160 ) ( 40000 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 30000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 1080 ) via1_2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 1620 ) ( 40000 1620 )
      NEW M8 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 30000 )
      NEW M8 0 + SHAPE STRIPE ( 14000 1620 ) via1_2 ;
END SPECIALNETS
END DESIGN
