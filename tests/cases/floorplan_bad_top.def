VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 122040 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 15930 N DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- g_slice_0.u_slice lvc_slice + FIXED ( 8640 4320 ) N ;
- g_slice_1.u_slice lvc_slice + FIXED ( 8640 17280 ) N ;
- g_slice_2.u_slice lvc_slice + FIXED ( 8640 30240 ) N ;
- g_slice_3.u_slice lvc_slice + FIXED ( 8640 43200 ) N ;
- g_slice_4.u_slice lvc_slice + FIXED ( 8640 68040 ) N ;
- g_slice_5.u_slice lvc_slice + FIXED ( 8640 81000 ) N ;
- g_slice_6.u_slice lvc_slice + FIXED ( 8640 93960 ) N ;
- g_slice_7.u_slice lvc_slice + FIXED ( 8640 106920 ) N ;
- u_counter_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 15930 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 61020 ) N ;
END PINS

NETS 1 ;
- clk ( PIN clk ) ( u_counter_reg CLK ) ( g_slice_0.u_slice clk ) ( g_slice_1.u_slice clk ) ( g_slice_2.u_slice clk ) ( g_slice_3.u_slice clk ) ( g_slice_4.u_slice clk ) ( g_slice_5.u_slice clk ) ( g_slice_6.u_slice clk ) ( g_slice_7.u_slice clk ) ;
END NETS

END DESIGN
