VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO perlite
  FOREIGN perlite 0 0 ;
  CLASS BLOCK ;
  SIZE 333.288 BY 256.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.128 0 22.152 0.084 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 166.644 256.5 ;
     RECT  166.644 0 333.288 128.25 ;
  END
END perlite
END LIBRARY
