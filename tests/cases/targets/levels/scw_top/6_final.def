# written by tests/cases/targets/make_levels.py
VERSION 5.8 ;
DESIGN made_up ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 100 ;
- cell_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_4 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_5 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_6 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_7 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_8 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_9 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_10 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_11 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_12 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_13 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_14 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_15 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_16 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_17 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_18 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_19 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_20 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_21 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_22 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_23 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_24 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_25 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_26 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_27 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_28 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_29 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_30 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_31 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_32 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_33 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_34 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_35 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_36 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_37 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_38 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_39 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_40 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_41 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_42 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_43 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_44 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_45 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_46 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_47 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_48 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_49 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_50 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_51 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_52 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_53 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_54 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_55 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_56 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_57 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_58 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_59 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_60 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_61 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_62 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_63 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_64 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_65 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_66 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_67 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_68 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_69 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_70 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_71 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_72 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_73 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_74 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_75 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_76 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_77 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_78 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_79 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_80 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_81 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_82 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_83 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_84 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_85 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_86 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_87 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_88 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_89 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_90 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_91 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_92 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_93 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_94 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_95 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_96 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_97 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_98 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_99 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
