VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO trunk_case_cell
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 4 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0.4 0.6 0.6 2.6 ;
    END
  END A
  OBS
    LAYER Metal2 ;
      RECT 2.3 0.4 3.0 2.4 ;
  END
END trunk_case_cell
END LIBRARY
