# ---------------------------------------------------------------------
# handoff_lef_no_macro.lef    Cluster abstract without its MACRO line
# ---------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

  FOREIGN esp_cluster 0 0 ;
  CLASS BLOCK ;
  SIZE 2957.76 BY 2366.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  536.54 0 536.74 0.72 ;
    END
  END clk
END esp_cluster
END LIBRARY
