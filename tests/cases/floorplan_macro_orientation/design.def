# Slice-like layout whose only macro is turned R180 (S): check_floorplan.py must fail it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 57570 N DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_ram fakeram7_256x32 + FIXED ( 2160 2160 ) S ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 40500 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30540 40500 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 31080 40500 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 31620 40500 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 32160 40500 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 32700 40500 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 33240 40500 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 33780 40500 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 34320 40500 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 34860 40500 ) N ;
    - u_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 35400 40500 ) N ;
    - u_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 35940 40500 ) N ;
END COMPONENTS
PINS 27 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -27840 -144 ) ( 27840 144 )
        + FIXED ( 30000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -27840 -144 ) ( 27840 144 )
        + FIXED ( 30000 32700 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 57852 59964 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 30012 59964 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 30012 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 30972 59964 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 30972 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 31932 59964 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 31932 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 32892 59964 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 32892 ) W ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 33852 59964 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 33852 ) W ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 34812 59964 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 34812 ) W ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 35772 59964 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 35772 ) W ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 36732 59964 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 36732 ) W ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 37692 59964 ) S ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 37692 ) W ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 38652 59964 ) S ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 38652 ) W ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 39612 59964 ) S ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 39612 ) W ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 40572 59964 ) S ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 59964 40572 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 30000 ) ( 57840 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 32700 ) ( 57840 32700 ) ;
END SPECIALNETS
NETS 25 ;
    - core_clk ( PIN core_clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_7 CLK ) ( u_flop_8 CLK ) ( u_flop_9 CLK ) ( u_flop_10 CLK ) ( u_flop_11 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_flop_7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_flop_8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_flop_9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_flop_10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_flop_11 QN ) + USE SIGNAL ;
END NETS
END DESIGN
