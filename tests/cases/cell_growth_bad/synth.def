VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 4 ;
    - u_issue.ready_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_issue._0001_ INVx1_ASAP7_75t_R ;
    - u_issue._0002_ BUFx2_ASAP7_75t_R ;
    - u_capture.u_copy0_bank0.u_regfile fakeregfile_64x64 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - iss_ready[0] + NET iss_ready[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_issue.ready_q$_DFF_P_ CLK ) ( u_capture.u_copy0_bank0.u_regfile wclk ) + USE CLOCK ;
    - iss_ready[0] ( PIN iss_ready[0] ) ( u_issue._0002_ A ) + USE SIGNAL ;
    - u_issue._0003_ ( u_issue._0002_ Y ) ( u_issue._0001_ A ) + USE SIGNAL ;
    - u_issue._0004_ ( u_issue._0001_ Y ) ( u_issue.ready_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
