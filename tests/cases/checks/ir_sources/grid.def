VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN santorini_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 29600 0 ) ( 29600 300000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 105200 0 ) ( 105200 300000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 9600 13230 ) ( 390400 13230 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 67400 0 ) ( 67400 300000 ) ;
END SPECIALNETS
END DESIGN
