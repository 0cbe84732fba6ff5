VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - u_queue.u_way0_low.u_regfile fakeregfile_64x64 + FIXED ( 2160 2160 ) N ;
    - u_queue.u_way0_high.u_regfile fakeregfile_64x64 + FIXED ( 12000 40000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 99958 ) N ;
    - dsp_ready + NET dsp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40000 99965 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60000 99988 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - dsp_ready ( PIN dsp_ready ) ( flop_b QN ) + USE SIGNAL
      + ROUTED M8 ( 40000 90000 ) ( 40000 99965 ) ;
END NETS
END DESIGN
