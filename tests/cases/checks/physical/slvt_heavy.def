# Level with 40% of its cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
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
COMPONENTS 34 ;
- u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
- u_buf2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
- u_buf3 BUFx2_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
- u_buf4 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_buf5 BUFx2_ASAP7_75t_SL + PLACED ( 2430 1080 ) N ;
- u_buf6 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
- u_buf7 BUFx2_ASAP7_75t_SL + PLACED ( 2970 1080 ) N ;
- u_buf8 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_buf9 BUFx2_ASAP7_75t_SL + PLACED ( 3510 1080 ) N ;
- u_buf10 BUFx2_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
- u_buf11 BUFx2_ASAP7_75t_SL + PLACED ( 4050 1080 ) N ;
- u_buf12 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_buf13 BUFx2_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
- u_buf14 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- u_buf15 BUFx2_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
- u_buf16 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_buf17 BUFx2_ASAP7_75t_R + PLACED ( 5670 1080 ) N ;
- u_buf18 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
- u_buf19 BUFx2_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
- u_buf20 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- u_buf21 BUFx2_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
- u_buf22 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- u_buf23 BUFx2_ASAP7_75t_R + PLACED ( 7290 1080 ) N ;
- u_buf24 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
- u_buf25 BUFx2_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
- u_buf26 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
- u_buf27 BUFx2_ASAP7_75t_R + PLACED ( 8370 1080 ) N ;
- u_buf28 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_buf29 BUFx2_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 9180 1080 ) N ;
- u_tap1 TAPCELL_ASAP7_75t_L + PLACED ( 9288 1080 ) N ;
- u_tap2 TAPCELL_ASAP7_75t_L + PLACED ( 9396 1080 ) N ;
- u_tap3 TAPCELL_ASAP7_75t_L + PLACED ( 9504 1080 ) N ;
END COMPONENTS
END DESIGN
