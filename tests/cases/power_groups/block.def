VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 9 ;
    - u_ram fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 30000 2160 ) FS ;
    - count\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 3240 ) N ;
    - count\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 30000 4320 ) FS ;
    - _10_ NAND2xp5_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 32000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 28000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 34000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 1500 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 2500 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_ram clk ) ( u_gate.u_icg CLK )
      ( count\[0\]$_SDFFE_PP0P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 30100 1200 ) ( 30100 3300 ) ;
    - gclk ( u_gate.u_icg GCLK ) ( count\[1\]$_SDFFE_PP0P_ CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_gate.u_icg ENA ) ( _10_ A ) + USE SIGNAL ;
    - _01_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL ;
    - _02_ ( _11_ Y ) ( count\[0\]$_SDFFE_PP0P_ D ) ( count\[1\]$_SDFFE_PP0P_ D ) ( _10_ B ) + USE SIGNAL ;
END NETS
END DESIGN
