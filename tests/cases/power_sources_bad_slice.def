VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237600 118800 ) ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M5 216 + SHAPE STRIPE ( 3240 2148 ) ( 3240 116652 )
    NEW M5 216 + SHAPE STRIPE ( 7560 2148 ) ( 7560 116652 )
    NEW M5 216 + SHAPE STRIPE ( 232200 2148 ) ( 232200 116652 ) ;
- VSS + USE GROUND
  + ROUTED M5 216 + SHAPE STRIPE ( 3672 2151 ) ( 3672 116649 )
    NEW M5 216 + SHAPE STRIPE ( 7992 2151 ) ( 7992 116649 )
    NEW M5 216 + SHAPE STRIPE ( 232632 2151 ) ( 232632 116649 ) ;
END SPECIALNETS
END DESIGN
