VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttd_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 215460 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 2078 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 2078 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 203490 N DO 2078 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_overlap.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2880 3780 ) N ;
    - u_overlap.u_sram.rd_data\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100320 141120 ) N ;
    - u_fft.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 800160 181440 ) N ;
    - _1000_ sg13g2_tielo + PLACED ( 900000 181440 ) N ;
END COMPONENTS
PINS 4 ;
    - elem_i[0] + NET elem_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 100800 ) N ;
    - bin_valid + NET bin_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 20160 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 60480 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000220 62160 ) N ;
END PINS
NETS 4 ;
    - elem_i[0] ( PIN elem_i[0] ) ( u_fft.count\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - bin_valid ( PIN bin_valid ) ( u_fft.count\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_overlap.u_sram.rd_data\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _1000_ L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
