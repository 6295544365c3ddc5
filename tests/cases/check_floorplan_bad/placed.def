# ------------------------------------------------------------------------------
# placed.def
# Placement that breaks the floorplan and scan targets
# ------------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trigger_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;

# A row below the notch, and one that runs into it
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60000 N DO 2700 BY 1 STEP 54 0 ;

# The macro faces away from its logic, an inverter sits in the notch
COMPONENTS 6 ;
    - vertices fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
    - driver BUFx2_ASAP7_75t_L + PLACED ( 60000 12000 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 40000 30000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 42000 30000 ) N ;
    - gate AND2x2_ASAP7_75t_L + PLACED ( 44000 1080 ) N ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 120000 80000 ) N ;
END COMPONENTS

# The trigger leaves on the bottom edge
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 54800 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - trg_out + NET trg_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - trg_sync + NET trg_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50000 ) N ;
END PINS

# The notch lacks its placement blockage and two routing layers
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M2 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M3 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M4 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M5 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M6 RECT ( 90000 55000 ) ( 150000 100000 ) ;
    - LAYER M7 RECT ( 90000 55000 ) ( 150000 100000 ) ;
END BLOCKAGES

# A supply strap on a signal layer
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 800 + SHAPE STRIPE ( 20000 1080 ) ( 20000 50000 )
      NEW M9 800 + SHAPE STRIPE ( 30000 1080 ) ( 30000 50000 ) ;
END SPECIALNETS

# One chain, through a flop of each clock
NETS 9 ;
    - clk ( PIN clk ) ( first CLK ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) ( second CLK ) ( vertices clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate B ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link ( first QN ) ( second SI ) ( driver A ) + USE SIGNAL ;
    - tail ( second QN ) ( gate A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( gate Y ) + USE SIGNAL ;
    - enable ( driver Y ) ( vertices ce_in ) ( vertices we_in ) + USE SIGNAL ;
    - trg_out ( PIN trg_out ) ( stray Y ) + USE SIGNAL ;
END NETS

END DESIGN
