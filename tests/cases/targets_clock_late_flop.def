# ---------------------------------------------------------------------
# targets_clock_late_flop.def    One flop behind four delay cells
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_clock_late_flop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 190 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - ff_near sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - ff_late sg13g2_dfrbpq_1 + PLACED ( 76800 7560 ) FS ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 24000 3780 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 36000 3780 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 48000 3780 ) N ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -120 0 ) ( 120 500 ) + PLACED ( 2640 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -120 0 ) ( 120 500 ) + PLACED ( 3600 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -120 0 ) ( 120 500 ) + PLACED ( 4560 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( ff_near CLK ) ( delay_0 A ) ;
    - d ( PIN d ) ( ff_near D ) ( ff_late D ) ;
    - rst_n ( PIN rst_n ) ( ff_near RESET_B ) ( ff_late RESET_B ) ;
    - late_0 ( delay_0 X ) ( delay_1 A ) ;
    - late_1 ( delay_1 X ) ( delay_2 A ) ;
    - late_2 ( delay_2 X ) ( delay_3 A ) ;
    - late_3 ( delay_3 X ) ( ff_late CLK ) ;
END NETS
END DESIGN
