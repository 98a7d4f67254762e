VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 14 ;
    - u_macro fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - clkbuf_0 BUFx16f_ASAP7_75t_SL + PLACED ( 20000 10800 ) N ;
    - clkbuf_1_0 BUFx12f_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - clkbuf_1_1 BUFx12f_ASAP7_75t_SL + PLACED ( 40000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - _205_ NOR2xp33_ASAP7_75t_R + PLACED ( 60000 21600 ) FS ;
    - reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - look\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 41000 1080 ) N ;
    - eco1_clkbuf_0 BUFx12f_ASAP7_75t_L + PLACED ( 12000 5400 ) N ;
    - eco1_look_0 SDFHx1_ASAP7_75t_R + PLACED ( 11000 5400 ) N ;
    - eco1_look_1 SDFHx1_ASAP7_75t_R + PLACED ( 13000 5400 ) FS ;
END COMPONENTS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) ( eco1_clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_1_0 Y ) ( reg\[0\]$_DFF_P_ CLK ) ( reg\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_1_1 Y ) ( look\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( _101_ Y ) ( _102_ A ) + USE SIGNAL ;
    - n2 ( _102_ Y ) ( reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( _205_ Y ) ( reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n4 ( look\[2\]$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - eco1_clknet_0 ( eco1_clkbuf_0 Y ) ( eco1_look_0 CLK ) ( eco1_look_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
