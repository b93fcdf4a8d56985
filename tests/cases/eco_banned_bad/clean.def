# ECO database with no banned cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237330 158220 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 FS DO 204 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 N DO 204 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 FS DO 204 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 N DO 204 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_intake.state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 15228 2160 ) FS ;
    - u_intake.match AND2x2_ASAP7_75t_R + PLACED ( 16308 2160 ) FS ;
    - u_intake.out_buffer BUFx2_ASAP7_75t_R + PLACED ( 17388 2160 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 2160 ) FS ;
    - PHY_EDGE_ROW_0_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
END COMPONENTS
END DESIGN
