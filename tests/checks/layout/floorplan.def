VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
- u_state/first sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
- u_state/second sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
- g1 sg13g2_nand2_1 + PLACED ( 16800 0 ) N ;
- g2 sg13g2_nand2_1 + PLACED ( 18720 0 ) N ;
- g3 sg13g2_nand2_1 + PLACED ( 20640 0 ) N ;
- g4 sg13g2_nand2_1 + PLACED ( 22560 0 ) N ;
- g5 sg13g2_nand2_1 + PLACED ( 16800 3780 ) FS ;
- g6 sg13g2_nand2_1 + PLACED ( 18720 3780 ) FS ;
- g7 sg13g2_nand2_1 + PLACED ( 20640 3780 ) FS ;
- g8 sg13g2_nand2_1 + PLACED ( 22560 3780 ) FS ;
- fill1 sg13g2_fill_1 + PLACED ( 24480 0 ) N ;
- fill2 sg13g2_fill_1 + PLACED ( 24960 0 ) N ;
- fill3 sg13g2_fill_1 + PLACED ( 25440 0 ) N ;
- fill4 sg13g2_fill_1 + PLACED ( 25920 0 ) N ;
- fill5 sg13g2_fill_1 + PLACED ( 26400 0 ) N ;
- fill6 sg13g2_fill_1 + PLACED ( 24480 3780 ) FS ;
- fill7 sg13g2_fill_1 + PLACED ( 24960 3780 ) FS ;
- fill8 sg13g2_fill_1 + PLACED ( 25440 3780 ) FS ;
- fill9 sg13g2_fill_1 + PLACED ( 25920 3780 ) FS ;
- fill10 sg13g2_fill_1 + PLACED ( 26400 3780 ) FS ;
END COMPONENTS
END DESIGN
