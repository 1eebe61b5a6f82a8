VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 2754 540 ) N ;
END COMPONENTS
NETS 2 ;
    - n_listed ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M3 ( 675 675 ) ( * 711 )
      NEW M2 ( 675 711 ) ( 1701 * )
      NEW M2 ( 675 711 ) VIA23
      NEW M1 ( 675 675 ) VIA12
      NEW M1 ( 1701 711 ) VIA12 ;
    - n_held ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 1755 783 ) ( 2781 * )
      NEW M1 ( 1755 747 ) VIA12
      NEW M1 ( 2781 747 ) VIA12 ;
END NETS
END DESIGN
