# ECO database: three of 20 standard cells changed, exactly the limit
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
COMPONENTS 66 ;
    - u_logic.cell_0 INVx2_ASAP7_75t_R + PLACED ( 15228 2160 ) FS ;
    - u_logic.cell_1 BUFx2_ASAP7_75t_R + PLACED ( 15822 2160 ) FS ;
    - u_logic.cell_2 AND2x2_ASAP7_75t_R + PLACED ( 16308 2160 ) FS ;
    - u_logic.cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 16848 2160 ) FS ;
    - u_logic.cell_4 SDFHx1_ASAP7_75t_R + PLACED ( 17388 2160 ) FS ;
    - u_logic.cell_5 AO21x1_ASAP7_75t_R + PLACED ( 17928 2160 ) FS ;
    - u_logic.cell_6 OA22x2_ASAP7_75t_R + PLACED ( 18468 2160 ) FS ;
    - u_logic.cell_7 XOR2x2_ASAP7_75t_R + PLACED ( 19008 2160 ) FS ;
    - u_logic.cell_8 OR2x2_ASAP7_75t_R + PLACED ( 19548 2160 ) FS ;
    - u_logic.cell_9 NOR2x1_ASAP7_75t_R + PLACED ( 20088 2160 ) FS ;
    - u_logic.cell_10 INVx1_ASAP7_75t_R + PLACED ( 15228 2430 ) N ;
    - u_logic.cell_11 BUFx2_ASAP7_75t_R + PLACED ( 15768 2430 ) N ;
    - u_logic.cell_12 AND2x2_ASAP7_75t_R + PLACED ( 16308 2430 ) N ;
    - u_logic.cell_13 NAND2x1_ASAP7_75t_R + PLACED ( 16848 2430 ) N ;
    - u_logic.cell_14 SDFHx1_ASAP7_75t_R + PLACED ( 17388 2430 ) N ;
    - u_logic.cell_15 AO21x1_ASAP7_75t_R + PLACED ( 17928 2430 ) N ;
    - u_logic.cell_16 OA22x2_ASAP7_75t_R + PLACED ( 18468 2430 ) N ;
    - u_logic.cell_17 XOR2x2_ASAP7_75t_R + PLACED ( 19008 2430 ) N ;
    - u_logic.cell_18 OR2x2_ASAP7_75t_R + PLACED ( 19548 2430 ) N ;
    - u_logic.cell_19 NOR2x1_ASAP7_75t_R + PLACED ( 20088 2430 ) N ;
    - u_logic.cell_20 BUFx4_ASAP7_75t_R + PLACED ( 30000 2430 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42160 2160 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42268 2430 ) N ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42376 2160 ) FS ;
    - FILLER_1_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42484 2430 ) N ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42592 2160 ) FS ;
    - FILLER_1_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42700 2430 ) N ;
    - FILLER_1_6 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42808 2160 ) FS ;
    - FILLER_1_7 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 42916 2430 ) N ;
    - FILLER_1_8 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43024 2160 ) FS ;
    - FILLER_1_9 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43132 2430 ) N ;
    - FILLER_1_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43240 2160 ) FS ;
    - FILLER_1_11 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43348 2430 ) N ;
    - FILLER_1_12 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43456 2160 ) FS ;
    - FILLER_1_13 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43564 2430 ) N ;
    - FILLER_1_14 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43672 2160 ) FS ;
    - FILLER_1_15 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43780 2430 ) N ;
    - FILLER_1_16 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43888 2160 ) FS ;
    - FILLER_1_17 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43996 2430 ) N ;
    - FILLER_1_18 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44104 2160 ) FS ;
    - FILLER_1_19 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44212 2430 ) N ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44320 2160 ) FS ;
    - FILLER_1_21 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44428 2430 ) N ;
    - FILLER_1_22 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44536 2160 ) FS ;
    - FILLER_1_23 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44644 2430 ) N ;
    - FILLER_1_24 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44752 2160 ) FS ;
    - FILLER_1_25 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44860 2430 ) N ;
    - FILLER_1_26 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 44968 2160 ) FS ;
    - FILLER_1_27 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45076 2430 ) N ;
    - FILLER_1_28 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45184 2160 ) FS ;
    - FILLER_1_29 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45292 2430 ) N ;
    - FILLER_1_30 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45400 2160 ) FS ;
    - FILLER_1_31 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45508 2430 ) N ;
    - FILLER_1_32 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45616 2160 ) FS ;
    - FILLER_1_33 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45724 2430 ) N ;
    - FILLER_1_34 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45832 2160 ) FS ;
    - FILLER_1_35 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 45940 2430 ) N ;
    - FILLER_1_36 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 46048 2160 ) FS ;
    - FILLER_1_37 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 46156 2430 ) N ;
    - FILLER_1_38 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 46264 2160 ) FS ;
    - FILLER_1_39 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 46372 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 27160 2160 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 52160 2160 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 77160 2160 ) FS ;
    - u_tracker.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 12960 2208 ) N ;
END COMPONENTS
END DESIGN
