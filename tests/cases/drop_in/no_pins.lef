VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
     RECT  0 0 10 20 ;
  END
END small

END LIBRARY
