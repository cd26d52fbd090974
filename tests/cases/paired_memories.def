VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vendome_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1228480 1000000 ) ;
COMPONENTS 5 ;
    - u_history0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_history1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 182560 ) N + HALO 10000 10000 10000 10000 ;
    - u_history2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 321340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_history3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 500120 ) N + HALO 10000 10000 10000 10000 ;
    - u_params.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 638900 ) FS + HALO 10000 10000 10000 10000 ;
END COMPONENTS
END DESIGN
