VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO obs_block
  CLASS BLOCK ;
  FOREIGN obs_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  SYMMETRY X Y ;
  OBS
    LAYER Metal4 ;
      RECT 2 0 6 4.12 ;
  END
END obs_block

END LIBRARY
