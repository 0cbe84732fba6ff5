VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_issue.state_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 1080 ) N ;
    - u_issue.data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_issue.data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 14000 1350 ) FS ;
    - u_issue.data_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 500 10000 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_issue.state_q CLK ) + USE SIGNAL ;
    - state ( u_issue.state_q QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( u_issue.data_q\[0\] D ) ( u_issue.data_q\[1\] D ) + USE SIGNAL ;
    - net2 ( rebuffer2 A ) + USE SIGNAL ;
    - net3 ( rebuffer2 Y ) ( u_issue.data_q\[2\] D ) + USE SIGNAL ;
END NETS
END DESIGN
