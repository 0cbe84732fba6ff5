VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_capture.u_copy0_bank0.u_regfile fakeregfile_64x64 + FIXED ( 10000 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
    - TAP_TAPCELL_ROW_1_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) N ;
    - u_issue.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) FS ;
    - u_issue.valid_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3672 2160 ) FS ;
    - u_issue.valid_q\[1\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
    - u_issue._0101_ INVx1_ASAP7_75t_R + PLACED ( 5022 2160 ) FS ;
    - u_issue._0102_ NAND2x1_ASAP7_75t_R + PLACED ( 5238 2160 ) FS ;
    - u_issue._0103_ AO32x1_ASAP7_75t_L + PLACED ( 5508 2160 ) FS ;
    - u_issue._0104_ OR3x1_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - u_issue._0105_ AND2x2_ASAP7_75t_R + PLACED ( 4104 2430 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 4374 2430 ) N ;
    - output2 BUFx3_ASAP7_75t_SL + PLACED ( 4752 2430 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 5130 2430 ) FN ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 5454 2430 ) N ;
    - rebuffer5 INVx2_ASAP7_75t_R + PLACED ( 5886 2160 ) FS ;
    - rebuffer6 INVx2_ASAP7_75t_R + PLACED ( 6102 2160 ) FS ;
    - load_slew7 BUFx2_ASAP7_75t_R + PLACED ( 5886 2430 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 6318 2160 ) FS ;
    - u_issue._0106_ TIEHIx1_ASAP7_75t_R + PLACED ( 6210 2430 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 6642 2160 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6966 2160 ) FS ;
    - FILLER_1_3 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6426 2430 ) N ;
    - FILLER_1_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6642 2430 ) N ;
END COMPONENTS
END DESIGN
