VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN min_area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 1 ;
    - blocker obs_block + PLACED ( 0 0 ) N ;
END COMPONENTS

NETS 2 ;
    - island_net
      + ROUTED Metal3 ( 1000 4620 ) ( 4000 * ) Via3_XY
      NEW Metal4 ( 4000 4620 ) Via4_YX
      NEW Metal5 ( 4000 4620 ) ( 9000 * ) ;
    - far_net
      + ROUTED Metal2 ( 15000 1000 ) ( * 9000 ) Via2_YX
      NEW Metal3 ( 15000 9000 ) ( 18000 * ) ;
END NETS

END DESIGN
