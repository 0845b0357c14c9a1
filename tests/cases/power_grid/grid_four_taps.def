# Supply grid test layout with four VDD taps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

VIAS 1 ;
- top_via_1 + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopVia1 ( -210 -210 ) ( 210 210 ) + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 20000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 60000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 100000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 140000 50000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 30000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 70000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 110000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 150000 50000 ) N
  + PORT + LAYER TopMetal1 ( -4000 -10000 ) ( 4000 10000 ) + FIXED ( 190000 50000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 40000 ) ( 200000 40000 )
    NEW TopMetal1 8000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 20000 40000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 60000 40000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 100000 40000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 140000 0 ) ( 140000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 140000 40000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 180000 0 ) ( 180000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 180000 40000 ) top_via_1
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
    NEW TopMetal1 8000 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 30000 60000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 70000 60000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 110000 0 ) ( 110000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 110000 60000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 150000 0 ) ( 150000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 150000 60000 ) top_via_1
    NEW TopMetal1 8000 + SHAPE STRIPE ( 190000 0 ) ( 190000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 190000 60000 ) top_via_1
  + USE GROUND ;
END SPECIALNETS

END DESIGN
