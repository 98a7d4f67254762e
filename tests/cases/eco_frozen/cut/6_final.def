VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_macro fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - clkbuf_1_0 BUFx12f_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PL