# ----------------------------------------------------------------------------
# slvt_heavy.def : placement with 40% SLVT cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corridor_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1512 1080 ) N ;
    - u_bank fakeram_256x64 + FIXED ( 20000 2000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - u_inv_0 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3500 1350 ) FS ;
    - u_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
    - u_ao_0 AO21x1_ASAP7_75t_L + PLACED ( 2000 1620 ) N ;
    - u_ao_1 AO21x1_ASAP7_75t_L + PLACED ( 2500 1620 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 3000 1620 ) N ;
END COMPONENTS
END DESIGN
