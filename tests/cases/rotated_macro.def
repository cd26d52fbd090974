VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN band_correlator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1132320 876960 ) ;
COMPONENTS 3 ;
    - u_sample_ping/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 0 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_sample_pong/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 0 204120 ) E + HALO 10000 10000 10000 10000 ;
    - u_state/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 754400 ) N + HALO 10000 10000 10000 10000 ;
END COMPONENTS
END DESIGN
