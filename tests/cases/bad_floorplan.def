# ============================================================================
# bad_floorplan.def  Placement that breaks the floorplan and scan plan
# ============================================================================
# A square core, a turned macro, two macros that overlap, a tile port on the
# west edge, a flop without scan, a broken chain and a supply strap on M5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 62000 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 62000 2430 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_crossbar.gen_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) W ;
    - u_crossbar.gen_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 50000 ) N ;
    - u_gather.u_sram.u_macro fakeram_256x64 + FIXED ( 12000 52000 ) FN ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 62000 2160 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 64000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 62000 2430 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 50000 ) N ;
    - tile_in_valid + NET tile_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 80000 ) N ;
    - vis_out_valid + NET vis_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -40 -40 ) ( 40 40 )
        + PLACED ( 50000 104320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 480 + SHAPE STRIPE ( 70000 2160 ) ( 70000 102160 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( plain_flop CLK ) ( scan_flop CLK ) + USE SIGNAL ;
    - tile_in_valid ( PIN tile_in_valid ) ( plain_flop D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
