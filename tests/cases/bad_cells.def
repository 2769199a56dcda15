VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aalst_enc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 54320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 30000 2160 ) N ;
    - u_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 31000 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 32000 2160 ) N ;
    - u_table_mem0 fakeram7_128x64 + FIXED ( 60000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 2160 ) N ;
END COMPONENTS
END DESIGN
