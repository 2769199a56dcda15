VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aalst_enc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34020 27270 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 550 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 550 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_inverter0 INVx1_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - u_inverter1 INVx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - u_table_mem0 fakeram7_128x64 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
