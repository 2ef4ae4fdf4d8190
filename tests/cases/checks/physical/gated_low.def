# Level with 5 of 14 flops behind a working clock gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 320 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 320 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 320 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 320 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 320 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 320 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 320 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 320 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 320 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 320 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 320 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 320 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 320 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 320 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_clkbuf BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_icg ICGx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
- u_and AND2x2_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
- u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
- u_icg_open ICGx1_ASAP7_75t_R + PLACED ( 3132 1080 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5454 1080 ) N ;
- u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 8154 1080 ) N ;
- u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
- u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 10854 1080 ) N ;
- u_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 12204 1080 ) N ;
- u_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 13554 1080 ) N ;
- u_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 14904 1080 ) N ;
- u_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 16254 1080 ) N ;
- u_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
- u_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) N ;
- u_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
- u_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1350 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( u_clkbuf A ) ( u_inv0 A ) ( u_and A ) ( u_icg_open CLK ) ;
- one ( u_tie H ) ( u_icg_open ENA ) ;
- clk_open ( u_icg_open GCLK ) ( u_flop12 CLK ) ( u_flop13 CLK ) ;
- clk_buf ( u_clkbuf Y ) ( u_icg CLK ) ;
- enable ( PIN enable ) ( u_icg ENA ) ( u_and B ) ;
- clk_gated ( u_icg GCLK ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) ;
- clk_n ( u_inv0 Y ) ( u_inv1 A ) ;
- clk_free ( u_inv1 Y ) ( u_flop5 CLK ) ( u_flop6 CLK ) ( u_flop7 CLK ) ( u_flop8 CLK ) ( u_flop9 CLK ) ;
- clk_and ( u_and Y ) ( u_flop10 CLK ) ( u_flop11 CLK ) ;
END NETS
END DESIGN
