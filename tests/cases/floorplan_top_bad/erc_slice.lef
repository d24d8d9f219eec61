VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO erc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN erc_slice 0 0 ;
  SIZE 87.048 BY 118.080 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.988 118.032 40.012 118.080 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.988 118.032 41.012 118.080 ;
    END
  END ring_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.988 118.032 42.012 118.080 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.988 118.032 44.012 118.080 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.988 118.032 50.012 118.080 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.988 118.032 45.012 118.080 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.988 118.032 51.012 118.080 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.988 118.032 46.012 118.080 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.988 118.032 52.012 118.080 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.988 118.032 47.012 118.080 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.988 118.032 53.012 118.080 ;
    END
  END scan_out[3]
  OBS
    LAYER M1 ;
      RECT 0 0 87.048 118.080 ;
    LAYER M2 ;
      RECT 0 0 87.048 118.080 ;
    LAYER M3 ;
      RECT 0 0 87.048 118.080 ;
    LAYER M4 ;
      RECT 0 0 87.048 118.080 ;
    LAYER M5 ;
      RECT 0 0 87.048 118.080 ;
  END
END erc_slice

END LIBRARY
