VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
NETS 8 ;
    - clk_leaf ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ;
    - chain_a ( f1 QN ) ( f2 SI ) ( g1 A ) ;
    - d_net ( g1 Y ) ( f2 D ) ;
    - q2 ( f2 QN ) ( g2 A ) ( g4 A ) ;
    - y2 ( g2 Y ) ( g3 A ) ;
    - y3 ( g3 Y ) ( f1 D ) ;
    - y4 ( g4 Y ) ( f3 SI ) ;
    - q3 ( f3 QN ) ;
END NETS
END DESIGN
