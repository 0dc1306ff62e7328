VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rast_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 165.024 BY 115.560 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0.000 23.760 165.024 115.560 ;
      RECT 48.384 0.000 165.024 23.760 ;
    LAYER M7 ;
      RECT 0.000 23.760 165.024 115.560 ;
  END
END rast_lane

END LIBRARY
