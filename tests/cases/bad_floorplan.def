VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aalst_enc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
COMPONENTS 4 ;
    - u_front_end.u_chain_mem0.u_macro fakeram_256x64 + FIXED ( 100000 50000 ) E ;
    - u_front_end.u_chain_mem1.u_macro fakeram_256x64 + FIXED ( 130000 2160 ) S ;
    - inside_halo BUFx2_ASAP7_75t_R + PLACED ( 99500 50500 ) N ;
    - u_core_regs.status_reg SDFHx1_ASAP7_75t_R + PLACED ( 150000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 150000 99800 ) S ;
    - ring_w_valid + NET ring_w_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 250000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 251000 200 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.status_reg SI ) ;
    - chain_tail ( u_core_regs.status_reg QN ) ;
END NETS
END DESIGN
