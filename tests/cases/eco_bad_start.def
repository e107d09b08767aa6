NETS 1 ;
    - eco_bad ( cell_a Y ) ( cell_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * )
      NEW M2 ( 5000 1000 ) VIA23 ;
END NETS
