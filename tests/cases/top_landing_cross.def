# Excerpt of the routed tsu_top DEF with one net added by hand: u_port1, the
# three nets of top_landing_deep.def on its pins, and net_cross, a top net on no
# partition pin whose M3 wire runs up through the partition from the hub strip
# to the channel. Every one but mac_rel_ready must be a landing fault.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263952 334800 ) ;

COMPONENTS 1 ;
    - u_port1 tsu_port + FIXED ( 137808 33600 ) N ;
END COMPONENTS

NETS 4 ;
    - _03555_ ( u_port1 evt_desc_drop ) + USE SIGNAL
      + ROUTED M4 ( 245772 178044 ) RECT ( 11 -12 37 12 ) 
      NEW M5 ( 245772 174736 ) RECT ( -12 -28 12 -15 ) 
      NEW M2 ( 245727 178281 ) RECT ( -41 -9 -5 9 ) 
      NEW M6 ( 190864 174736 ) ( 245772 * )
      NEW M5 ( 245772 174736 ) ( * 178044 )
      NEW M4 ( 245745 178044 ) ( 245772 * )
      NEW M3 ( 245745 178044 ) ( * 178281 )
      NEW M2 ( 245727 178281 ) ( 245745 * )
      NEW M5 ( 245772 174736 ) VIA56
      NEW M4 ( 245772 178044 ) VIA45
      NEW M3 ( 245745 178044 ) VIA34
      NEW M2 ( 245745 178281 ) VIA23
      NEW M1 ( 245727 178281 ) VIA12 ;
    - net1143 ( u_port1 desc_ready ) + USE SIGNAL
      + ROUTED M4 ( 154413 18300 ) RECT ( 8 -12 28 12 ) 
      NEW M2 ( 154413 18279 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 154380 36112 ) RECT ( -12 15 12 28 ) 
      NEW M6 ( 153180 36112 ) ( 154380 * )
      NEW M5 ( 154380 18300 ) ( * 36112 )
      NEW M4 ( 154380 18300 ) ( 154413 * )
      NEW M3 ( 154413 18279 ) ( * 18300 )
      NEW M5 ( 154380 36112 ) VIA56
      NEW M4 ( 154380 18300 ) VIA45
      NEW M3 ( 154413 18300 ) VIA34
      NEW M2 ( 154413 18279 ) VIA23
      NEW M1 ( 154413 18279 ) VIA12 ;
    - net348 ( u_port1 mac_rel_ready ) + USE SIGNAL
      + ROUTED M4 ( 257877 152412 ) ( 263565 * )
      NEW M3 ( 263565 152412 ) ( * 152433 )
      NEW M2 ( 263565 152433 ) ( 263709 * )
      NEW M3 ( 263565 152412 ) VIA34
      NEW M2 ( 263565 152433 ) VIA23
      NEW M1 ( 263709 152433 ) VIA12 ;
    - net_cross + USE SIGNAL
      + ROUTED M3 ( 200016 30000 ) ( * 180000 ) ;
END NETS

END DESIGN
