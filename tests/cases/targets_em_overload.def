# ---------------------------------------------------------------------
# targets_em_overload.def        Overloaded Metal1 rail and single-cut via
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_em_overload ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER Metal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 50000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 1000 + SHAPE STRIPE ( 5000 10000 ) ( 55000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 49000 10000 ) ( 51000 10000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) Via1_XX ;
END SPECIALNETS
END DESIGN
