VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN min_area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 1 ;
    - blocker obs_block + PLACED ( 0 0 ) N ;
END COMPONENTS

NETS 6 ;
    - island_net
      + ROUTED Metal3 ( 1000 4620 ) ( 4000 * ) Via3_XY
      NEW Metal4 ( 4000 4620 ) Via4_YX
      NEW Metal5 ( 4000 4620 ) ( 9000 * ) ;
    - far_net
      + ROUTED Metal2 ( 15000 1000 ) ( * 9000 ) Via2_YX
      NEW Metal3 ( 15000 9000 ) ( 18000 * ) ;
    - corner_ok
      + ROUTED Metal1 ( 1000 15000 ) ( 5000 * ) Via1_XY
      NEW Metal2 ( 5000 15000 ) Via2_YX
      NEW Metal3 ( 5000 15000 ) ( 9000 * ) ;
    - corner_ok_neighbour
      + ROUTED Metal2 ( 4610 12000 ) ( * 14625 ) ;
    - corner_tight
      + ROUTED Metal1 ( 10000 15000 ) ( 12000 * ) Via1_XY
      NEW Metal2 ( 12000 15000 ) Via2_YX
      NEW Metal3 ( 12000 15000 ) ( 14000 * ) ;
    - corner_tight_neighbour
      + ROUTED Metal2 ( 11645 12000 ) ( * 14625 ) ;
END NETS

END DESIGN
