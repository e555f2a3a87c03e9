VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1400 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_unit0_tag_mem/u_sram/u_macro ram_128x64_1r1w + PLACED ( 10368 5184 ) FS ;
- u_unit0_queue_mem/u_sram/u_macro ram_128x64_1r1w + PLACED ( 40176 2160 ) N ;
- u_edge_reg SDFHx1_ASAP7_75t_R + PLACED ( 39960 2430 ) FS ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 20028 ) N ;
- evt_trigger[0] + NET evt_trigger[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 30012 ) N ;
- rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -120 -16 ) ( 120 16 ) + PLACED ( 79880 20016 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_edge_reg CLK ) ;
- evt_trigger[0] ( PIN evt_trigger[0] ) ( u_edge_reg QN ) ;
- rpt_valid ( PIN rpt_valid ) ;
END NETS

END DESIGN
