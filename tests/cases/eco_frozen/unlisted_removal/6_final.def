VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 14 ;
    - u_macro fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - clkbuf_0 BUFx16f_ASAP7_75t_SL + PLACED ( 20000 10800 ) N ;
    - clkbuf_1_0 BUFx12f_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - clkbuf_1_1 BUFx12f_ASAP7_75t_SL + PLACED ( 40000 1080 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 6716 1080 ) N ;
    - reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - look\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 41000 1080 ) N ;
    - eco1_7 NOR2xp33_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - eco1_look_0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 7500 2160 ) FS ;
    - FILLER_1_4 FILLERxp5_ASAP7_75t_R + PLACED ( 9500 2160 ) FS ;
END COMPONENTS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_1_0 Y ) ( reg\[0\]$_DFF_P_ CLK ) ( reg\[1\]$_DFF_P_ CLK ) ( eco1_look_0 CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_1_1 Y ) ( look\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( _101_ Y ) ( _102_ A ) + USE SIGNAL ;
    - n2 ( _102_ Y ) ( hold3 A ) + USE SIGNAL ;
    - n3 ( reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n4 ( look\[2\]$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - n5 ( eco1_7 Y ) ( eco1_look_0 D ) + USE SIGNAL ;
    - net9 ( hold3 Y ) ( reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
