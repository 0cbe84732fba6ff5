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
    - u_issue._0101_ INVx1_ASAP7_75t_R + PLACED ( 5076 2160 ) FS ;
    - u_issue._0102_ NAND2x1_ASAP7_75t_R + PLACED ( 5238 2160 ) FS ;
    - u_issue._0103_ AO32x1_ASAP7_75t_L + PLACED ( 5508 2160 ) FS ;
    - u_issue._0104_ OR3x1_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - u_issue._0105_ AND2x2_ASAP7_75t_R + PLACED ( 4104 2430 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 4374 2430 ) N ;
