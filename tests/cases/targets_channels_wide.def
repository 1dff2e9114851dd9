# ---------------------------------------------------------------------
# targets_channels_wide.def      Two engines with a 60 um channel
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1300000 ) ;
COMPONENTS 2 ;
    - u_engine0 esp_engine + FIXED ( 50000 20000 ) N ;
    - u_engine1 esp_engine + FIXED ( 50000 654560 ) FS ;
END COMPONENTS
END DESIGN
