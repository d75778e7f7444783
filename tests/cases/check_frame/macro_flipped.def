# ----------------------------------------------------------------------------
# macro_flipped.def : bank 1 macro mirrored from N to FN
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corridor_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 4 ;
    - u_store.gen_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 4000 16000 ) FN ;
    - u_store.gen_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 20000 16000 ) FN ;
    - u_tables.u_head.u_macro fakeregfile_128x64 + FIXED ( 30000 16000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -14000 ) ( 800 14000 )
        + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -14000 ) ( 800 14000 )
        + FIXED ( 14000 15000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 42 ) N ;
    - pdcp_valid + NET pdcp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8004 ) N ;
    - rlc_valid + NET rlc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 8004 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 )
      NEW M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 29000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1620 ) ( 40000 1620 )
      NEW M8 1600 + SHAPE STRIPE ( 0 14000 ) ( 40000 14000 )
      NEW M9 1600 + SHAPE STRIPE ( 14000 1000 ) ( 14000 29000 )
      NEW M8 0 + SHAPE STRIPE ( 14000 14000 ) via8_9 ;
END SPECIALNETS
END DESIGN
