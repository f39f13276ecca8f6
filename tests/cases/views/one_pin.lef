# One pin on one bond pad, where the chip has 55 ports on 69 bond pads. The abstract check must fail.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO palmchat_bf
  FOREIGN palmchat_bf 0 0 ;
  CLASS BLOCK ;
  SIZE 3172 BY 3172 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1445 3032 1515 3102 ;
    END
  END clk_core
END palmchat_bf

END LIBRARY
