VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1216 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1216 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 37570 N DO 1216 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_pair0_west test_block + FIXED ( 2160 2160 ) FN ;
    - u_pair0_east test_block + FIXED ( 20160 2160 ) N ;
    - u_pair1_west test_block + FIXED ( 40160 2160 ) FN ;
    - u_pair1_east test_block + FIXED ( 58160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -17000 ) ( 800 17000 )
        + FIXED ( 35000 20000 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 39958 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4172 39965 ) N ;
    - a[2] + NET a[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4345 39958 ) N ;
    - a[3] + NET a[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4517 39965 ) N ;
    - a[4] + NET a[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4690 39958 ) N ;
    - a[5] + NET a[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4862 39965 ) N ;
    - a[6] + NET a[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5034 39958 ) N ;
    - b[0] + NET b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5724 39965 ) N ;
    - b[1] + NET b[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5896 39958 ) N ;
    - b[2] + NET b[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6069 39965 ) N ;
    - b[3] + NET b[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6241 39958 ) N ;
    - b[4] + NET b[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6414 39965 ) N ;
END PINS
END DESIGN
