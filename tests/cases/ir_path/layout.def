VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_path_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -1000 -1000 ) ( 6000 5000 ) ;
VIAS 3 ;
    - via1_4 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 0 0 + ROWCOL 1 4 ;
    - via1_single + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -10 ) ( 9 10 ) ;
    - via2_pair + RECT M2 ( -50 -10 ) ( 50 10 ) + RECT V2 ( -36 -9 ) ( -18 9 ) + RECT V2 ( 18 -9 ) ( 36 9 ) + RECT M3 ( -50 -50 ) ( 50 50 ) ;
END VIAS
COMPONENTS 5 ;
    - a BUFx2_ASAP7_75t_R + PLACED ( 4698 -135 ) N ;
    - b BUFx4_ASAP7_75t_R + PLACED ( 2700 -135 ) N ;
    - c BUFx2_ASAP7_75t_R + PLACED ( -162 -135 ) N ;
    - d DECAPx1_ASAP7_75t_R + PLACED ( 4914 -135 ) N ;
    - u_blk blk + FIXED ( -500 -500 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 100 + SHAPE STRIPE ( 1000 0 ) ( 1000 4000 )
      NEW M2 20 + SHAPE FOLLOWPIN ( 0 0 ) ( 5000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2500 0 ) ( 5000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( -500 0 ) ( 500 0 )
      NEW M2 0 + SHAPE STRIPE ( 1000 0 ) via2_pair
      NEW M1 0 + SHAPE FOLLOWPIN ( 3000 0 ) via1_4
      NEW M1 0 + SHAPE FOLLOWPIN ( 0 0 ) via1_single ;
END SPECIALNETS
END DESIGN
