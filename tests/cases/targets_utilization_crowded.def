# ---------------------------------------------------------------------
# targets_utilization_crowded.def Short rows crowded beside a blockage
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_utilization_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 18 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 18 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 18 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 18 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 18 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 18 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 18 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 18 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 18 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 18 BY 1 STEP 480 0 ;
COMPONENTS 40 ;
    - fill_0 sg13g2_inv_1 + PLACED ( 480 30240 ) N ;
    - fill_1 sg13g2_inv_1 + PLACED ( 1920 30240 ) N ;
    - fill_2 sg13g2_inv_1 + PLACED ( 3360 30240 ) N ;
    - fill_3 sg13g2_inv_1 + PLACED ( 4800 30240 ) N ;
    - fill_4 sg13g2_inv_1 + PLACED ( 6240 30240 ) N ;
    - fill_5 sg13g2_inv_1 + PLACED ( 7680 30240 ) N ;
    - fill_6 sg13g2_inv_1 + PLACED ( 9120 30240 ) N ;
    - fill_7 sg13g2_inv_1 + PLACED ( 10560 30240 ) N ;
    - fill_8 sg13g2_inv_1 + PLACED ( 12000 30240 ) N ;
    - fill_9 sg13g2_inv_1 + PLACED ( 13440 30240 ) N ;
    - fill_10 sg13g2_inv_1 + PLACED ( 14880 30240 ) N ;
    - fill_11 sg13g2_inv_1 + PLACED ( 16320 30240 ) N ;
    - fill_12 sg13g2_inv_1 + PLACED ( 17760 30240 ) N ;
    - fill_13 sg13g2_inv_1 + PLACED ( 19200 30240 ) N ;
    - fill_14 sg13g2_inv_1 + PLACED ( 20640 30240 ) N ;
    - fill_15 sg13g2_inv_1 + PLACED ( 22080 30240 ) N ;
    - fill_16 sg13g2_inv_1 + PLACED ( 23520 30240 ) N ;
    - fill_17 sg13g2_inv_1 + PLACED ( 24960 30240 ) N ;
    - fill_18 sg13g2_inv_1 + PLACED ( 26400 30240 ) N ;
    - fill_19 sg13g2_inv_1 + PLACED ( 27840 30240 ) N ;
    - fill_20 sg13g2_inv_1 + PLACED ( 480 34020 ) FS ;
    - fill_21 sg13g2_inv_1 + PLACED ( 1920 34020 ) FS ;
    - fill_22 sg13g2_inv_1 + PLACED ( 3360 34020 ) FS ;
    - fill_23 sg13g2_inv_1 + PLACED ( 4800 34020 ) FS ;
    - fill_24 sg13g2_inv_1 + PLACED ( 6240 34020 ) FS ;
    - fill_25 sg13g2_inv_1 + PLACED ( 7680 34020 ) FS ;
    - fill_26 sg13g2_inv_1 + PLACED ( 9120 34020 ) FS ;
    - fill_27 sg13g2_inv_1 + PLACED ( 10560 34020 ) FS ;
    - fill_28 sg13g2_inv_1 + PLACED ( 12000 34020 ) FS ;
    - fill_29 sg13g2_inv_1 + PLACED ( 13440 34020 ) FS ;
    - fill_30 sg13g2_inv_1 + PLACED ( 14880 34020 ) FS ;
    - fill_31 sg13g2_inv_1 + PLACED ( 16320 34020 ) FS ;
    - fill_32 sg13g2_inv_1 + PLACED ( 17760 34020 ) FS ;
    - fill_33 sg13g2_inv_1 + PLACED ( 19200 34020 ) FS ;
    - fill_34 sg13g2_inv_1 + PLACED ( 20640 34020 ) FS ;
    - fill_35 sg13g2_inv_1 + PLACED ( 22080 34020 ) FS ;
    - fill_36 sg13g2_inv_1 + PLACED ( 23520 34020 ) FS ;
    - fill_37 sg13g2_inv_1 + PLACED ( 24960 34020 ) FS ;
    - fill_38 sg13g2_inv_1 + PLACED ( 26400 34020 ) FS ;
    - fill_39 sg13g2_inv_1 + PLACED ( 27840 34020 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 39840 30240 ) ;
END BLOCKAGES
END DESIGN
