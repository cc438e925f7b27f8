# ============================================================
# north_pin.def
# Block with a signal pin on the north edge
# ============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 1 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -13000 ) ( 800 13000 )
        + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -13000 ) ( 800 13000 )
        + FIXED ( 30000 15000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 29958 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 16000 12000 ) ( 24000 18000 ) ;
    - LAYER M2 RECT ( 16000 12000 ) ( 24000 18000 ) ;
    - LAYER M3 RECT ( 16000 12000 ) ( 24000 18000 ) ;
    - LAYER M4 RECT ( 16000 12000 ) ( 24000 18000 ) ;
    - PLACEMENT RECT ( 16000 12000 ) ( 24000 18000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 28000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 10000 ) ( 38000 10000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 30000 2000 ) ( 30000 28000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 38000 20000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL
      + ROUTED M4 ( 42 10000 ) ( 2500 * ) ;
    - data_out ( PIN data_out ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M5 ( 20000 29958 ) ( * 27500 ) ;
END NETS
END DESIGN
