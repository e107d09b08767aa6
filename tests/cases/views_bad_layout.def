VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oleron ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_gather.brr_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - src_axi_rvalid + NET src_axi_rvalid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_gather.brr_data\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_gather.brr_data\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_gather.brr_data\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - src_axi_rvalid ( PIN src_axi_rvalid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_gather.brr_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
