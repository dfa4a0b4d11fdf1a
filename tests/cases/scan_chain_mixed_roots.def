VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttd_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 215460 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 2078 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_overlap.west_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - u_fft.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 200160 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - sclk + NET sclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 100800 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 110880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 60480 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 62160 ) N ;
END PINS
NETS 5 ;
    - sclk ( PIN sclk ) ( u_overlap.west_q\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_fft.count\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_overlap.west_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_link ( u_overlap.west_q\[0\]$_DFF_PN0_ Q ) ( u_fft.count\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fft.count\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
