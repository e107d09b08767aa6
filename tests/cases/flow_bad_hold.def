VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oleron ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 165000 ) ;
COMPONENTS 6 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 53580 79584 ) FN ;
    - u_tcache.u_fill.bank_wdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 70000 ) N ;
    - u_tcache.u_fill.bank_wdata\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 70270 ) N ;
    - hold1 HB4xp67_ASAP7_75t_L + PLACED ( 51000 70000 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 51000 70270 ) N ;
    - _7_ INVx1_ASAP7_75t_L + PLACED ( 52000 70000 ) N ;
END COMPONENTS
NETS 4 ;
    - n1 ( u_tcache.u_fill.bank_wdata\[0\]$_DFFE_PP_ QN ) ( hold1 A ) ( hold2 A ) ;
    - n2 ( hold1 Y ) ( _7_ A ) ;
    - n3 ( _7_ Y ) ( u_bank0.u_macro wd_in[0] ) ;
    - n4 ( hold2 Y ) ( u_tcache.u_fill.bank_wdata\[1\]$_DFFE_PP_ SI ) ;
END NETS
END DESIGN
