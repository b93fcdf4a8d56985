# ECO database without COMPONENTS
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
END DESIGN
