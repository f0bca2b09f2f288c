# ============================================================================
# current_density_grid.def   Small supply grid for the density self-test
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 3 ;
    - grid_via1 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 125 5 50 + ROWCOL 1 4 ;
    - grid_via5 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420
      + ENCLOSURE 100 100 590 420 + ROWCOL 1 2 ;
    - grid_via6 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060
      + ENCLOSURE 500 500 500 500 + ROWCOL 2 2 ;
END VIAS

COMPONENTS 1 ;
    - cell sg13g2_inv_1 + PLACED ( 10080 10000 ) N ;
END COMPONENTS

# The Metal4 bus is drawn in three pieces like the pad ring's, one of them
# 1 um long, so a piece across the short one is as wide as the bus.
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5000 13780 ) ( 40000 13780 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 13780 ) grid_via1
      NEW Metal5 2000 + SHAPE STRIPE ( 5000 30000 ) ( 60000 30000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 5000 ) ( 50000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 30000 ) grid_via5
      NEW TopMetal2 6000 + SHAPE STRIPE ( 40000 80000 ) ( 90000 80000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 80000 ) grid_via6
      NEW Metal4 18000 + SHAPE RING ( 0 59000 ) ( 30000 59000 )
      NEW Metal4 18000 + SHAPE RING ( 30000 59000 ) ( 31000 59000 )
      NEW Metal4 18000 + SHAPE RING ( 31000 59000 ) ( 60000 59000 ) ;
END SPECIALNETS

END DESIGN
