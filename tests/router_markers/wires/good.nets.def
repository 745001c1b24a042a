NETS 2 ;
    - n1 + USE SIGNAL
      + ROUTED M2 ( 1000 1008 ) ( 2000 * ) VIA23 ( * 3000 )
      NEW M2 ( 2000 1008 ) ( 3000 * ) RECT ( -9 -9 9 9 )  ;
    - n2 + USE SIGNAL
      + ROUTED M3 ( 4000 1000 ) ( * 2000 9 ) ;
END NETS
