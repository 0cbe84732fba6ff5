VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 6642 2160 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6966 2160 ) FS ;
    - FILLER_1_3 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6426 2430 ) N ;
    - FILLER_1_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6642 2430 ) N ;
END COMPONENTS
END DESIGN
