VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_macro fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_leaf ( clkbuf_1_0 Y ) ( reg\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( _101_ Y ) ( reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
