VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238140 158760 ) ;
COMPONENTS 18 ;
    - u_sender_state.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 49930 54240 ) N ;
    - u_sender_state.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 102324 54240 ) N ;
    - u_sender_state.g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 154718 54240 ) FN ;
    - u_sender_state.g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 207112 54240 ) N ;
    - u_sender_state.g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 49930 2208 ) N ;
    - u_sender_state.g_bank\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 102324 2208 ) N ;
    - u_sender_state.g_bank\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 154718 2208 ) N ;
    - u_sender_state.g_bank\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 207112 2208 ) N ;
    - u_tracker.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 14256 54240 ) FN ;
    - u_tracker.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 66650 54240 ) FN ;
    - u_tracker.g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 119044 54240 ) FN ;
    - u_tracker.g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 171438 54240 ) FN ;
    - u_tracker.g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 14256 2208 ) FN ;
    - u_tracker.g_bank\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 66650 2218 ) FN ;
    - u_tracker.g_bank\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 119044 2208 ) FN ;
    - u_tracker.g_bank\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 171438 2208 ) FN ;
    - u_intake.skid_q INVx1_ASAP7_75t_R + PLACED ( 83670 59640 ) N ;
    - u_intake.state_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 120000 ) N ;
END COMPONENTS
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -16 ) ( 16 16 )
        + PLACED ( 100000 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 120000 ) E ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 10016 ) E ;
    - pt_in_data[1] + NET pt_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 10144 ) E ;
    - pt_in_data[2] + NET pt_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 10080 ) E ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 238140 10016 ) W ;
    - pt_out_data[1] + NET pt_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 238140 10144 ) W ;
    - pt_out_data[2] + NET pt_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -16 ) ( 16 16 )
        + PLACED ( 120000 158760 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -16 ) ( 16 16 )
        + PLACED ( 90000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -16 ) ( 16 16 )
        + PLACED ( 91000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 400 + SHAPE STRIPE ( 4160 2160 ) ( 4160 156600 )
      NEW M5 120 + SHAPE STRIPE ( 8160 2160 ) ( 8160 156600 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_intake.state_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.state_q SI ) + USE SIGNAL ;
    - state_qn ( u_intake.state_q QN ) ( u_intake.skid_q A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
