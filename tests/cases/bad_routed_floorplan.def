VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aalst_enc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_front_end.u_window_mem0.u_macro fakeram_256x64 + FIXED ( 2160 55840 ) S ;
    - u_front_end.u_window_mem1.u_macro fakeram_256x64 + FIXED ( 40000 55840 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 100000 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 100216 2160 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 100432 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 120000 2160 ) N ;
    - u_core_regs.status_reg SDFHx1_ASAP7_75t_R + PLACED ( 110000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 150000 99800 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 160000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 161000 200 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.status_reg SI ) + USE SIGNAL
      + ROUTED M2 ( 160000 200 ) ( 110000 * )
      NEW M1 ( 110000 200 ) ( * 2400 ) ;
    - scan_tail_1 ( u_core_regs.status_reg QN ) ( scan_out_buffer_0 A ) + USE SIGNAL
      + ROUTED M2 ( 110200 2400 ) ( 120000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 120200 2400 ) ( 161000 * )
      NEW M3 ( 161000 2400 ) ( * 200 ) ;
END NETS
END DESIGN
