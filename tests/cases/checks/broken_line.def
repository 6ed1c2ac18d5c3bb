# Layout with a component line that cannot be read (register_3)
# Written by tests/cases/checks/make_cases.py; run it again after a change there.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 7020 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - register_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - register_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - register_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - register_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 ) N ;
    - register_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - register_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - register_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2430 ) N ;
    - register_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
    - register_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2430 ) N ;
    - register_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2430 ) N ;
    - register_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - register_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - register_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - register_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - register_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2700 ) N ;
    - register_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2970 ) N ;
    - register_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2970 ) N ;
    - register_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2970 ) N ;
    - register_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2970 ) N ;
    - register_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2970 ) N ;
    - register_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - register_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - register_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - register_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
    - register_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
    - register_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3510 ) N ;
    - register_26 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3510 ) N ;
    - register_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3510 ) N ;
    - register_28 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3510 ) N ;
    - register_29 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 3510 ) N ;
    - register_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3780 ) N ;
    - register_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3780 ) N ;
    - register_32 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3780 ) N ;
    - register_33 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3780 ) N ;
    - register_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 3780 ) N ;
    - register_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4050 ) N ;
    - register_36 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4050 ) N ;
    - register_37 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4050 ) N ;
    - register_38 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4050 ) N ;
    - register_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 4050 ) N ;
    - register_40 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - register_41 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4320 ) N ;
    - register_42 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
    - register_43 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4320 ) N ;
    - register_44 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - register_45 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4590 ) N ;
    - register_46 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4590 ) N ;
    - register_47 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4590 ) N ;
    - register_48 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4590 ) N ;
    - register_49 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 4590 ) N ;
    - register_50 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - register_51 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - register_52 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - register_53 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - register_54 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - register_55 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - register_56 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2430 ) N ;
    - register_57 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
    - register_58 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2430 ) N ;
    - register_59 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
END DESIGN
