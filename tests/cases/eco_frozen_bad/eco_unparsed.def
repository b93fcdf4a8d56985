# ECO database with a point of a supply wire cut short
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
VIAS 2 ;
    - via1_2_11016_18_1_306_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 306 ;
    - via8_9_960_80_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 403 20  + ROWCOL 1 2 ;
END VIAS
COMPONENTS 5 ;
    - u_tracker.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 12960 2208 ) N ;
    - u_sender_state.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 49930 2208 ) FN ;
    - u_intake.state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 15228 2160 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 15822 2160 ) FS ;
    - PHY_EDGE_ROW_0_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 100000 ) N ;
    - gnt_valid + NET gnt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144732 158178 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 237295 3920 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -480 -158200 ) ( 480 20 )
        + FIXED ( 20000 158200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -480 -158200 ) ( 480 20 )
        + FIXED ( 24000 158200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 200 + SHAPE STRIPE ( 2160 43920 ) ( 235170 43920 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 235170 2430 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 20000 2430 ) via1_2_11016_18_1_306_36_36
      NEW M8 0 + SHAPE STRIPE ( 20000 43920 ) via8_9_960_80_1_2_114_114
      NEW M9 960 + SHAPE STRIPE ( 20000 2160 ) ( * 156060 )
      NEW M8 40 + SHAPE DRCFILL ( 19900 44112 ) ( 20100 44112 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 200 + SHAPE STRIPE ( 2160 44688 ) ( 235170 44688 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 235170 2160 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 24000 2160 ) via1_2_11016_18_1_306_36_36
      NEW M8 0 + SHAPE STRIPE ( 24000 44688 ) via8_9_960_80_1_2_114_114
      NEW M9 960 + SHAPE STRIPE ( 24000 2160 ) ( * ) ;
END SPECIALNETS
NETS 1 ;
    - hdr_valid ( PIN hdr_valid ) ( u_intake.state_q_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
