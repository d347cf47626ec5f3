# ============================================================================
# bad_bank_path.def  Bank read path with an extra stage after the macro
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 6 ;
    - u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_gather.u_footprint.request_valid\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 20250 ) N ;
    - u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
    - u_crossbar.g_bank\[0\].u_bank.extra_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 20520 ) FS ;
    - u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 20790 ) N ;
    - u_crossbar.read_data\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 20520 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro clk )
      ( u_gather.u_footprint.request_valid\[0\]$_DFF_P_ CLK )
      ( u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ CLK )
      ( u_crossbar.g_bank\[0\].u_bank.extra_stage$_DFF_P_ CLK )
      ( u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ CLK )
      ( u_crossbar.read_data\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - request ( u_gather.u_footprint.request_valid\[0\]$_DFF_P_ QN )
      ( u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ D ) + USE SIGNAL ;
    - bank_enable ( u_crossbar.g_bank\[0\].u_bank.bank_valid$_DFF_P_ QN )
      ( u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro ce_in ) + USE SIGNAL ;
    - macro_data ( u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro rd_out[0] )
      ( u_crossbar.g_bank\[0\].u_bank.extra_stage$_DFF_P_ D ) + USE SIGNAL ;
    - staged_data ( u_crossbar.g_bank\[0\].u_bank.extra_stage$_DFF_P_ QN )
      ( u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - bank_data ( u_crossbar.g_bank\[0\].u_bank.read_data\[0\]$_DFFE_PP_ QN )
      ( u_crossbar.read_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
