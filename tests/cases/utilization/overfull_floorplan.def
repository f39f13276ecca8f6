VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 246800 ) ;
ROW ROW_0 CoreSite 10080 10000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 62920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 85600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 89380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 93160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 96940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 100720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 104500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 108280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 112060 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 115840 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 119620 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 123400 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 127180 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 130960 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 134740 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 138520 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 142300 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 146080 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 149860 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 153640 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 157420 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 161200 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 164980 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 168760 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 172540 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 176320 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 180100 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 183880 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 187660 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 191440 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 195220 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 199000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 202780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 206560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 210340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 214120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 217900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 221680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 225460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 229240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 233020 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - memory RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 10000 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 10080 211040 ) N ;
    - logic_1 sg13g2_dfrbpq_1 + PLACED ( 20160 211040 ) N ;
END COMPONENTS
END DESIGN
