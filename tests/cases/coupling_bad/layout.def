VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katydid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;
COMPONENTS 4 ;
    - u_pad_disc_0 sg13g2_IOPadIn + FIXED ( 140000 160000 ) FW ;
    - u_pad_disc_1 sg13g2_IOPadIn + FIXED ( 140000 240000 ) FW ;
    - u_pad_disc_2 sg13g2_IOPadIn + FIXED ( 140000 320000 ) FW ;
    - u_pad_disc_3 sg13g2_IOPadIn + FIXED ( 140000 400000 ) FW ;
END COMPONENTS
SPECIALNETS 1 ;
    - stray_poly
      + ROUTED GatPoly 200 ( 385000 500000 ) ( 385000 520000 ) + USE SIGNAL ;
END SPECIALNETS
NETS 5 ;
    - disc_in_0 ( u_pad_disc_0 p2c ) + USE SIGNAL
      + ROUTED Metal3 ( 319900 200000 ) ( 350000 * ) Via2_YX
      NEW Metal2 ( 350000 200000 ) ( * 700000 ) ;
    - disc_in_1 ( u_pad_disc_1 p2c ) + USE SIGNAL
      + ROUTED Metal3 ( 319900 280000 ) ( 351200 * ) Via2_YX
      NEW Metal2 ( 351200 280000 ) ( * 700000 ) ;
    - disc_in_2 ( u_pad_disc_2 p2c ) + USE SIGNAL
      + ROUTED Metal3 ( 319900 360000 ) ( 380000 * ) Via2_YX
      NEW Metal2 ( 380000 360000 ) ( * 700000 ) ;
    - disc_in_3 ( u_pad_disc_3 p2c ) + USE SIGNAL
      + ROUTED Metal3 ( 319900 440000 ) ( 450000 * ) Via2_YX
      NEW Metal2 ( 450000 440000 ) ( * 700000 ) ;
    - stray_metal + USE SIGNAL
      + ROUTED Metal2 ( 450350 600000 ) ( * 620000 ) ;
END NETS
END DESIGN
