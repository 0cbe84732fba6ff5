VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 9 ;
    - u_issue.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_issue._0001_ INVx2_ASAP7_75t_L + PLACED ( 3618 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4482 2160 ) N ;
    - spare_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_capture.u_copy0_bank0.u_regfile fakeregfile_64x64 + FIXED ( 8000 2160 ) N ;
    - TAP_TAPCELL_ROW_0_5 TAPCELL_ASAP7_75t_R + FIXED ( 2052 2160 ) N ;
    - PHY_EDGE_ROW_0_Left_6 TAPCELL_ASAP7_75t_R + FIXED ( 1944 2160 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5238 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - iss_ready[0] + NET iss_ready[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_issue.ready_q$_DFF_P_ CLK ) ( u_capture.u_copy0_bank0.u_regfile wclk ) + USE CLOCK ;
    - iss_ready[0] ( PIN iss_ready[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( spare_buffer_4 A ) ( u_issue._0001_ A ) + USE SIGNAL ;
    - u_issue._0004_ ( u_issue._0001_ Y ) ( u_issue.ready_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
