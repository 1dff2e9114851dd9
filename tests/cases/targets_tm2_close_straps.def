# ---------------------------------------------------------------------
# targets_tm2_close_straps.def   Wide TopMetal2 straps 3 um apart
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 30000 ) ( 180000 30000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 20000 120000 ) ( 180000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 40000 43000 ) ( 120000 43000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 20000 128000 ) ( 180000 128000 ) ;
END SPECIALNETS
END DESIGN
