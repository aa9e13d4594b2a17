VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 576000 201600 ) ;
TRACKS X 480 DO 1199 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 479 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 1199 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 479 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 1199 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 479 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 1199 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 479 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 80 STEP 7200 ;
GCELLGRID Y 0 DO 28 STEP 7200 ;
VIAS 1 ;
    - via4_5_2000_2000 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 3 ;
    - u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100800 43200 ) N ;
    - u_source sg13g2_buf_1 + PLACED ( 14400 14400 ) N ;
    - u_source_reg sg13g2_sdfrbpq_1 + PLACED ( 7200 7200 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 3600 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD )
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 100800 180000 ) ( 518400 180000 )
      NEW Metal5 0 + SHAPE STRIPE ( 300000 180000 ) via4_5_2000_2000
      + USE POWER ;
END SPECIALNETS
NETS 18 ;
    - data_in ( PIN data_in ) ( u_source A ) + USE SIGNAL ;
    - net1 ( u_source X ) ( u_source_reg D ) + USE SIGNAL ;
    - net2 ( u_source_reg Q ) + USE SIGNAL ;
    - net3 ( u_source_reg Q ) + USE SIGNAL ;
    - net4 ( u_source_reg Q ) + USE SIGNAL ;
    - net5 ( u_source_reg Q ) + USE SIGNAL ;
    - net6 ( u_source_reg Q ) + USE SIGNAL ;
    - net7 ( u_source_reg Q ) + USE SIGNAL ;
    - net8 ( u_source_reg Q ) + USE SIGNAL ;
    - net9 ( u_source_reg Q ) + USE SIGNAL ;
    - net10 ( u_source_reg Q ) + USE SIGNAL ;
    - net11 ( u_source_reg Q ) + USE SIGNAL ;
    - net12 ( u_source_reg Q ) + USE SIGNAL ;
    - net13 ( u_source_reg Q ) + USE SIGNAL ;
    - net14 ( u_source_reg Q ) + USE SIGNAL ;
    - net15 ( u_source_reg Q ) + USE SIGNAL ;
    - net16 ( u_source_reg Q ) + USE SIGNAL ;
    - net17 ( u_source_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
