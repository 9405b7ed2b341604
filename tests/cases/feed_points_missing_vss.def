VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 22000 1000 ) ( 22000 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 1000 ) ( 30000 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 70000 1000 ) ( 70000 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 78000 1000 ) ( 78000 99000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 26000 1000 ) ( 26000 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 34000 1000 ) ( 34000 99000 ) ;
END SPECIALNETS
END DESIGN
