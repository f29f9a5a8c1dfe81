VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118098 FS DO 2600 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_cring.u_macro fakeram_256x128 + FIXED ( 15066 8100 ) FN ;
    - u_bank0.u_macro fakeram_256x64 + FIXED ( 15066 50490 ) N ;
    - u_bank1.u_macro fakeram_256x64 + FIXED ( 31806 8100 ) N ;
    - u_bank2.u_macro fakeram_256x64 + FIXED ( 80000 50490 ) FN ;
    - u_bank3.u_macro fakeram_256x64 + FIXED ( 31806 92880 ) FN ;
    - now_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 33000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - mac_rx_sof + NET mac_rx_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 20000 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + PLACED ( 250 15000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 70000 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 15000 ) ( 141480 15000 ) ;
END SPECIALNETS
NETS 1 ;
    - mac_rx_sof ( PIN mac_rx_sof ) ( now_reg_0 D ) ;
END NETS
END DESIGN
