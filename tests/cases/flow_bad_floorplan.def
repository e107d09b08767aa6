VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oleron ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 165000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1890 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1350 2160 N DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_rcache0.u_macro fakeram_256x128 + FIXED ( 1350 79584 ) FN ;
    - u_rcache1.u_macro fakeram_256x128 + FIXED ( 36860 79584 ) N ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 53580 79584 ) FN ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 89090 79584 ) N ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 105810 79584 ) FN ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 141320 79584 ) S ;
    - u_bank4.u_macro fakeram_256x128 + FIXED ( 158040 79584 ) FN ;
    - u_bank5.u_macro fakeram_256x128 + FIXED ( 193550 79584 ) N ;
    - u_bank6.u_macro fakeram_256x128 + FIXED ( 210270 79584 ) FN ;
    - u_bank7.u_macro fakeram_256x128 + FIXED ( 245780 79584 ) N ;
    - brr_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 120000 70000 ) N ;
    - brr_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 30000 20000 ) N ;
    - _1_ AND2x2_ASAP7_75t_SL + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - src_axi_araddr[1] + NET src_axi_araddr[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 10000 0 ) N ;
    - src_axi_araddr[0] + NET src_axi_araddr[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 11000 0 ) N ;
    - gyro_valid + NET gyro_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 100000 0 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL + LAYER M8 ( -10 0 ) ( 10 100 ) + PLACED ( 0 20000 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER + LAYER M9 ( -10 0 ) ( 10 100 ) + PLACED ( 50000 80000 ) N ;
END PINS
END DESIGN
