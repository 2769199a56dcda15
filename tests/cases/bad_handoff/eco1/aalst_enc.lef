VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO aalst_enc
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 9.916 5.012 10 ;
    END
  END core_clk
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.988 9.916 7.012 10 ;
    END
  END fab_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.988 9.916 9.012 10 ;
    END
  END irq
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.988 0.084 3.012 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.988 0.084 4.012 ;
    END
  END s_axis_tdata[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 5.2 1 6.8 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 11.2 1 12.8 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 20 10 ;
  END
END aalst_enc
END LIBRARY
