VERSION 5.8 ;
DESIGN signal_layers_topmetal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - a ( PIN a )
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 )
      NEW Metal3 ( 1000 5000 ) ( 6000 5000 ) ;
    - b ( PIN b )
      + ROUTED Metal4 ( 2000 1000 ) ( 2000 8000 )
      NEW TopMetal1 ( 2000 8000 ) ( 9000 8000 ) ;
END NETS
END DESIGN
