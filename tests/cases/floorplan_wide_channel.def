VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3252480 2158380 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 6764 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 2150820 FS DO 6764 BY 1 STEP 480 0 ;
REGIONS 2 ;
    - column ( 2952960 20160 ) ( 3249600 2138220 ) ;
    - spine ( 20160 985320 ) ( 2902560 1170540 ) ;
END REGIONS
COMPONENTS 4 ;
    - u_channel0 ttd_channel + FIXED ( 20160 1703520 ) FS ;
    - u_channel1 ttd_channel + FIXED ( 20160 1170540 ) FS ;
    - u_channel2 ttd_channel + FIXED ( 20160 512820 ) N ;
    - u_channel3 ttd_channel + FIXED ( 20160 20160 ) N ;
END COMPONENTS
END DESIGN
