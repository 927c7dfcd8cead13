# hold1 carries scan_in[0] to the SI of a CSN flop and is classified. hold2
# hangs on the flop's QN and drives a net with no load, so it reaches no
# endpoint and must be reported as not classified.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_classes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
REGIONS 1 ;
- port_strip ( 0 0 ) ( 21600 1080 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 3 ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- u_builder.csn\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_builder.csn\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
- link ( hold1 Y ) ( u_builder.csn\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
- csn_q ( u_builder.csn\[0\]$_DFF_P_ QN ) ( hold2 A ) + USE SIGNAL ;
- open ( hold2 Y ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
- port_strip + REGION port_strip ;
END GROUPS
END DESIGN
