VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN removed_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 2 ;
    - u_hold_fix sg13g2_dlygate4sd3_1 + PLACED ( 2880 3780 ) N ;
    - u_register sg13g2_dfrbpq_1 + PLACED ( 5760 3780 ) N ;
END COMPONENTS
END DESIGN
