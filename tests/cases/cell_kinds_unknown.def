# Cell kinds case with a cell of a master from no kit library
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 2160 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_logic1 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_logic2 MYSTERYx1 + PLACED ( 3000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) FS ;
END COMPONENTS
END DESIGN
