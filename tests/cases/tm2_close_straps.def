VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 50000 ) ( 380000 50000 )
      NEW TopMetal2 10000 + SHAPE RING ( 20000 150000 ) ( 380000 150000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 66000 ) ( 380000 66000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 100000 161000 ) ( 300000 161000 ) ;
END SPECIALNETS
END DESIGN
