# View check case abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO captiva_bq
  FOREIGN captiva_bq 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 26 ;
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 25.5 4.024 26 ;
    END
  END apb_pclk
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.0 25.5 6.024 26 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.0 25.5 7.024 26 ;
    END
  END apb_prdata[1]
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 25.5 5.024 26 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.0 25.5 10.024 26 ;
    END
  END clk
  PIN grp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 13.0 20 13.024 ;
    END
  END grp_valid
  PIN pt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.0 0.084 6.024 ;
    END
  END pt_data[0]
  PIN pt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.0 0.084 7.024 ;
    END
  END pt_data[1]
  PIN pt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.0 0.084 8.024 ;
    END
  END pt_ready
  PIN pt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.0 0.084 5.024 ;
    END
  END pt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.0 25.5 11.024 26 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.0 25.5 14.024 26 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.5 1 9 25 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  11 1 12.5 25 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 26 ;
    LAYER M9 ;
     RECT  0 0 20 26 ;
  END
END captiva_bq
END LIBRARY
