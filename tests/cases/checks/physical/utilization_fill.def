# Partition with 6% of its free core in cells, 53% if decap were counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_fill ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 700 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 700 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 700 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 700 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 700 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 700 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 700 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 700 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 700 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 700 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 700 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 700 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 700 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 700 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 700 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 700 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 700 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 700 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 700 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 700 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 700 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 700 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 700 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 1080 13230 FS DO 700 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 1080 13500 N DO 700 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 1080 13770 FS DO 700 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 1080 14040 N DO 700 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 1080 14580 N DO 700 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 1080 14850 FS DO 700 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 1080 15660 N DO 700 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 1080 15930 FS DO 700 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 1080 16200 N DO 700 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 1080 16470 FS DO 700 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 1080 16740 N DO 700 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 1080 17010 FS DO 700 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 1080 17550 FS DO 700 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 1080 17820 N DO 700 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 1080 18090 FS DO 700 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 1080 18360 N DO 700 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;
ROW row_66 asap7sc7p5t 1080 18900 N DO 700 BY 1 STEP 54 0 ;
ROW row_67 asap7sc7p5t 1080 19170 FS DO 700 BY 1 STEP 54 0 ;
ROW row_68 asap7sc7p5t 1080 19440 N DO 700 BY 1 STEP 54 0 ;
ROW row_69 asap7sc7p5t 1080 19710 FS DO 700 BY 1 STEP 54 0 ;
ROW row_70 asap7sc7p5t 1080 19980 N DO 700 BY 1 STEP 54 0 ;
ROW row_71 asap7sc7p5t 1080 20250 FS DO 700 BY 1 STEP 54 0 ;
ROW row_72 asap7sc7p5t 1080 20520 N DO 700 BY 1 STEP 54 0 ;
ROW row_73 asap7sc7p5t 1080 20790 FS DO 700 BY 1 STEP 54 0 ;
ROW row_74 asap7sc7p5t 1080 21060 N DO 700 BY 1 STEP 54 0 ;
ROW row_75 asap7sc7p5t 1080 21330 FS DO 700 BY 1 STEP 54 0 ;
ROW row_76 asap7sc7p5t 1080 21600 N DO 700 BY 1 STEP 54 0 ;
ROW row_77 asap7sc7p5t 1080 21870 FS DO 700 BY 1 STEP 54 0 ;
ROW row_78 asap7sc7p5t 1080 22140 N DO 700 BY 1 STEP 54 0 ;
ROW row_79 asap7sc7p5t 1080 22410 FS DO 700 BY 1 STEP 54 0 ;
ROW row_80 asap7sc7p5t 1080 22680 N DO 700 BY 1 STEP 54 0 ;
ROW row_81 asap7sc7p5t 1080 22950 FS DO 700 BY 1 STEP 54 0 ;
ROW row_82 asap7sc7p5t 1080 23220 N DO 700 BY 1 STEP 54 0 ;
ROW row_83 asap7sc7p5t 1080 23490 FS DO 700 BY 1 STEP 54 0 ;
ROW row_84 asap7sc7p5t 1080 23760 N DO 700 BY 1 STEP 54 0 ;
ROW row_85 asap7sc7p5t 1080 24030 FS DO 700 BY 1 STEP 54 0 ;
ROW row_86 asap7sc7p5t 1080 24300 N DO 700 BY 1 STEP 54 0 ;
ROW row_87 asap7sc7p5t 1080 24570 FS DO 700 BY 1 STEP 54 0 ;
ROW row_88 asap7sc7p5t 1080 24840 N DO 700 BY 1 STEP 54 0 ;
ROW row_89 asap7sc7p5t 1080 25110 FS DO 700 BY 1 STEP 54 0 ;
ROW row_90 asap7sc7p5t 1080 25380 N DO 700 BY 1 STEP 54 0 ;
ROW row_91 asap7sc7p5t 1080 25650 FS DO 700 BY 1 STEP 54 0 ;
ROW row_92 asap7sc7p5t 1080 25920 N DO 700 BY 1 STEP 54 0 ;
ROW row_93 asap7sc7p5t 1080 26190 FS DO 700 BY 1 STEP 54 0 ;
ROW row_94 asap7sc7p5t 1080 26460 N DO 700 BY 1 STEP 54 0 ;
ROW row_95 asap7sc7p5t 1080 26730 FS DO 700 BY 1 STEP 54 0 ;
ROW row_96 asap7sc7p5t 1080 27000 N DO 700 BY 1 STEP 54 0 ;
ROW row_97 asap7sc7p5t 1080 27270 FS DO 700 BY 1 STEP 54 0 ;
ROW row_98 asap7sc7p5t 1080 27540 N DO 700 BY 1 STEP 54 0 ;
ROW row_99 asap7sc7p5t 1080 27810 FS DO 700 BY 1 STEP 54 0 ;
ROW row_100 asap7sc7p5t 1080 28080 N DO 700 BY 1 STEP 54 0 ;
ROW row_101 asap7sc7p5t 1080 28350 FS DO 700 BY 1 STEP 54 0 ;
ROW row_102 asap7sc7p5t 1080 28620 N DO 700 BY 1 STEP 54 0 ;
ROW row_103 asap7sc7p5t 1080 28890 FS DO 700 BY 1 STEP 54 0 ;
ROW row_104 asap7sc7p5t 1080 29160 N DO 700 BY 1 STEP 54 0 ;
ROW row_105 asap7sc7p5t 1080 29430 FS DO 700 BY 1 STEP 54 0 ;
ROW row_106 asap7sc7p5t 1080 29700 N DO 700 BY 1 STEP 54 0 ;
ROW row_107 asap7sc7p5t 1080 29970 FS DO 700 BY 1 STEP 54 0 ;
ROW row_108 asap7sc7p5t 1080 30240 N DO 700 BY 1 STEP 54 0 ;
ROW row_109 asap7sc7p5t 1080 30510 FS DO 700 BY 1 STEP 54 0 ;
ROW row_110 asap7sc7p5t 1080 30780 N DO 700 BY 1 STEP 54 0 ;
ROW row_111 asap7sc7p5t 1080 31050 FS DO 700 BY 1 STEP 54 0 ;
ROW row_112 asap7sc7p5t 1080 31320 N DO 700 BY 1 STEP 54 0 ;
ROW row_113 asap7sc7p5t 1080 31590 FS DO 700 BY 1 STEP 54 0 ;
ROW row_114 asap7sc7p5t 1080 31860 N DO 700 BY 1 STEP 54 0 ;
ROW row_115 asap7sc7p5t 1080 32130 FS DO 700 BY 1 STEP 54 0 ;
ROW row_116 asap7sc7p5t 1080 32400 N DO 700 BY 1 STEP 54 0 ;
ROW row_117 asap7sc7p5t 1080 32670 FS DO 700 BY 1 STEP 54 0 ;
ROW row_118 asap7sc7p5t 1080 32940 N DO 700 BY 1 STEP 54 0 ;
ROW row_119 asap7sc7p5t 1080 33210 FS DO 700 BY 1 STEP 54 0 ;
ROW row_120 asap7sc7p5t 1080 33480 N DO 700 BY 1 STEP 54 0 ;
ROW row_121 asap7sc7p5t 1080 33750 FS DO 700 BY 1 STEP 54 0 ;
ROW row_122 asap7sc7p5t 1080 34020 N DO 700 BY 1 STEP 54 0 ;
ROW row_123 asap7sc7p5t 1080 34290 FS DO 700 BY 1 STEP 54 0 ;
ROW row_124 asap7sc7p5t 1080 34560 N DO 700 BY 1 STEP 54 0 ;
ROW row_125 asap7sc7p5t 1080 34830 FS DO 700 BY 1 STEP 54 0 ;
ROW row_126 asap7sc7p5t 1080 35100 N DO 700 BY 1 STEP 54 0 ;
ROW row_127 asap7sc7p5t 1080 35370 FS DO 700 BY 1 STEP 54 0 ;
ROW row_128 asap7sc7p5t 1080 35640 N DO 700 BY 1 STEP 54 0 ;
ROW row_129 asap7sc7p5t 1080 35910 FS DO 700 BY 1 STEP 54 0 ;
ROW row_130 asap7sc7p5t 1080 36180 N DO 700 BY 1 STEP 54 0 ;
ROW row_131 asap7sc7p5t 1080 36450 FS DO 700 BY 1 STEP 54 0 ;
ROW row_132 asap7sc7p5t 1080 36720 N DO 700 BY 1 STEP 54 0 ;
ROW row_133 asap7sc7p5t 1080 36990 FS DO 700 BY 1 STEP 54 0 ;
ROW row_134 asap7sc7p5t 1080 37260 N DO 700 BY 1 STEP 54 0 ;
ROW row_135 asap7sc7p5t 1080 37530 FS DO 700 BY 1 STEP 54 0 ;
ROW row_136 asap7sc7p5t 1080 37800 N DO 700 BY 1 STEP 54 0 ;
ROW row_137 asap7sc7p5t 1080 38070 FS DO 700 BY 1 STEP 54 0 ;
ROW row_138 asap7sc7p5t 1080 38340 N DO 700 BY 1 STEP 54 0 ;
ROW row_139 asap7sc7p5t 1080 38610 FS DO 700 BY 1 STEP 54 0 ;
ROW row_140 asap7sc7p5t 1080 38880 N DO 700 BY 1 STEP 54 0 ;
ROW row_141 asap7sc7p5t 1080 39150 FS DO 700 BY 1 STEP 54 0 ;
ROW row_142 asap7sc7p5t 1080 39420 N DO 700 BY 1 STEP 54 0 ;
ROW row_143 asap7sc7p5t 1080 39690 FS DO 700 BY 1 STEP 54 0 ;
ROW row_144 asap7sc7p5t 1080 39960 N DO 700 BY 1 STEP 54 0 ;
ROW row_145 asap7sc7p5t 1080 40230 FS DO 700 BY 1 STEP 54 0 ;
ROW row_146 asap7sc7p5t 1080 40500 N DO 700 BY 1 STEP 54 0 ;
ROW row_147 asap7sc7p5t 1080 40770 FS DO 700 BY 1 STEP 54 0 ;
ROW row_148 asap7sc7p5t 1080 41040 N DO 700 BY 1 STEP 54 0 ;
ROW row_149 asap7sc7p5t 1080 41310 FS DO 700 BY 1 STEP 54 0 ;
ROW row_150 asap7sc7p5t 1080 41580 N DO 700 BY 1 STEP 54 0 ;
ROW row_151 asap7sc7p5t 1080 41850 FS DO 700 BY 1 STEP 54 0 ;
ROW row_152 asap7sc7p5t 1080 42120 N DO 700 BY 1 STEP 54 0 ;
ROW row_153 asap7sc7p5t 1080 42390 FS DO 700 BY 1 STEP 54 0 ;
ROW row_154 asap7sc7p5t 1080 42660 N DO 700 BY 1 STEP 54 0 ;
ROW row_155 asap7sc7p5t 1080 42930 FS DO 700 BY 1 STEP 54 0 ;
ROW row_156 asap7sc7p5t 1080 43200 N DO 700 BY 1 STEP 54 0 ;
ROW row_157 asap7sc7p5t 1080 43470 FS DO 700 BY 1 STEP 54 0 ;
ROW row_158 asap7sc7p5t 1080 43740 N DO 700 BY 1 STEP 54 0 ;
ROW row_159 asap7sc7p5t 1080 44010 FS DO 700 BY 1 STEP 54 0 ;
ROW row_160 asap7sc7p5t 1080 44280 N DO 700 BY 1 STEP 54 0 ;
ROW row_161 asap7sc7p5t 1080 44550 FS DO 700 BY 1 STEP 54 0 ;
ROW row_162 asap7sc7p5t 1080 44820 N DO 700 BY 1 STEP 54 0 ;
ROW row_163 asap7sc7p5t 1080 45090 FS DO 700 BY 1 STEP 54 0 ;
ROW row_164 asap7sc7p5t 1080 45360 N DO 700 BY 1 STEP 54 0 ;
ROW row_165 asap7sc7p5t 1080 45630 FS DO 700 BY 1 STEP 54 0 ;
ROW row_166 asap7sc7p5t 1080 45900 N DO 700 BY 1 STEP 54 0 ;
ROW row_167 asap7sc7p5t 1080 46170 FS DO 700 BY 1 STEP 54 0 ;
ROW row_168 asap7sc7p5t 1080 46440 N DO 700 BY 1 STEP 54 0 ;
ROW row_169 asap7sc7p5t 1080 46710 FS DO 700 BY 1 STEP 54 0 ;
ROW row_170 asap7sc7p5t 1080 46980 N DO 700 BY 1 STEP 54 0 ;
ROW row_171 asap7sc7p5t 1080 47250 FS DO 700 BY 1 STEP 54 0 ;
ROW row_172 asap7sc7p5t 1080 47520 N DO 700 BY 1 STEP 54 0 ;
ROW row_173 asap7sc7p5t 1080 47790 FS DO 700 BY 1 STEP 54 0 ;
ROW row_174 asap7sc7p5t 1080 48060 N DO 700 BY 1 STEP 54 0 ;
ROW row_175 asap7sc7p5t 1080 48330 FS DO 700 BY 1 STEP 54 0 ;
ROW row_176 asap7sc7p5t 1080 48600 N DO 700 BY 1 STEP 54 0 ;
ROW row_177 asap7sc7p5t 1080 48870 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 441 ;
- u_ram0 fakeram7_64x256 + PLACED ( 1080 1080 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 34560 1080 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 35910 1080 ) N ;
- u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 37260 1080 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 34560 1350 ) N ;
- u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 35910 1350 ) N ;
- u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 37260 1350 ) N ;
- u_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 34560 1620 ) N ;
- u_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 35910 1620 ) N ;
- u_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 37260 1620 ) N ;
- u_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 34560 1890 ) N ;
- u_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 35910 1890 ) N ;
- u_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 37260 1890 ) N ;
- u_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2160 ) N ;
- u_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 35910 2160 ) N ;
- u_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2160 ) N ;
- u_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2430 ) N ;
- u_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 35910 2430 ) N ;
- u_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2430 ) N ;
- u_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2700 ) N ;
- u_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 35910 2700 ) N ;
- u_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2700 ) N ;
- u_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2970 ) N ;
- u_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 35910 2970 ) N ;
- u_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2970 ) N ;
- u_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 34560 3240 ) N ;
- u_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 35910 3240 ) N ;
- u_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 37260 3240 ) N ;
- u_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 34560 3510 ) N ;
- u_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 35910 3510 ) N ;
- u_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 37260 3510 ) N ;
- u_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 34560 3780 ) N ;
- u_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 35910 3780 ) N ;
- u_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 37260 3780 ) N ;
- u_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 34560 4050 ) N ;
- u_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 35910 4050 ) N ;
- u_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 37260 4050 ) N ;
- u_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 34560 4320 ) N ;
- u_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 35910 4320 ) N ;
- u_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 37260 4320 ) N ;
- u_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 34560 4590 ) N ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 35910 4590 ) N ;
- u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 36180 4590 ) N ;
- u_buf2 BUFx2_ASAP7_75t_R + PLACED ( 36450 4590 ) N ;
- u_buf3 BUFx2_ASAP7_75t_R + PLACED ( 36720 4590 ) N ;
- u_buf4 BUFx2_ASAP7_75t_R + PLACED ( 36990 4590 ) N ;
- u_buf5 BUFx2_ASAP7_75t_R + PLACED ( 37260 4590 ) N ;
- u_buf6 BUFx2_ASAP7_75t_R + PLACED ( 37530 4590 ) N ;
- u_buf7 BUFx2_ASAP7_75t_R + PLACED ( 37800 4590 ) N ;
- u_buf8 BUFx2_ASAP7_75t_R + PLACED ( 38070 4590 ) N ;
- u_buf9 BUFx2_ASAP7_75t_R + PLACED ( 38340 4590 ) N ;
- u_buf10 BUFx2_ASAP7_75t_R + PLACED ( 38610 4590 ) N ;
- u_buf11 BUFx2_ASAP7_75t_R + PLACED ( 34560 4860 ) N ;
- u_buf12 BUFx2_ASAP7_75t_R + PLACED ( 34830 4860 ) N ;
- u_buf13 BUFx2_ASAP7_75t_R + PLACED ( 35100 4860 ) N ;
- u_buf14 BUFx2_ASAP7_75t_R + PLACED ( 35370 4860 ) N ;
- u_buf15 BUFx2_ASAP7_75t_R + PLACED ( 35640 4860 ) N ;
- u_buf16 BUFx2_ASAP7_75t_R + PLACED ( 35910 4860 ) N ;
- u_buf17 BUFx2_ASAP7_75t_R + PLACED ( 36180 4860 ) N ;
- u_buf18 BUFx2_ASAP7_75t_R + PLACED ( 36450 4860 ) N ;
- u_buf19 BUFx2_ASAP7_75t_R + PLACED ( 36720 4860 ) N ;
- u_decap0 DECAPx10_ASAP7_75t_R + PLACED ( 36990 4860 ) N ;
- u_decap1 DECAPx10_ASAP7_75t_R + PLACED ( 34560 5130 ) N ;
- u_decap2 DECAPx10_ASAP7_75t_R + PLACED ( 35748 5130 ) N ;
- u_decap3 DECAPx10_ASAP7_75t_R + PLACED ( 36936 5130 ) N ;
- u_decap4 DECAPx10_ASAP7_75t_R + PLACED ( 34560 5400 ) N ;
- u_decap5 DECAPx10_ASAP7_75t_R + PLACED ( 35748 5400 ) N ;
- u_decap6 DECAPx10_ASAP7_75t_R + PLACED ( 36936 5400 ) N ;
- u_decap7 DECAPx10_ASAP7_75t_R + PLACED ( 34560 5670 ) N ;
- u_decap8 DECAPx10_ASAP7_75t_R + PLACED ( 35748 5670 ) N ;
- u_decap9 DECAPx10_ASAP7_75t_R + PLACED ( 36936 5670 ) N ;
- u_decap10 DECAPx10_ASAP7_75t_R + PLACED ( 34560 5940 ) N ;
- u_decap11 DECAPx10_ASAP7_75t_R + PLACED ( 35748 5940 ) N ;
- u_decap12 DECAPx10_ASAP7_75t_R + PLACED ( 36936 5940 ) N ;
- u_decap13 DECAPx10_ASAP7_75t_R + PLACED ( 34560 6210 ) N ;
- u_decap14 DECAPx10_ASAP7_75t_R + PLACED ( 35748 6210 ) N ;
- u_decap15 DECAPx10_ASAP7_75t_R + PLACED ( 36936 6210 ) N ;
- u_decap16 DECAPx10_ASAP7_75t_R + PLACED ( 34560 6480 ) N ;
- u_decap17 DECAPx10_ASAP7_75t_R + PLACED ( 35748 6480 ) N ;
- u_decap18 DECAPx10_ASAP7_75t_R + PLACED ( 36936 6480 ) N ;
- u_decap19 DECAPx10_ASAP7_75t_R + PLACED ( 34560 6750 ) N ;
- u_decap20 DECAPx10_ASAP7_75t_R + PLACED ( 35748 6750 ) N ;
- u_decap21 DECAPx10_ASAP7_75t_R + PLACED ( 36936 6750 ) N ;
- u_decap22 DECAPx10_ASAP7_75t_R + PLACED ( 34560 7020 ) N ;
- u_decap23 DECAPx10_ASAP7_75t_R + PLACED ( 35748 7020 ) N ;
- u_decap24 DECAPx10_ASAP7_75t_R + PLACED ( 36936 7020 ) N ;
- u_decap25 DECAPx10_ASAP7_75t_R + PLACED ( 34560 7290 ) N ;
- u_decap26 DECAPx10_ASAP7_75t_R + PLACED ( 35748 7290 ) N ;
- u_decap27 DECAPx10_ASAP7_75t_R + PLACED ( 36936 7290 ) N ;
- u_decap28 DECAPx10_ASAP7_75t_R + PLACED ( 34560 7560 ) N ;
- u_decap29 DECAPx10_ASAP7_75t_R + PLACED ( 35748 7560 ) N ;
- u_decap30 DECAPx10_ASAP7_75t_R + PLACED ( 36936 7560 ) N ;
- u_decap31 DECAPx10_ASAP7_75t_R + PLACED ( 34560 7830 ) N ;
- u_decap32 DECAPx10_ASAP7_75t_R + PLACED ( 35748 7830 ) N ;
- u_decap33 DECAPx10_ASAP7_75t_R + PLACED ( 36936 7830 ) N ;
- u_decap34 DECAPx10_ASAP7_75t_R + PLACED ( 34560 8100 ) N ;
- u_decap35 DECAPx10_ASAP7_75t_R + PLACED ( 35748 8100 ) N ;
- u_decap36 DECAPx10_ASAP7_75t_R + PLACED ( 36936 8100 ) N ;
- u_decap37 DECAPx10_ASAP7_75t_R + PLACED ( 34560 8370 ) N ;
- u_decap38 DECAPx10_ASAP7_75t_R + PLACED ( 35748 8370 ) N ;
- u_decap39 DECAPx10_ASAP7_75t_R + PLACED ( 36936 8370 ) N ;
- u_decap40 DECAPx10_ASAP7_75t_R + PLACED ( 34560 8640 ) N ;
- u_decap41 DECAPx10_ASAP7_75t_R + PLACED ( 35748 8640 ) N ;
- u_decap42 DECAPx10_ASAP7_75t_R + PLACED ( 36936 8640 ) N ;
- u_decap43 DECAPx10_ASAP7_75t_R + PLACED ( 34560 8910 ) N ;
- u_decap44 DECAPx10_ASAP7_75t_R + PLACED ( 35748 8910 ) N ;
- u_decap45 DECAPx10_ASAP7_75t_R + PLACED ( 36936 8910 ) N ;
- u_decap46 DECAPx10_ASAP7_75t_R + PLACED ( 34560 9180 ) N ;
- u_decap47 DECAPx10_ASAP7_75t_R + PLACED ( 35748 9180 ) N ;
- u_decap48 DECAPx10_ASAP7_75t_R + PLACED ( 36936 9180 ) N ;
- u_decap49 DECAPx10_ASAP7_75t_R + PLACED ( 34560 9450 ) N ;
- u_decap50 DECAPx10_ASAP7_75t_R + PLACED ( 35748 9450 ) N ;
- u_decap51 DECAPx10_ASAP7_75t_R + PLACED ( 36936 9450 ) N ;
- u_decap52 DECAPx10_ASAP7_75t_R + PLACED ( 34560 9720 ) N ;
- u_decap53 DECAPx10_ASAP7_75t_R + PLACED ( 35748 9720 ) N ;
- u_decap54 DECAPx10_ASAP7_75t_R + PLACED ( 36936 9720 ) N ;
- u_decap55 DECAPx10_ASAP7_75t_R + PLACED ( 34560 9990 ) N ;
- u_decap56 DECAPx10_ASAP7_75t_R + PLACED ( 35748 9990 ) N ;
- u_decap57 DECAPx10_ASAP7_75t_R + PLACED ( 36936 9990 ) N ;
- u_decap58 DECAPx10_ASAP7_75t_R + PLACED ( 34560 10260 ) N ;
- u_decap59 DECAPx10_ASAP7_75t_R + PLACED ( 35748 10260 ) N ;
- u_decap60 DECAPx10_ASAP7_75t_R + PLACED ( 36936 10260 ) N ;
- u_decap61 DECAPx10_ASAP7_75t_R + PLACED ( 34560 10530 ) N ;
- u_decap62 DECAPx10_ASAP7_75t_R + PLACED ( 35748 10530 ) N ;
- u_decap63 DECAPx10_ASAP7_75t_R + PLACED ( 36936 10530 ) N ;
- u_decap64 DECAPx10_ASAP7_75t_R + PLACED ( 34560 10800 ) N ;
- u_decap65 DECAPx10_ASAP7_75t_R + PLACED ( 35748 10800 ) N ;
- u_decap66 DECAPx10_ASAP7_75t_R + PLACED ( 36936 10800 ) N ;
- u_decap67 DECAPx10_ASAP7_75t_R + PLACED ( 34560 11070 ) N ;
- u_decap68 DECAPx10_ASAP7_75t_R + PLACED ( 35748 11070 ) N ;
- u_decap69 DECAPx10_ASAP7_75t_R + PLACED ( 36936 11070 ) N ;
- u_decap70 DECAPx10_ASAP7_75t_R + PLACED ( 34560 11340 ) N ;
- u_decap71 DECAPx10_ASAP7_75t_R + PLACED ( 35748 11340 ) N ;
- u_decap72 DECAPx10_ASAP7_75t_R + PLACED ( 36936 11340 ) N ;
- u_decap73 DECAPx10_ASAP7_75t_R + PLACED ( 34560 11610 ) N ;
- u_decap74 DECAPx10_ASAP7_75t_R + PLACED ( 35748 11610 ) N ;
- u_decap75 DECAPx10_ASAP7_75t_R + PLACED ( 36936 11610 ) N ;
- u_decap76 DECAPx10_ASAP7_75t_R + PLACED ( 34560 11880 ) N ;
- u_decap77 DECAPx10_ASAP7_75t_R + PLACED ( 35748 11880 ) N ;
- u_decap78 DECAPx10_ASAP7_75t_R + PLACED ( 36936 11880 ) N ;
- u_decap79 DECAPx10_ASAP7_75t_R + PLACED ( 34560 12150 ) N ;
- u_decap80 DECAPx10_ASAP7_75t_R + PLACED ( 35748 12150 ) N ;
- u_decap81 DECAPx10_ASAP7_75t_R + PLACED ( 36936 12150 ) N ;
- u_decap82 DECAPx10_ASAP7_75t_R + PLACED ( 34560 12420 ) N ;
- u_decap83 DECAPx10_ASAP7_75t_R + PLACED ( 35748 12420 ) N ;
- u_decap84 DECAPx10_ASAP7_75t_R + PLACED ( 36936 12420 ) N ;
- u_decap85 DECAPx10_ASAP7_75t_R + PLACED ( 34560 12690 ) N ;
- u_decap86 DECAPx10_ASAP7_75t_R + PLACED ( 35748 12690 ) N ;
- u_decap87 DECAPx10_ASAP7_75t_R + PLACED ( 36936 12690 ) N ;
- u_decap88 DECAPx10_ASAP7_75t_R + PLACED ( 34560 12960 ) N ;
- u_decap89 DECAPx10_ASAP7_75t_R + PLACED ( 35748 12960 ) N ;
- u_decap90 DECAPx10_ASAP7_75t_R + PLACED ( 36936 12960 ) N ;
- u_decap91 DECAPx10_ASAP7_75t_R + PLACED ( 34560 13230 ) N ;
- u_decap92 DECAPx10_ASAP7_75t_R + PLACED ( 35748 13230 ) N ;
- u_decap93 DECAPx10_ASAP7_75t_R + PLACED ( 36936 13230 ) N ;
- u_decap94 DECAPx10_ASAP7_75t_R + PLACED ( 34560 13500 ) N ;
- u_decap95 DECAPx10_ASAP7_75t_R + PLACED ( 35748 13500 ) N ;
- u_decap96 DECAPx10_ASAP7_75t_R + PLACED ( 36936 13500 ) N ;
- u_decap97 DECAPx10_ASAP7_75t_R + PLACED ( 34560 13770 ) N ;
- u_decap98 DECAPx10_ASAP7_75t_R + PLACED ( 35748 13770 ) N ;
- u_decap99 DECAPx10_ASAP7_75t_R + PLACED ( 36936 13770 ) N ;
- u_decap100 DECAPx10_ASAP7_75t_R + PLACED ( 34560 14040 ) N ;
- u_decap101 DECAPx10_ASAP7_75t_R + PLACED ( 35748 14040 ) N ;
- u_decap102 DECAPx10_ASAP7_75t_R + PLACED ( 36936 14040 ) N ;
- u_decap103 DECAPx10_ASAP7_75t_R + PLACED ( 34560 14310 ) N ;
- u_decap104 DECAPx10_ASAP7_75t_R + PLACED ( 35748 14310 ) N ;
- u_decap105 DECAPx10_ASAP7_75t_R + PLACED ( 36936 14310 ) N ;
- u_decap106 DECAPx10_ASAP7_75t_R + PLACED ( 34560 14580 ) N ;
- u_decap107 DECAPx10_ASAP7_75t_R + PLACED ( 35748 14580 ) N ;
- u_decap108 DECAPx10_ASAP7_75t_R + PLACED ( 36936 14580 ) N ;
- u_decap109 DECAPx10_ASAP7_75t_R + PLACED ( 34560 14850 ) N ;
- u_decap110 DECAPx10_ASAP7_75t_R + PLACED ( 35748 14850 ) N ;
- u_decap111 DECAPx10_ASAP7_75t_R + PLACED ( 36936 14850 ) N ;
- u_decap112 DECAPx10_ASAP7_75t_R + PLACED ( 34560 15120 ) N ;
- u_decap113 DECAPx10_ASAP7_75t_R + PLACED ( 35748 15120 ) N ;
- u_decap114 DECAPx10_ASAP7_75t_R + PLACED ( 36936 15120 ) N ;
- u_decap115 DECAPx10_ASAP7_75t_R + PLACED ( 34560 15390 ) N ;
- u_decap116 DECAPx10_ASAP7_75t_R + PLACED ( 35748 15390 ) N ;
- u_decap117 DECAPx10_ASAP7_75t_R + PLACED ( 36936 15390 ) N ;
- u_decap118 DECAPx10_ASAP7_75t_R + PLACED ( 34560 15660 ) N ;
- u_decap119 DECAPx10_ASAP7_75t_R + PLACED ( 35748 15660 ) N ;
- u_decap120 DECAPx10_ASAP7_75t_R + PLACED ( 36936 15660 ) N ;
- u_decap121 DECAPx10_ASAP7_75t_R + PLACED ( 34560 15930 ) N ;
- u_decap122 DECAPx10_ASAP7_75t_R + PLACED ( 35748 15930 ) N ;
- u_decap123 DECAPx10_ASAP7_75t_R + PLACED ( 36936 15930 ) N ;
- u_decap124 DECAPx10_ASAP7_75t_R + PLACED ( 34560 16200 ) N ;
- u_decap125 DECAPx10_ASAP7_75t_R + PLACED ( 35748 16200 ) N ;
- u_decap126 DECAPx10_ASAP7_75t_R + PLACED ( 36936 16200 ) N ;
- u_decap127 DECAPx10_ASAP7_75t_R + PLACED ( 34560 16470 ) N ;
- u_decap128 DECAPx10_ASAP7_75t_R + PLACED ( 35748 16470 ) N ;
- u_decap129 DECAPx10_ASAP7_75t_R + PLACED ( 36936 16470 ) N ;
- u_decap130 DECAPx10_ASAP7_75t_R + PLACED ( 34560 16740 ) N ;
- u_decap131 DECAPx10_ASAP7_75t_R + PLACED ( 35748 16740 ) N ;
- u_decap132 DECAPx10_ASAP7_75t_R + PLACED ( 36936 16740 ) N ;
- u_decap133 DECAPx10_ASAP7_75t_R + PLACED ( 34560 17010 ) N ;
- u_decap134 DECAPx10_ASAP7_75t_R + PLACED ( 35748 17010 ) N ;
- u_decap135 DECAPx10_ASAP7_75t_R + PLACED ( 36936 17010 ) N ;
- u_decap136 DECAPx10_ASAP7_75t_R + PLACED ( 34560 17280 ) N ;
- u_decap137 DECAPx10_ASAP7_75t_R + PLACED ( 35748 17280 ) N ;
- u_decap138 DECAPx10_ASAP7_75t_R + PLACED ( 36936 17280 ) N ;
- u_decap139 DECAPx10_ASAP7_75t_R + PLACED ( 34560 17550 ) N ;
- u_decap140 DECAPx10_ASAP7_75t_R + PLACED ( 35748 17550 ) N ;
- u_decap141 DECAPx10_ASAP7_75t_R + PLACED ( 36936 17550 ) N ;
- u_decap142 DECAPx10_ASAP7_75t_R + PLACED ( 34560 17820 ) N ;
- u_decap143 DECAPx10_ASAP7_75t_R + PLACED ( 35748 17820 ) N ;
- u_decap144 DECAPx10_ASAP7_75t_R + PLACED ( 36936 17820 ) N ;
- u_decap145 DECAPx10_ASAP7_75t_R + PLACED ( 34560 18090 ) N ;
- u_decap146 DECAPx10_ASAP7_75t_R + PLACED ( 35748 18090 ) N ;
- u_decap147 DECAPx10_ASAP7_75t_R + PLACED ( 36936 18090 ) N ;
- u_decap148 DECAPx10_ASAP7_75t_R + PLACED ( 34560 18360 ) N ;
- u_decap149 DECAPx10_ASAP7_75t_R + PLACED ( 35748 18360 ) N ;
- u_decap150 DECAPx10_ASAP7_75t_R + PLACED ( 36936 18360 ) N ;
- u_decap151 DECAPx10_ASAP7_75t_R + PLACED ( 34560 18630 ) N ;
- u_decap152 DECAPx10_ASAP7_75t_R + PLACED ( 35748 18630 ) N ;
- u_decap153 DECAPx10_ASAP7_75t_R + PLACED ( 36936 18630 ) N ;
- u_decap154 DECAPx10_ASAP7_75t_R + PLACED ( 34560 18900 ) N ;
- u_decap155 DECAPx10_ASAP7_75t_R + PLACED ( 35748 18900 ) N ;
- u_decap156 DECAPx10_ASAP7_75t_R + PLACED ( 36936 18900 ) N ;
- u_decap157 DECAPx10_ASAP7_75t_R + PLACED ( 34560 19170 ) N ;
- u_decap158 DECAPx10_ASAP7_75t_R + PLACED ( 35748 19170 ) N ;
- u_decap159 DECAPx10_ASAP7_75t_R + PLACED ( 36936 19170 ) N ;
- u_decap160 DECAPx10_ASAP7_75t_R + PLACED ( 34560 19440 ) N ;
- u_decap161 DECAPx10_ASAP7_75t_R + PLACED ( 35748 19440 ) N ;
- u_decap162 DECAPx10_ASAP7_75t_R + PLACED ( 36936 19440 ) N ;
- u_decap163 DECAPx10_ASAP7_75t_R + PLACED ( 34560 19710 ) N ;
- u_decap164 DECAPx10_ASAP7_75t_R + PLACED ( 35748 19710 ) N ;
- u_decap165 DECAPx10_ASAP7_75t_R + PLACED ( 36936 19710 ) N ;
- u_decap166 DECAPx10_ASAP7_75t_R + PLACED ( 34560 19980 ) N ;
- u_decap167 DECAPx10_ASAP7_75t_R + PLACED ( 35748 19980 ) N ;
- u_decap168 DECAPx10_ASAP7_75t_R + PLACED ( 36936 19980 ) N ;
- u_decap169 DECAPx10_ASAP7_75t_R + PLACED ( 34560 20250 ) N ;
- u_decap170 DECAPx10_ASAP7_75t_R + PLACED ( 35748 20250 ) N ;
- u_decap171 DECAPx10_ASAP7_75t_R + PLACED ( 36936 20250 ) N ;
- u_decap172 DECAPx10_ASAP7_75t_R + PLACED ( 34560 20520 ) N ;
- u_decap173 DECAPx10_ASAP7_75t_R + PLACED ( 35748 20520 ) N ;
- u_decap174 DECAPx10_ASAP7_75t_R + PLACED ( 36936 20520 ) N ;
- u_decap175 DECAPx10_ASAP7_75t_R + PLACED ( 34560 20790 ) N ;
- u_decap176 DECAPx10_ASAP7_75t_R + PLACED ( 35748 20790 ) N ;
- u_decap177 DECAPx10_ASAP7_75t_R + PLACED ( 36936 20790 ) N ;
- u_decap178 DECAPx10_ASAP7_75t_R + PLACED ( 34560 21060 ) N ;
- u_decap179 DECAPx10_ASAP7_75t_R + PLACED ( 35748 21060 ) N ;
- u_decap180 DECAPx10_ASAP7_75t_R + PLACED ( 36936 21060 ) N ;
- u_decap181 DECAPx10_ASAP7_75t_R + PLACED ( 34560 21330 ) N ;
- u_decap182 DECAPx10_ASAP7_75t_R + PLACED ( 35748 21330 ) N ;
- u_decap183 DECAPx10_ASAP7_75t_R + PLACED ( 36936 21330 ) N ;
- u_decap184 DECAPx10_ASAP7_75t_R + PLACED ( 34560 21600 ) N ;
- u_decap185 DECAPx10_ASAP7_75t_R + PLACED ( 35748 21600 ) N ;
- u_decap186 DECAPx10_ASAP7_75t_R + PLACED ( 36936 21600 ) N ;
- u_decap187 DECAPx10_ASAP7_75t_R + PLACED ( 34560 21870 ) N ;
- u_decap188 DECAPx10_ASAP7_75t_R + PLACED ( 35748 21870 ) N ;
- u_decap189 DECAPx10_ASAP7_75t_R + PLACED ( 36936 21870 ) N ;
- u_decap190 DECAPx10_ASAP7_75t_R + PLACED ( 34560 22140 ) N ;
- u_decap191 DECAPx10_ASAP7_75t_R + PLACED ( 35748 22140 ) N ;
- u_decap192 DECAPx10_ASAP7_75t_R + PLACED ( 36936 22140 ) N ;
- u_decap193 DECAPx10_ASAP7_75t_R + PLACED ( 34560 22410 ) N ;
- u_decap194 DECAPx10_ASAP7_75t_R + PLACED ( 35748 22410 ) N ;
- u_decap195 DECAPx10_ASAP7_75t_R + PLACED ( 36936 22410 ) N ;
- u_decap196 DECAPx10_ASAP7_75t_R + PLACED ( 34560 22680 ) N ;
- u_decap197 DECAPx10_ASAP7_75t_R + PLACED ( 35748 22680 ) N ;
- u_decap198 DECAPx10_ASAP7_75t_R + PLACED ( 36936 22680 ) N ;
- u_decap199 DECAPx10_ASAP7_75t_R + PLACED ( 34560 22950 ) N ;
- u_decap200 DECAPx10_ASAP7_75t_R + PLACED ( 35748 22950 ) N ;
- u_decap201 DECAPx10_ASAP7_75t_R + PLACED ( 36936 22950 ) N ;
- u_decap202 DECAPx10_ASAP7_75t_R + PLACED ( 34560 23220 ) N ;
- u_decap203 DECAPx10_ASAP7_75t_R + PLACED ( 35748 23220 ) N ;
- u_decap204 DECAPx10_ASAP7_75t_R + PLACED ( 36936 23220 ) N ;
- u_decap205 DECAPx10_ASAP7_75t_R + PLACED ( 34560 23490 ) N ;
- u_decap206 DECAPx10_ASAP7_75t_R + PLACED ( 35748 23490 ) N ;
- u_decap207 DECAPx10_ASAP7_75t_R + PLACED ( 36936 23490 ) N ;
- u_decap208 DECAPx10_ASAP7_75t_R + PLACED ( 34560 23760 ) N ;
- u_decap209 DECAPx10_ASAP7_75t_R + PLACED ( 35748 23760 ) N ;
- u_decap210 DECAPx10_ASAP7_75t_R + PLACED ( 36936 23760 ) N ;
- u_decap211 DECAPx10_ASAP7_75t_R + PLACED ( 34560 24030 ) N ;
- u_decap212 DECAPx10_ASAP7_75t_R + PLACED ( 35748 24030 ) N ;
- u_decap213 DECAPx10_ASAP7_75t_R + PLACED ( 36936 24030 ) N ;
- u_decap214 DECAPx10_ASAP7_75t_R + PLACED ( 34560 24300 ) N ;
- u_decap215 DECAPx10_ASAP7_75t_R + PLACED ( 35748 24300 ) N ;
- u_decap216 DECAPx10_ASAP7_75t_R + PLACED ( 36936 24300 ) N ;
- u_decap217 DECAPx10_ASAP7_75t_R + PLACED ( 34560 24570 ) N ;
- u_decap218 DECAPx10_ASAP7_75t_R + PLACED ( 35748 24570 ) N ;
- u_decap219 DECAPx10_ASAP7_75t_R + PLACED ( 36936 24570 ) N ;
- u_decap220 DECAPx10_ASAP7_75t_R + PLACED ( 34560 24840 ) N ;
- u_decap221 DECAPx10_ASAP7_75t_R + PLACED ( 35748 24840 ) N ;
- u_decap222 DECAPx10_ASAP7_75t_R + PLACED ( 36936 24840 ) N ;
- u_decap223 DECAPx10_ASAP7_75t_R + PLACED ( 34560 25110 ) N ;
- u_decap224 DECAPx10_ASAP7_75t_R + PLACED ( 35748 25110 ) N ;
- u_decap225 DECAPx10_ASAP7_75t_R + PLACED ( 36936 25110 ) N ;
- u_decap226 DECAPx10_ASAP7_75t_R + PLACED ( 34560 25380 ) N ;
- u_decap227 DECAPx10_ASAP7_75t_R + PLACED ( 35748 25380 ) N ;
- u_decap228 DECAPx10_ASAP7_75t_R + PLACED ( 36936 25380 ) N ;
- u_decap229 DECAPx10_ASAP7_75t_R + PLACED ( 34560 25650 ) N ;
- u_decap230 DECAPx10_ASAP7_75t_R + PLACED ( 35748 25650 ) N ;
- u_decap231 DECAPx10_ASAP7_75t_R + PLACED ( 36936 25650 ) N ;
- u_decap232 DECAPx10_ASAP7_75t_R + PLACED ( 34560 25920 ) N ;
- u_decap233 DECAPx10_ASAP7_75t_R + PLACED ( 35748 25920 ) N ;
- u_decap234 DECAPx10_ASAP7_75t_R + PLACED ( 36936 25920 ) N ;
- u_decap235 DECAPx10_ASAP7_75t_R + PLACED ( 34560 26190 ) N ;
- u_decap236 DECAPx10_ASAP7_75t_R + PLACED ( 35748 26190 ) N ;
- u_decap237 DECAPx10_ASAP7_75t_R + PLACED ( 36936 26190 ) N ;
- u_decap238 DECAPx10_ASAP7_75t_R + PLACED ( 34560 26460 ) N ;
- u_decap239 DECAPx10_ASAP7_75t_R + PLACED ( 35748 26460 ) N ;
- u_decap240 DECAPx10_ASAP7_75t_R + PLACED ( 36936 26460 ) N ;
- u_decap241 DECAPx10_ASAP7_75t_R + PLACED ( 34560 26730 ) N ;
- u_decap242 DECAPx10_ASAP7_75t_R + PLACED ( 35748 26730 ) N ;
- u_decap243 DECAPx10_ASAP7_75t_R + PLACED ( 36936 26730 ) N ;
- u_decap244 DECAPx10_ASAP7_75t_R + PLACED ( 34560 27000 ) N ;
- u_decap245 DECAPx10_ASAP7_75t_R + PLACED ( 35748 27000 ) N ;
- u_decap246 DECAPx10_ASAP7_75t_R + PLACED ( 36936 27000 ) N ;
- u_decap247 DECAPx10_ASAP7_75t_R + PLACED ( 34560 27270 ) N ;
- u_decap248 DECAPx10_ASAP7_75t_R + PLACED ( 35748 27270 ) N ;
- u_decap249 DECAPx10_ASAP7_75t_R + PLACED ( 36936 27270 ) N ;
- u_decap250 DECAPx10_ASAP7_75t_R + PLACED ( 34560 27540 ) N ;
- u_decap251 DECAPx10_ASAP7_75t_R + PLACED ( 35748 27540 ) N ;
- u_decap252 DECAPx10_ASAP7_75t_R + PLACED ( 36936 27540 ) N ;
- u_decap253 DECAPx10_ASAP7_75t_R + PLACED ( 34560 27810 ) N ;
- u_decap254 DECAPx10_ASAP7_75t_R + PLACED ( 35748 27810 ) N ;
- u_decap255 DECAPx10_ASAP7_75t_R + PLACED ( 36936 27810 ) N ;
- u_decap256 DECAPx10_ASAP7_75t_R + PLACED ( 34560 28080 ) N ;
- u_decap257 DECAPx10_ASAP7_75t_R + PLACED ( 35748 28080 ) N ;
- u_decap258 DECAPx10_ASAP7_75t_R + PLACED ( 36936 28080 ) N ;
- u_decap259 DECAPx10_ASAP7_75t_R + PLACED ( 34560 28350 ) N ;
- u_decap260 DECAPx10_ASAP7_75t_R + PLACED ( 35748 28350 ) N ;
- u_decap261 DECAPx10_ASAP7_75t_R + PLACED ( 36936 28350 ) N ;
- u_decap262 DECAPx10_ASAP7_75t_R + PLACED ( 34560 28620 ) N ;
- u_decap263 DECAPx10_ASAP7_75t_R + PLACED ( 35748 28620 ) N ;
- u_decap264 DECAPx10_ASAP7_75t_R + PLACED ( 36936 28620 ) N ;
- u_decap265 DECAPx10_ASAP7_75t_R + PLACED ( 34560 28890 ) N ;
- u_decap266 DECAPx10_ASAP7_75t_R + PLACED ( 35748 28890 ) N ;
- u_decap267 DECAPx10_ASAP7_75t_R + PLACED ( 36936 28890 ) N ;
- u_decap268 DECAPx10_ASAP7_75t_R + PLACED ( 34560 29160 ) N ;
- u_decap269 DECAPx10_ASAP7_75t_R + PLACED ( 35748 29160 ) N ;
- u_decap270 DECAPx10_ASAP7_75t_R + PLACED ( 36936 29160 ) N ;
- u_decap271 DECAPx10_ASAP7_75t_R + PLACED ( 34560 29430 ) N ;
- u_decap272 DECAPx10_ASAP7_75t_R + PLACED ( 35748 29430 ) N ;
- u_decap273 DECAPx10_ASAP7_75t_R + PLACED ( 36936 29430 ) N ;
- u_decap274 DECAPx10_ASAP7_75t_R + PLACED ( 34560 29700 ) N ;
- u_decap275 DECAPx10_ASAP7_75t_R + PLACED ( 35748 29700 ) N ;
- u_decap276 DECAPx10_ASAP7_75t_R + PLACED ( 36936 29700 ) N ;
- u_decap277 DECAPx10_ASAP7_75t_R + PLACED ( 34560 29970 ) N ;
- u_decap278 DECAPx10_ASAP7_75t_R + PLACED ( 35748 29970 ) N ;
- u_decap279 DECAPx10_ASAP7_75t_R + PLACED ( 36936 29970 ) N ;
- u_decap280 DECAPx10_ASAP7_75t_R + PLACED ( 34560 30240 ) N ;
- u_decap281 DECAPx10_ASAP7_75t_R + PLACED ( 35748 30240 ) N ;
- u_decap282 DECAPx10_ASAP7_75t_R + PLACED ( 36936 30240 ) N ;
- u_decap283 DECAPx10_ASAP7_75t_R + PLACED ( 34560 30510 ) N ;
- u_decap284 DECAPx10_ASAP7_75t_R + PLACED ( 35748 30510 ) N ;
- u_decap285 DECAPx10_ASAP7_75t_R + PLACED ( 36936 30510 ) N ;
- u_decap286 DECAPx10_ASAP7_75t_R + PLACED ( 34560 30780 ) N ;
- u_decap287 DECAPx10_ASAP7_75t_R + PLACED ( 35748 30780 ) N ;
- u_decap288 DECAPx10_ASAP7_75t_R + PLACED ( 36936 30780 ) N ;
- u_decap289 DECAPx10_ASAP7_75t_R + PLACED ( 34560 31050 ) N ;
- u_decap290 DECAPx10_ASAP7_75t_R + PLACED ( 35748 31050 ) N ;
- u_decap291 DECAPx10_ASAP7_75t_R + PLACED ( 36936 31050 ) N ;
- u_decap292 DECAPx10_ASAP7_75t_R + PLACED ( 34560 31320 ) N ;
- u_decap293 DECAPx10_ASAP7_75t_R + PLACED ( 35748 31320 ) N ;
- u_decap294 DECAPx10_ASAP7_75t_R + PLACED ( 36936 31320 ) N ;
- u_decap295 DECAPx10_ASAP7_75t_R + PLACED ( 34560 31590 ) N ;
- u_decap296 DECAPx10_ASAP7_75t_R + PLACED ( 35748 31590 ) N ;
- u_decap297 DECAPx10_ASAP7_75t_R + PLACED ( 36936 31590 ) N ;
- u_decap298 DECAPx10_ASAP7_75t_R + PLACED ( 34560 31860 ) N ;
- u_decap299 DECAPx10_ASAP7_75t_R + PLACED ( 35748 31860 ) N ;
- u_decap300 DECAPx10_ASAP7_75t_R + PLACED ( 36936 31860 ) N ;
- u_decap301 DECAPx10_ASAP7_75t_R + PLACED ( 34560 32130 ) N ;
- u_decap302 DECAPx10_ASAP7_75t_R + PLACED ( 35748 32130 ) N ;
- u_decap303 DECAPx10_ASAP7_75t_R + PLACED ( 36936 32130 ) N ;
- u_decap304 DECAPx10_ASAP7_75t_R + PLACED ( 34560 32400 ) N ;
- u_decap305 DECAPx10_ASAP7_75t_R + PLACED ( 35748 32400 ) N ;
- u_decap306 DECAPx10_ASAP7_75t_R + PLACED ( 36936 32400 ) N ;
- u_decap307 DECAPx10_ASAP7_75t_R + PLACED ( 34560 32670 ) N ;
- u_decap308 DECAPx10_ASAP7_75t_R + PLACED ( 35748 32670 ) N ;
- u_decap309 DECAPx10_ASAP7_75t_R + PLACED ( 36936 32670 ) N ;
- u_decap310 DECAPx10_ASAP7_75t_R + PLACED ( 34560 32940 ) N ;
- u_decap311 DECAPx10_ASAP7_75t_R + PLACED ( 35748 32940 ) N ;
- u_decap312 DECAPx10_ASAP7_75t_R + PLACED ( 36936 32940 ) N ;
- u_decap313 DECAPx10_ASAP7_75t_R + PLACED ( 34560 33210 ) N ;
- u_decap314 DECAPx10_ASAP7_75t_R + PLACED ( 35748 33210 ) N ;
- u_decap315 DECAPx10_ASAP7_75t_R + PLACED ( 36936 33210 ) N ;
- u_decap316 DECAPx10_ASAP7_75t_R + PLACED ( 34560 33480 ) N ;
- u_decap317 DECAPx10_ASAP7_75t_R + PLACED ( 35748 33480 ) N ;
- u_decap318 DECAPx10_ASAP7_75t_R + PLACED ( 36936 33480 ) N ;
- u_decap319 DECAPx10_ASAP7_75t_R + PLACED ( 34560 33750 ) N ;
- u_decap320 DECAPx10_ASAP7_75t_R + PLACED ( 35748 33750 ) N ;
- u_decap321 DECAPx10_ASAP7_75t_R + PLACED ( 36936 33750 ) N ;
- u_decap322 DECAPx10_ASAP7_75t_R + PLACED ( 34560 34020 ) N ;
- u_decap323 DECAPx10_ASAP7_75t_R + PLACED ( 35748 34020 ) N ;
- u_decap324 DECAPx10_ASAP7_75t_R + PLACED ( 36936 34020 ) N ;
- u_decap325 DECAPx10_ASAP7_75t_R + PLACED ( 34560 34290 ) N ;
- u_decap326 DECAPx10_ASAP7_75t_R + PLACED ( 35748 34290 ) N ;
- u_decap327 DECAPx10_ASAP7_75t_R + PLACED ( 36936 34290 ) N ;
- u_decap328 DECAPx10_ASAP7_75t_R + PLACED ( 34560 34560 ) N ;
- u_decap329 DECAPx10_ASAP7_75t_R + PLACED ( 35748 34560 ) N ;
- u_decap330 DECAPx10_ASAP7_75t_R + PLACED ( 36936 34560 ) N ;
- u_decap331 DECAPx10_ASAP7_75t_R + PLACED ( 34560 34830 ) N ;
- u_decap332 DECAPx10_ASAP7_75t_R + PLACED ( 35748 34830 ) N ;
- u_decap333 DECAPx10_ASAP7_75t_R + PLACED ( 36936 34830 ) N ;
- u_decap334 DECAPx10_ASAP7_75t_R + PLACED ( 34560 35100 ) N ;
- u_decap335 DECAPx10_ASAP7_75t_R + PLACED ( 35748 35100 ) N ;
- u_decap336 DECAPx10_ASAP7_75t_R + PLACED ( 36936 35100 ) N ;
- u_decap337 DECAPx10_ASAP7_75t_R + PLACED ( 34560 35370 ) N ;
- u_decap338 DECAPx10_ASAP7_75t_R + PLACED ( 35748 35370 ) N ;
- u_decap339 DECAPx10_ASAP7_75t_R + PLACED ( 36936 35370 ) N ;
- u_decap340 DECAPx10_ASAP7_75t_R + PLACED ( 34560 35640 ) N ;
- u_decap341 DECAPx10_ASAP7_75t_R + PLACED ( 35748 35640 ) N ;
- u_decap342 DECAPx10_ASAP7_75t_R + PLACED ( 36936 35640 ) N ;
- u_decap343 DECAPx10_ASAP7_75t_R + PLACED ( 34560 35910 ) N ;
- u_decap344 DECAPx10_ASAP7_75t_R + PLACED ( 35748 35910 ) N ;
- u_decap345 DECAPx10_ASAP7_75t_R + PLACED ( 36936 35910 ) N ;
- u_decap346 DECAPx10_ASAP7_75t_R + PLACED ( 34560 36180 ) N ;
- u_decap347 DECAPx10_ASAP7_75t_R + PLACED ( 35748 36180 ) N ;
- u_decap348 DECAPx10_ASAP7_75t_R + PLACED ( 36936 36180 ) N ;
- u_decap349 DECAPx10_ASAP7_75t_R + PLACED ( 34560 36450 ) N ;
- u_decap350 DECAPx10_ASAP7_75t_R + PLACED ( 35748 36450 ) N ;
- u_decap351 DECAPx10_ASAP7_75t_R + PLACED ( 36936 36450 ) N ;
- u_decap352 DECAPx10_ASAP7_75t_R + PLACED ( 34560 36720 ) N ;
- u_decap353 DECAPx10_ASAP7_75t_R + PLACED ( 35748 36720 ) N ;
- u_decap354 DECAPx10_ASAP7_75t_R + PLACED ( 36936 36720 ) N ;
- u_decap355 DECAPx10_ASAP7_75t_R + PLACED ( 34560 36990 ) N ;
- u_decap356 DECAPx10_ASAP7_75t_R + PLACED ( 35748 36990 ) N ;
- u_decap357 DECAPx10_ASAP7_75t_R + PLACED ( 36936 36990 ) N ;
- u_decap358 DECAPx10_ASAP7_75t_R + PLACED ( 34560 37260 ) N ;
- u_decap359 DECAPx10_ASAP7_75t_R + PLACED ( 35748 37260 ) N ;
- u_decap360 DECAPx10_ASAP7_75t_R + PLACED ( 36936 37260 ) N ;
- u_decap361 DECAPx10_ASAP7_75t_R + PLACED ( 34560 37530 ) N ;
- u_decap362 DECAPx10_ASAP7_75t_R + PLACED ( 35748 37530 ) N ;
- u_decap363 DECAPx10_ASAP7_75t_R + PLACED ( 36936 37530 ) N ;
- u_decap364 DECAPx10_ASAP7_75t_R + PLACED ( 34560 37800 ) N ;
- u_decap365 DECAPx10_ASAP7_75t_R + PLACED ( 35748 37800 ) N ;
- u_decap366 DECAPx10_ASAP7_75t_R + PLACED ( 36936 37800 ) N ;
- u_decap367 DECAPx10_ASAP7_75t_R + PLACED ( 34560 38070 ) N ;
- u_decap368 DECAPx10_ASAP7_75t_R + PLACED ( 35748 38070 ) N ;
- u_decap369 DECAPx10_ASAP7_75t_R + PLACED ( 36936 38070 ) N ;
- u_decap370 DECAPx10_ASAP7_75t_R + PLACED ( 34560 38340 ) N ;
- u_decap371 DECAPx10_ASAP7_75t_R + PLACED ( 35748 38340 ) N ;
- u_decap372 DECAPx10_ASAP7_75t_R + PLACED ( 36936 38340 ) N ;
- u_decap373 DECAPx10_ASAP7_75t_R + PLACED ( 34560 38610 ) N ;
- u_decap374 DECAPx10_ASAP7_75t_R + PLACED ( 35748 38610 ) N ;
- u_decap375 DECAPx10_ASAP7_75t_R + PLACED ( 36936 38610 ) N ;
- u_decap376 DECAPx10_ASAP7_75t_R + PLACED ( 34560 38880 ) N ;
- u_decap377 DECAPx10_ASAP7_75t_R + PLACED ( 35748 38880 ) N ;
- u_decap378 DECAPx10_ASAP7_75t_R + PLACED ( 36936 38880 ) N ;
- u_decap379 DECAPx10_ASAP7_75t_R + PLACED ( 34560 39150 ) N ;
END COMPONENTS
END DESIGN
