VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corridor_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1512 1080 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store.gen_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 20000 150000 ) S ;
    - u_tables.u_head_table0.u_macro fakeregfile_128x64 + PLACED ( 100000 100000 ) N ;
    - u_enqueue.stage_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 151000 ) N ;
END COMPONENTS
PINS 3 ;
    - pdcp_valid + NET pdcp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 90000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
END PINS
NETS 3 ;
    - pdcp_valid ( PIN pdcp_valid ) ( u_enqueue.stage_valid$_DFF_P_ D ) ;
    - clk_core ( PIN clk_core ) ( u_enqueue.stage_valid$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
