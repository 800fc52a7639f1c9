VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO nakhodka_drm
  FOREIGN nakhodka_drm 0 0 ;
  CLASS BLOCK ;
  SIZE 2000 BY 1000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
        RECT 1000.0 0 1000.4 2 ;
    END
  END clk
  PIN eq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 500.0 2 500.3 ;
    END
  END eq_valid
  PIN eq_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 300.0 0 300.28 2 ;
    END
  END eq_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 1998 800.0 2000 800.3 ;
    END
  END dec_valid
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 1100.0 0 1100.28 2 ;
    END
  END apb_psel
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1200.0 0 1200.28 2 ;
    END
  END scan_out[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 100 2 101.6 ;
    END
  END VPWR
END nakhodka_drm
END LIBRARY
