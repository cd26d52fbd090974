VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN band_correlator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 48 ;
    - u_memory/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 10000 ) N ;
    - u_accumulator/sum_0 sg13g2_sdfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - u_accumulator/sum_1 sg13g2_sdfrbpq_1 + PLACED ( 26800 3780 ) N ;
    - u_accumulator/sum_2 sg13g2_sdfrbpq_1 + PLACED ( 43600 3780 ) N ;
    - u_accumulator/sum_3 sg13g2_sdfrbpq_1 + PLACED ( 60400 3780 ) N ;
    - u_accumulator/sum_4 sg13g2_sdfrbpq_1 + PLACED ( 77200 3780 ) N ;
    - u_accumulator/sum_5 sg13g2_sdfrbpq_1 + PLACED ( 94000 3780 ) N ;
    - u_accumulator/sum_6 sg13g2_sdfrbpq_1 + PLACED ( 110800 3780 ) N ;
    - u_accumulator/sum_7 sg13g2_sdfrbpq_1 + PLACED ( 127600 3780 ) N ;
    - u_accumulator/sum_8 sg13g2_sdfrbpq_1 + PLACED ( 144400 3780 ) N ;
    - u_accumulator/sum_9 sg13g2_sdfrbpq_1 + PLACED ( 161200 3780 ) N ;
    - u_accumulator/carry_0 sg13g2_nand2_1 + PLACED ( 10000 7560 ) N ;
    - u_accumulator/carry_1 sg13g2_nand2_1 + PLACED ( 11920 7560 ) N ;
    - u_accumulator/carry_2 sg13g2_nand2_1 + PLACED ( 13840 7560 ) N ;
    - u_accumulator/carry_3 sg13g2_nand2_1 + PLACED ( 15760 7560 ) N ;
    - u_accumulator/carry_4 sg13g2_nand2_1 + PLACED ( 17680 7560 ) N ;
    - u_accumulator/carry_5 sg13g2_nand2_1 + PLACED ( 19600 7560 ) N ;
    - u_accumulator/carry_6 sg13g2_nand2_1 + PLACED ( 21520 7560 ) N ;
    - u_accumulator/carry_7 sg13g2_nand2_1 + PLACED ( 23440 7560 ) N ;
    - u_accumulator/carry_8 sg13g2_nand2_1 + PLACED ( 25360 7560 ) N ;
    - u_accumulator/carry_9 sg13g2_nand2_1 + PLACED ( 27280 7560 ) N ;
    - u_accumulator/carry_10 sg13g2_nand2_1 + PLACED ( 29200 7560 ) N ;
    - u_accumulator/carry_11 sg13g2_nand2_1 + PLACED ( 31120 7560 ) N ;
    - u_accumulator/carry_12 sg13g2_nand2_1 + PLACED ( 33040 7560 ) N ;
    - u_accumulator/carry_13 sg13g2_nand2_1 + PLACED ( 34960 7560 ) N ;
    - u_accumulator/carry_14 sg13g2_nand2_1 + PLACED ( 36880 7560 ) N ;
    - u_accumulator/carry_15 sg13g2_nand2_1 + PLACED ( 38800 7560 ) N ;
    - u_accumulator/carry_16 sg13g2_nand2_1 + PLACED ( 40720 7560 ) N ;
    - u_accumulator/carry_17 sg13g2_nand2_1 + PLACED ( 42640 7560 ) N ;
    - u_accumulator/carry_18 sg13g2_nand2_1 + PLACED ( 44560 7560 ) N ;
    - u_accumulator/carry_19 sg13g2_nand2_1 + PLACED ( 46480 7560 ) N ;
    - rebuffer3 sg13g2_buf_4 + PLACED ( 60000 7560 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 12400 11340 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 14800 11340 ) N ;
    - hold3 sg13g2_buf_2 + PLACED ( 17200 11340 ) N ;
    - hold4 sg13g2_buf_2 + PLACED ( 19600 11340 ) N ;
    - hold5 sg13g2_buf_2 + PLACED ( 22000 11340 ) N ;
    - hold6 sg13g2_buf_2 + PLACED ( 24400 11340 ) N ;
    - hold7 sg13g2_buf_2 + PLACED ( 26800 11340 ) N ;
    - hold8 sg13g2_buf_2 + PLACED ( 29200 11340 ) N ;
    - hold9 sg13g2_buf_2 + PLACED ( 31600 11340 ) N ;
    - hold10 sg13g2_buf_2 + PLACED ( 34000 11340 ) N ;
    - hold11 sg13g2_buf_2 + PLACED ( 36400 11340 ) N ;
    - u_accumulator/hold12 sg13g2_buf_2 + PLACED ( 40000 11340 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 60000 11340 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 60960 11340 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 61920 11340 ) N ;
    - FILLER_3 sg13g2_fill_2 + PLACED ( 62880 11340 ) N ;
END COMPONENTS
END DESIGN
