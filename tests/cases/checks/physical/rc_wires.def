# Straight wires on M2 to M7, one layer a net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
NETS 240 ;
- w_M2_0
  + ROUTED M2 ( 5000 5000  ) (  55000 * ) ;
- w_M2_1
  + ROUTED M2 ( 5000 5072  ) (  55000 * ) ;
- w_M2_2
  + ROUTED M2 ( 5000 5144  ) (  55000 * ) ;
- w_M2_3
  + ROUTED M2 ( 5000 5216  ) (  55000 * ) ;
- w_M2_4
  + ROUTED M2 ( 5000 5288  ) (  55000 * ) ;
- w_M2_5
  + ROUTED M2 ( 5000 5360  ) (  55000 * ) ;
- w_M2_6
  + ROUTED M2 ( 5000 5432  ) (  55000 * ) ;
- w_M2_7
  + ROUTED M2 ( 5000 5504  ) (  55000 * ) ;
- w_M2_8
  + ROUTED M2 ( 5000 5576  ) (  55000 * ) ;
- w_M2_9
  + ROUTED M2 ( 5000 5648  ) (  55000 * ) ;
- w_M2_10
  + ROUTED M2 ( 5000 5720  ) (  55000 * ) ;
- w_M2_11
  + ROUTED M2 ( 5000 5792  ) (  55000 * ) ;
- w_M2_12
  + ROUTED M2 ( 5000 5864  ) (  55000 * ) ;
- w_M2_13
  + ROUTED M2 ( 5000 5936  ) (  55000 * ) ;
- w_M2_14
  + ROUTED M2 ( 5000 6008  ) (  55000 * ) ;
- w_M2_15
  + ROUTED M2 ( 5000 6080  ) (  55000 * ) ;
- w_M2_16
  + ROUTED M2 ( 5000 6152  ) (  55000 * ) ;
- w_M2_17
  + ROUTED M2 ( 5000 6224  ) (  55000 * ) ;
- w_M2_18
  + ROUTED M2 ( 5000 6296  ) (  55000 * ) ;
- w_M2_19
  + ROUTED M2 ( 5000 6368  ) (  55000 * ) ;
- w_M2_20
  + ROUTED M2 ( 5000 6440  ) (  55000 * ) ;
- w_M2_21
  + ROUTED M2 ( 5000 6512  ) (  55000 * ) ;
- w_M2_22
  + ROUTED M2 ( 5000 6584  ) (  55000 * ) ;
- w_M2_23
  + ROUTED M2 ( 5000 6656  ) (  55000 * ) ;
- w_M2_24
  + ROUTED M2 ( 5000 6728  ) (  55000 * ) ;
- w_M2_25
  + ROUTED M2 ( 5000 6800  ) (  55000 * ) ;
- w_M2_26
  + ROUTED M2 ( 5000 6872  ) (  55000 * ) ;
- w_M2_27
  + ROUTED M2 ( 5000 6944  ) (  55000 * ) ;
- w_M2_28
  + ROUTED M2 ( 5000 7016  ) (  55000 * ) ;
- w_M2_29
  + ROUTED M2 ( 5000 7088  ) (  55000 * ) ;
- w_M2_30
  + ROUTED M2 ( 5000 7160  ) (  55000 * ) ;
- w_M2_31
  + ROUTED M2 ( 5000 7232  ) (  55000 * ) ;
- w_M2_32
  + ROUTED M2 ( 5000 7304  ) (  55000 * ) ;
- w_M2_33
  + ROUTED M2 ( 5000 7376  ) (  55000 * ) ;
- w_M2_34
  + ROUTED M2 ( 5000 7448  ) (  55000 * ) ;
- w_M2_35
  + ROUTED M2 ( 5000 7520  ) (  55000 * ) ;
- w_M2_36
  + ROUTED M2 ( 5000 7592  ) (  55000 * ) ;
- w_M2_37
  + ROUTED M2 ( 5000 7664  ) (  55000 * ) ;
- w_M2_38
  + ROUTED M2 ( 5000 7736  ) (  55000 * ) ;
- w_M2_39
  + ROUTED M2 ( 5000 7808  ) (  55000 * ) ;
- w_M3_0
  + ROUTED M3 ( 5000 5000  ) (  * 55000 ) ;
- w_M3_1
  + ROUTED M3 ( 5072 5000  ) (  * 55000 ) ;
- w_M3_2
  + ROUTED M3 ( 5144 5000  ) (  * 55000 ) ;
- w_M3_3
  + ROUTED M3 ( 5216 5000  ) (  * 55000 ) ;
- w_M3_4
  + ROUTED M3 ( 5288 5000  ) (  * 55000 ) ;
- w_M3_5
  + ROUTED M3 ( 5360 5000  ) (  * 55000 ) ;
- w_M3_6
  + ROUTED M3 ( 5432 5000  ) (  * 55000 ) ;
- w_M3_7
  + ROUTED M3 ( 5504 5000  ) (  * 55000 ) ;
- w_M3_8
  + ROUTED M3 ( 5576 5000  ) (  * 55000 ) ;
- w_M3_9
  + ROUTED M3 ( 5648 5000  ) (  * 55000 ) ;
- w_M3_10
  + ROUTED M3 ( 5720 5000  ) (  * 55000 ) ;
- w_M3_11
  + ROUTED M3 ( 5792 5000  ) (  * 55000 ) ;
- w_M3_12
  + ROUTED M3 ( 5864 5000  ) (  * 55000 ) ;
- w_M3_13
  + ROUTED M3 ( 5936 5000  ) (  * 55000 ) ;
- w_M3_14
  + ROUTED M3 ( 6008 5000  ) (  * 55000 ) ;
- w_M3_15
  + ROUTED M3 ( 6080 5000  ) (  * 55000 ) ;
- w_M3_16
  + ROUTED M3 ( 6152 5000  ) (  * 55000 ) ;
- w_M3_17
  + ROUTED M3 ( 6224 5000  ) (  * 55000 ) ;
- w_M3_18
  + ROUTED M3 ( 6296 5000  ) (  * 55000 ) ;
- w_M3_19
  + ROUTED M3 ( 6368 5000  ) (  * 55000 ) ;
- w_M3_20
  + ROUTED M3 ( 6440 5000  ) (  * 55000 ) ;
- w_M3_21
  + ROUTED M3 ( 6512 5000  ) (  * 55000 ) ;
- w_M3_22
  + ROUTED M3 ( 6584 5000  ) (  * 55000 ) ;
- w_M3_23
  + ROUTED M3 ( 6656 5000  ) (  * 55000 ) ;
- w_M3_24
  + ROUTED M3 ( 6728 5000  ) (  * 55000 ) ;
- w_M3_25
  + ROUTED M3 ( 6800 5000  ) (  * 55000 ) ;
- w_M3_26
  + ROUTED M3 ( 6872 5000  ) (  * 55000 ) ;
- w_M3_27
  + ROUTED M3 ( 6944 5000  ) (  * 55000 ) ;
- w_M3_28
  + ROUTED M3 ( 7016 5000  ) (  * 55000 ) ;
- w_M3_29
  + ROUTED M3 ( 7088 5000  ) (  * 55000 ) ;
- w_M3_30
  + ROUTED M3 ( 7160 5000  ) (  * 55000 ) ;
- w_M3_31
  + ROUTED M3 ( 7232 5000  ) (  * 55000 ) ;
- w_M3_32
  + ROUTED M3 ( 7304 5000  ) (  * 55000 ) ;
- w_M3_33
  + ROUTED M3 ( 7376 5000  ) (  * 55000 ) ;
- w_M3_34
  + ROUTED M3 ( 7448 5000  ) (  * 55000 ) ;
- w_M3_35
  + ROUTED M3 ( 7520 5000  ) (  * 55000 ) ;
- w_M3_36
  + ROUTED M3 ( 7592 5000  ) (  * 55000 ) ;
- w_M3_37
  + ROUTED M3 ( 7664 5000  ) (  * 55000 ) ;
- w_M3_38
  + ROUTED M3 ( 7736 5000  ) (  * 55000 ) ;
- w_M3_39
  + ROUTED M3 ( 7808 5000  ) (  * 55000 ) ;
- w_M4_0
  + ROUTED M4 ( 5000 5000  ) (  55000 * ) ;
- w_M4_1
  + ROUTED M4 ( 5000 5096  ) (  55000 * ) ;
- w_M4_2
  + ROUTED M4 ( 5000 5192  ) (  55000 * ) ;
- w_M4_3
  + ROUTED M4 ( 5000 5288  ) (  55000 * ) ;
- w_M4_4
  + ROUTED M4 ( 5000 5384  ) (  55000 * ) ;
- w_M4_5
  + ROUTED M4 ( 5000 5480  ) (  55000 * ) ;
- w_M4_6
  + ROUTED M4 ( 5000 5576  ) (  55000 * ) ;
- w_M4_7
  + ROUTED M4 ( 5000 5672  ) (  55000 * ) ;
- w_M4_8
  + ROUTED M4 ( 5000 5768  ) (  55000 * ) ;
- w_M4_9
  + ROUTED M4 ( 5000 5864  ) (  55000 * ) ;
- w_M4_10
  + ROUTED M4 ( 5000 5960  ) (  55000 * ) ;
- w_M4_11
  + ROUTED M4 ( 5000 6056  ) (  55000 * ) ;
- w_M4_12
  + ROUTED M4 ( 5000 6152  ) (  55000 * ) ;
- w_M4_13
  + ROUTED M4 ( 5000 6248  ) (  55000 * ) ;
- w_M4_14
  + ROUTED M4 ( 5000 6344  ) (  55000 * ) ;
- w_M4_15
  + ROUTED M4 ( 5000 6440  ) (  55000 * ) ;
- w_M4_16
  + ROUTED M4 ( 5000 6536  ) (  55000 * ) ;
- w_M4_17
  + ROUTED M4 ( 5000 6632  ) (  55000 * ) ;
- w_M4_18
  + ROUTED M4 ( 5000 6728  ) (  55000 * ) ;
- w_M4_19
  + ROUTED M4 ( 5000 6824  ) (  55000 * ) ;
- w_M4_20
  + ROUTED M4 ( 5000 6920  ) (  55000 * ) ;
- w_M4_21
  + ROUTED M4 ( 5000 7016  ) (  55000 * ) ;
- w_M4_22
  + ROUTED M4 ( 5000 7112  ) (  55000 * ) ;
- w_M4_23
  + ROUTED M4 ( 5000 7208  ) (  55000 * ) ;
- w_M4_24
  + ROUTED M4 ( 5000 7304  ) (  55000 * ) ;
- w_M4_25
  + ROUTED M4 ( 5000 7400  ) (  55000 * ) ;
- w_M4_26
  + ROUTED M4 ( 5000 7496  ) (  55000 * ) ;
- w_M4_27
  + ROUTED M4 ( 5000 7592  ) (  55000 * ) ;
- w_M4_28
  + ROUTED M4 ( 5000 7688  ) (  55000 * ) ;
- w_M4_29
  + ROUTED M4 ( 5000 7784  ) (  55000 * ) ;
- w_M4_30
  + ROUTED M4 ( 5000 7880  ) (  55000 * ) ;
- w_M4_31
  + ROUTED M4 ( 5000 7976  ) (  55000 * ) ;
- w_M4_32
  + ROUTED M4 ( 5000 8072  ) (  55000 * ) ;
- w_M4_33
  + ROUTED M4 ( 5000 8168  ) (  55000 * ) ;
- w_M4_34
  + ROUTED M4 ( 5000 8264  ) (  55000 * ) ;
- w_M4_35
  + ROUTED M4 ( 5000 8360  ) (  55000 * ) ;
- w_M4_36
  + ROUTED M4 ( 5000 8456  ) (  55000 * ) ;
- w_M4_37
  + ROUTED M4 ( 5000 8552  ) (  55000 * ) ;
- w_M4_38
  + ROUTED M4 ( 5000 8648  ) (  55000 * ) ;
- w_M4_39
  + ROUTED M4 ( 5000 8744  ) (  55000 * ) ;
- w_M5_0
  + ROUTED M5 ( 5000 5000  ) (  * 55000 ) ;
- w_M5_1
  + ROUTED M5 ( 5096 5000  ) (  * 55000 ) ;
- w_M5_2
  + ROUTED M5 ( 5192 5000  ) (  * 55000 ) ;
- w_M5_3
  + ROUTED M5 ( 5288 5000  ) (  * 55000 ) ;
- w_M5_4
  + ROUTED M5 ( 5384 5000  ) (  * 55000 ) ;
- w_M5_5
  + ROUTED M5 ( 5480 5000  ) (  * 55000 ) ;
- w_M5_6
  + ROUTED M5 ( 5576 5000  ) (  * 55000 ) ;
- w_M5_7
  + ROUTED M5 ( 5672 5000  ) (  * 55000 ) ;
- w_M5_8
  + ROUTED M5 ( 5768 5000  ) (  * 55000 ) ;
- w_M5_9
  + ROUTED M5 ( 5864 5000  ) (  * 55000 ) ;
- w_M5_10
  + ROUTED M5 ( 5960 5000  ) (  * 55000 ) ;
- w_M5_11
  + ROUTED M5 ( 6056 5000  ) (  * 55000 ) ;
- w_M5_12
  + ROUTED M5 ( 6152 5000  ) (  * 55000 ) ;
- w_M5_13
  + ROUTED M5 ( 6248 5000  ) (  * 55000 ) ;
- w_M5_14
  + ROUTED M5 ( 6344 5000  ) (  * 55000 ) ;
- w_M5_15
  + ROUTED M5 ( 6440 5000  ) (  * 55000 ) ;
- w_M5_16
  + ROUTED M5 ( 6536 5000  ) (  * 55000 ) ;
- w_M5_17
  + ROUTED M5 ( 6632 5000  ) (  * 55000 ) ;
- w_M5_18
  + ROUTED M5 ( 6728 5000  ) (  * 55000 ) ;
- w_M5_19
  + ROUTED M5 ( 6824 5000  ) (  * 55000 ) ;
- w_M5_20
  + ROUTED M5 ( 6920 5000  ) (  * 55000 ) ;
- w_M5_21
  + ROUTED M5 ( 7016 5000  ) (  * 55000 ) ;
- w_M5_22
  + ROUTED M5 ( 7112 5000  ) (  * 55000 ) ;
- w_M5_23
  + ROUTED M5 ( 7208 5000  ) (  * 55000 ) ;
- w_M5_24
  + ROUTED M5 ( 7304 5000  ) (  * 55000 ) ;
- w_M5_25
  + ROUTED M5 ( 7400 5000  ) (  * 55000 ) ;
- w_M5_26
  + ROUTED M5 ( 7496 5000  ) (  * 55000 ) ;
- w_M5_27
  + ROUTED M5 ( 7592 5000  ) (  * 55000 ) ;
- w_M5_28
  + ROUTED M5 ( 7688 5000  ) (  * 55000 ) ;
- w_M5_29
  + ROUTED M5 ( 7784 5000  ) (  * 55000 ) ;
- w_M5_30
  + ROUTED M5 ( 7880 5000  ) (  * 55000 ) ;
- w_M5_31
  + ROUTED M5 ( 7976 5000  ) (  * 55000 ) ;
- w_M5_32
  + ROUTED M5 ( 8072 5000  ) (  * 55000 ) ;
- w_M5_33
  + ROUTED M5 ( 8168 5000  ) (  * 55000 ) ;
- w_M5_34
  + ROUTED M5 ( 8264 5000  ) (  * 55000 ) ;
- w_M5_35
  + ROUTED M5 ( 8360 5000  ) (  * 55000 ) ;
- w_M5_36
  + ROUTED M5 ( 8456 5000  ) (  * 55000 ) ;
- w_M5_37
  + ROUTED M5 ( 8552 5000  ) (  * 55000 ) ;
- w_M5_38
  + ROUTED M5 ( 8648 5000  ) (  * 55000 ) ;
- w_M5_39
  + ROUTED M5 ( 8744 5000  ) (  * 55000 ) ;
- w_M6_0
  + ROUTED M6 ( 5000 5000  ) (  55000 * ) ;
- w_M6_1
  + ROUTED M6 ( 5000 5128  ) (  55000 * ) ;
- w_M6_2
  + ROUTED M6 ( 5000 5256  ) (  55000 * ) ;
- w_M6_3
  + ROUTED M6 ( 5000 5384  ) (  55000 * ) ;
- w_M6_4
  + ROUTED M6 ( 5000 5512  ) (  55000 * ) ;
- w_M6_5
  + ROUTED M6 ( 5000 5640  ) (  55000 * ) ;
- w_M6_6
  + ROUTED M6 ( 5000 5768  ) (  55000 * ) ;
- w_M6_7
  + ROUTED M6 ( 5000 5896  ) (  55000 * ) ;
- w_M6_8
  + ROUTED M6 ( 5000 6024  ) (  55000 * ) ;
- w_M6_9
  + ROUTED M6 ( 5000 6152  ) (  55000 * ) ;
- w_M6_10
  + ROUTED M6 ( 5000 6280  ) (  55000 * ) ;
- w_M6_11
  + ROUTED M6 ( 5000 6408  ) (  55000 * ) ;
- w_M6_12
  + ROUTED M6 ( 5000 6536  ) (  55000 * ) ;
- w_M6_13
  + ROUTED M6 ( 5000 6664  ) (  55000 * ) ;
- w_M6_14
  + ROUTED M6 ( 5000 6792  ) (  55000 * ) ;
- w_M6_15
  + ROUTED M6 ( 5000 6920  ) (  55000 * ) ;
- w_M6_16
  + ROUTED M6 ( 5000 7048  ) (  55000 * ) ;
- w_M6_17
  + ROUTED M6 ( 5000 7176  ) (  55000 * ) ;
- w_M6_18
  + ROUTED M6 ( 5000 7304  ) (  55000 * ) ;
- w_M6_19
  + ROUTED M6 ( 5000 7432  ) (  55000 * ) ;
- w_M6_20
  + ROUTED M6 ( 5000 7560  ) (  55000 * ) ;
- w_M6_21
  + ROUTED M6 ( 5000 7688  ) (  55000 * ) ;
- w_M6_22
  + ROUTED M6 ( 5000 7816  ) (  55000 * ) ;
- w_M6_23
  + ROUTED M6 ( 5000 7944  ) (  55000 * ) ;
- w_M6_24
  + ROUTED M6 ( 5000 8072  ) (  55000 * ) ;
- w_M6_25
  + ROUTED M6 ( 5000 8200  ) (  55000 * ) ;
- w_M6_26
  + ROUTED M6 ( 5000 8328  ) (  55000 * ) ;
- w_M6_27
  + ROUTED M6 ( 5000 8456  ) (  55000 * ) ;
- w_M6_28
  + ROUTED M6 ( 5000 8584  ) (  55000 * ) ;
- w_M6_29
  + ROUTED M6 ( 5000 8712  ) (  55000 * ) ;
- w_M6_30
  + ROUTED M6 ( 5000 8840  ) (  55000 * ) ;
- w_M6_31
  + ROUTED M6 ( 5000 8968  ) (  55000 * ) ;
- w_M6_32
  + ROUTED M6 ( 5000 9096  ) (  55000 * ) ;
- w_M6_33
  + ROUTED M6 ( 5000 9224  ) (  55000 * ) ;
- w_M6_34
  + ROUTED M6 ( 5000 9352  ) (  55000 * ) ;
- w_M6_35
  + ROUTED M6 ( 5000 9480  ) (  55000 * ) ;
- w_M6_36
  + ROUTED M6 ( 5000 9608  ) (  55000 * ) ;
- w_M6_37
  + ROUTED M6 ( 5000 9736  ) (  55000 * ) ;
- w_M6_38
  + ROUTED M6 ( 5000 9864  ) (  55000 * ) ;
- w_M6_39
  + ROUTED M6 ( 5000 9992  ) (  55000 * ) ;
- w_M7_0
  + ROUTED M7 ( 5000 5000  ) (  * 55000 ) ;
- w_M7_1
  + ROUTED M7 ( 5128 5000  ) (  * 55000 ) ;
- w_M7_2
  + ROUTED M7 ( 5256 5000  ) (  * 55000 ) ;
- w_M7_3
  + ROUTED M7 ( 5384 5000  ) (  * 55000 ) ;
- w_M7_4
  + ROUTED M7 ( 5512 5000  ) (  * 55000 ) ;
- w_M7_5
  + ROUTED M7 ( 5640 5000  ) (  * 55000 ) ;
- w_M7_6
  + ROUTED M7 ( 5768 5000  ) (  * 55000 ) ;
- w_M7_7
  + ROUTED M7 ( 5896 5000  ) (  * 55000 ) ;
- w_M7_8
  + ROUTED M7 ( 6024 5000  ) (  * 55000 ) ;
- w_M7_9
  + ROUTED M7 ( 6152 5000  ) (  * 55000 ) ;
- w_M7_10
  + ROUTED M7 ( 6280 5000  ) (  * 55000 ) ;
- w_M7_11
  + ROUTED M7 ( 6408 5000  ) (  * 55000 ) ;
- w_M7_12
  + ROUTED M7 ( 6536 5000  ) (  * 55000 ) ;
- w_M7_13
  + ROUTED M7 ( 6664 5000  ) (  * 55000 ) ;
- w_M7_14
  + ROUTED M7 ( 6792 5000  ) (  * 55000 ) ;
- w_M7_15
  + ROUTED M7 ( 6920 5000  ) (  * 55000 ) ;
- w_M7_16
  + ROUTED M7 ( 7048 5000  ) (  * 55000 ) ;
- w_M7_17
  + ROUTED M7 ( 7176 5000  ) (  * 55000 ) ;
- w_M7_18
  + ROUTED M7 ( 7304 5000  ) (  * 55000 ) ;
- w_M7_19
  + ROUTED M7 ( 7432 5000  ) (  * 55000 ) ;
- w_M7_20
  + ROUTED M7 ( 7560 5000  ) (  * 55000 ) ;
- w_M7_21
  + ROUTED M7 ( 7688 5000  ) (  * 55000 ) ;
- w_M7_22
  + ROUTED M7 ( 7816 5000  ) (  * 55000 ) ;
- w_M7_23
  + ROUTED M7 ( 7944 5000  ) (  * 55000 ) ;
- w_M7_24
  + ROUTED M7 ( 8072 5000  ) (  * 55000 ) ;
- w_M7_25
  + ROUTED M7 ( 8200 5000  ) (  * 55000 ) ;
- w_M7_26
  + ROUTED M7 ( 8328 5000  ) (  * 55000 ) ;
- w_M7_27
  + ROUTED M7 ( 8456 5000  ) (  * 55000 ) ;
- w_M7_28
  + ROUTED M7 ( 8584 5000  ) (  * 55000 ) ;
- w_M7_29
  + ROUTED M7 ( 8712 5000  ) (  * 55000 ) ;
- w_M7_30
  + ROUTED M7 ( 8840 5000  ) (  * 55000 ) ;
- w_M7_31
  + ROUTED M7 ( 8968 5000  ) (  * 55000 ) ;
- w_M7_32
  + ROUTED M7 ( 9096 5000  ) (  * 55000 ) ;
- w_M7_33
  + ROUTED M7 ( 9224 5000  ) (  * 55000 ) ;
- w_M7_34
  + ROUTED M7 ( 9352 5000  ) (  * 55000 ) ;
- w_M7_35
  + ROUTED M7 ( 9480 5000  ) (  * 55000 ) ;
- w_M7_36
  + ROUTED M7 ( 9608 5000  ) (  * 55000 ) ;
- w_M7_37
  + ROUTED M7 ( 9736 5000  ) (  * 55000 ) ;
- w_M7_38
  + ROUTED M7 ( 9864 5000  ) (  * 55000 ) ;
- w_M7_39
  + ROUTED M7 ( 9992 5000  ) (  * 55000 ) ;
END NETS
END DESIGN
