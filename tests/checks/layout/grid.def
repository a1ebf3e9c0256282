VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- g1 sg13g2_nand2_1 + PLACED ( 16800 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 48000 3780 )
    NEW Metal2 2000 + SHAPE STRIPE ( 24000 0 ) ( 24000 7560 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 48000 0 )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 48000 7560 ) ;
END SPECIALNETS
END DESIGN
