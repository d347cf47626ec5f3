# ============================================================================
# bad_slvt.def  Ten logic cells, four of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 11 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - fast_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - regular_1 INVx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - regular_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - regular_3 BUFx2_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - low_0 INVx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - low_1 INVx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
END COMPONENTS
END DESIGN
