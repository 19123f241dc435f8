# written by tests/cases/targets/make_levels.py
VERSION 5.8 ;
DESIGN made_up ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 108 ;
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
- cell_30 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_31 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_32 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_33 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_34 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_35 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_36 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_37 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_38 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_39 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_40 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_41 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_42 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_43 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_44 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_45 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_46 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_47 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_48 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_49 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_50 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_51 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_52 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_53 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_54 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_55 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_56 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_57 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_58 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_59 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_60 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_61 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_62 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_63 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_64 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_65 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_66 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_67 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_68 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_69 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_70 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_71 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_72 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_73 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_74 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_75 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_76 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_77 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_78 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_79 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_80 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_81 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_82 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_83 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_84 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_85 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_86 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_87 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_88 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_89 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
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
- cell_100 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_101 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_102 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_103 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_104 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_105 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_106 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_107 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
