VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tartu_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_list.g_link\[0\].u_macro.u_macro fakeram7_2048x39 + FIXED ( 1000 1000 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 12000 4000 ) N ;
    - sram_clock1 BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9000 2000 ) N ;
    - g_port\[3\].u_port.valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 6000 ) N ;
    - u_list.count_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 6000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 16000 6000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 8000 ) N ;
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 15000 8000 ) N ;
    - TAP_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 12000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( sram_clock1 A ) ( g_port\[3\].u_port.valid_q$_DFF_P_ CLK )
      ( u_list.count_q\[0\]$_SDFF_PP0_ CLK ) ( scan_lockup_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 12000 4000 ) ( 16000 * )
      NEW M4 ( 12000 4000 ) ( 9000 * ) ;
    - sram_clock2 ( sram_clock1 Y ) ( u_list.g_link\[0\].u_macro.u_macro clk ) + USE CLOCK ;
    - valid ( g_port\[3\].u_port.valid_q$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - count ( u_list.count_q\[0\]$_SDFF_PP0_ QN ) ( hold1 A ) + USE SIGNAL ;
    - grant ( hold1 Y ) ( _101_ B ) + USE SIGNAL
      + ROUTED M2 ( 14000 8000 ) ( 15000 * ) ;
END NETS
END DESIGN
