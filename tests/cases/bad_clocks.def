# ============================================================================
# bad_clocks.def  Bank macro clocked four buffers after its registers
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 8 ;
    - u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
    - u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 20520 ) FS ;
    - clock_root BUFx12_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
    - clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 35010 20250 ) N ;
    - clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 35010 20520 ) FS ;
    - clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 35010 20790 ) N ;
    - clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 35010 21060 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_trunk ( clock_root Y ) ( clock_delay_0 A )
      ( u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ CLK )
      ( u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - clock_delayed_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE SIGNAL ;
    - clock_delayed_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE SIGNAL ;
    - clock_delayed_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE SIGNAL ;
    - clock_macro ( clock_delay_3 Y ) ( u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
