VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_macro fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - clkbuf_1_0 BUFx12f_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_leaf ( clkbuf_1_0 Y ) + USE CLOCK ;
    - n1 ( _101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
