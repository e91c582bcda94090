# Abstract with a wrong size, a pin on the wrong layer, a signal supply and TopMetal2 shapes
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO parsley_uba
  FOREIGN parsley_uba 0 0 ;
  CLASS BLOCK ;
  SIZE 2000 BY 1659.42 ;
  PIN bus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0 15.39 1 15.69 ;
    END
  END bus_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 100 2000 104 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2000 1659.42 ;
    LAYER TopMetal2 ;
     RECT  0 0 2000 1659.42 ;
  END
END parsley_uba
END LIBRARY
