VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katydid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 200000 200000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 200000 203780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 200000 207560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 200000 211340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 200000 215120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 200000 218900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 200000 222680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 200000 226460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 200000 230240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 200000 234020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 200000 237800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 200000 241580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 200000 245360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 200000 249140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 200000 252920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 200000 256700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 200000 260480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 200000 264260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 200000 268040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 200000 271820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 200000 275600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 200000 279380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 200000 283160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 200000 286940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 200000 290720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 200000 294500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 200000 298280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 200000 302060 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 200000 305840 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 200000 309620 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 200000 313400 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 200000 317180 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 200000 320960 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 200000 324740 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 200000 328520 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 200000 332300 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 200000 336080 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 200000 339860 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 200000 343640 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 200000 347420 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 200000 351200 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 200000 354980 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 200000 358760 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 200000 362540 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 200000 366320 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 200000 370100 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 200000 373880 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 200000 377660 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 200000 381440 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 200000 385220 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 200000 389000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 200000 392780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 200000 396560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 200000 400340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 200000 404120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 200000 407900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 200000 411680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 200000 415460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 200000 419240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 200000 423020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 200000 426800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 200000 430580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 200000 434360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 200000 438140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 200000 441920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 200000 445700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 200000 449480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 200000 453260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 200000 457040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 200000 460820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 200000 464600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 200000 468380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 200000 472160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 200000 475940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 200000 479720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 200000 483500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 200000 487280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 200000 491060 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 200000 494840 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 200000 498620 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 200000 502400 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 200000 506180 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 200000 509960 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 200000 513740 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 200000 517520 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 200000 521300 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 200000 525080 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 200000 528860 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 200000 532640 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 200000 536420 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 200000 540200 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 200000 543980 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 200000 547760 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 200000 551540 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 200000 555320 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 200000 559100 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 200000 562880 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 200000 566660 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 200000 570440 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 200000 574220 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 200000 578000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 200000 581780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 200000 585560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 200000 589340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 200000 593120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 200000 596900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 200000 600680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 200000 604460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 200000 608240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 200000 612020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 200000 615800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 200000 619580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 200000 623360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 200000 627140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 200000 630920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 200000 634700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 200000 638480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 200000 642260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 200000 646040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 200000 649820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 200000 653600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 200000 657380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 200000 661160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 200000 664940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 200000 668720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 200000 672500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 200000 676280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 200000 680060 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 200000 683840 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 200000 687620 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 200000 691400 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 200000 695180 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 200000 698960 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 200000 702740 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 200000 706520 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 200000 710300 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 200000 714080 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 200000 717860 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 200000 721640 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 200000 725420 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 200000 729200 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 200000 732980 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 200000 736760 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 200000 740540 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 200000 744320 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 200000 748100 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 200000 751880 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 200000 755660 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 200000 759440 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 200000 763220 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 200000 767000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 200000 770780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 200000 774560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 200000 778340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 200000 782120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 200000 785900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 200000 789680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 200000 793460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 200000 797240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 200000 801020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 200000 804800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 200000 808580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 200000 812360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 200000 816140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 200000 819920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 200000 823700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 200000 827480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 200000 831260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 200000 835040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 200000 838820 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 200000 842600 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 200000 846380 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 200000 850160 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 200000 853940 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 200000 857720 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 200000 861500 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 200000 865280 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 200000 869060 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 200000 872840 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 200000 876620 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 200000 880400 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 200000 884180 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 200000 887960 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 200000 891740 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 200000 895520 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 200000 899300 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 200000 903080 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 200000 906860 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 200000 910640 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 200000 914420 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 200000 918200 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 200000 921980 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 200000 925760 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 200000 929540 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 200000 933320 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 200000 937100 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 200000 940880 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 200000 944660 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 200000 948440 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 200000 952220 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 200000 956000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 200000 959780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 200000 963560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 200000 967340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 200000 971120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 200000 974900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 200000 978680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 200000 982460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 200000 986240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 200000 990020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 200000 993800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 200000 997580 FS DO 1667 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - disc_double_spacing
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 58 ;
    - u_corner tdc_corner + FIXED ( 200000 200000 ) N ;
    - u_pad_disc_0 sg13g2_IOPadIn + FIXED ( 0 200000 ) N ;
    - u_pad_disc_1 sg13g2_IOPadIn + FIXED ( 0 240000 ) N ;
    - u_pad_disc_2 sg13g2_IOPadIn + FIXED ( 0 280000 ) N ;
    - u_pad_disc_3 sg13g2_IOPadIn + FIXED ( 0 320000 ) N ;
    - u_pad_disc_4 sg13g2_IOPadIn + FIXED ( 0 360000 ) N ;
    - u_pad_disc_5 sg13g2_IOPadIn + FIXED ( 0 400000 ) N ;
    - u_pad_disc_6 sg13g2_IOPadIn + FIXED ( 0 440000 ) N ;
    - u_pad_disc_7 sg13g2_IOPadIn + FIXED ( 0 480000 ) N ;
    - u_pad_disc_8 sg13g2_IOPadIn + FIXED ( 0 520000 ) N ;
    - u_pad_disc_9 sg13g2_IOPadIn + FIXED ( 0 560000 ) N ;
    - u_pad_disc_10 sg13g2_IOPadIn + FIXED ( 0 600000 ) N ;
    - u_pad_disc_11 sg13g2_IOPadIn + FIXED ( 0 640000 ) N ;
    - u_pad_disc_12 sg13g2_IOPadIn + FIXED ( 0 680000 ) N ;
    - u_pad_disc_13 sg13g2_IOPadIn + FIXED ( 0 720000 ) N ;
    - u_pad_disc_14 sg13g2_IOPadIn + FIXED ( 0 760000 ) N ;
    - u_pad_disc_15 sg13g2_IOPadIn + FIXED ( 0 800000 ) N ;
    - u_pad_disc_16 sg13g2_IOPadIn + FIXED ( 0 840000 ) N ;
    - u_pad_disc_17 sg13g2_IOPadIn + FIXED ( 0 880000 ) N ;
    - u_pad_disc_18 sg13g2_IOPadIn + FIXED ( 0 920000 ) N ;
    - u_pad_disc_19 sg13g2_IOPadIn + FIXED ( 0 960000 ) N ;
    - u_pad_disc_20 sg13g2_IOPadIn + FIXED ( 0 1000000 ) N ;
    - u_pad_disc_21 sg13g2_IOPadIn + FIXED ( 0 1040000 ) N ;
    - u_pad_disc_22 sg13g2_IOPadIn + FIXED ( 0 1080000 ) N ;
    - u_pad_disc_23 sg13g2_IOPadIn + FIXED ( 0 1120000 ) N ;
    - u_pad_disc_24 sg13g2_IOPadIn + FIXED ( 0 1160000 ) N ;
    - u_pad_disc_25 sg13g2_IOPadIn + FIXED ( 0 1200000 ) N ;
    - u_pad_disc_26 sg13g2_IOPadIn + FIXED ( 0 1240000 ) N ;
    - u_pad_disc_27 sg13g2_IOPadIn + FIXED ( 0 1280000 ) N ;
    - u_pad_disc_28 sg13g2_IOPadIn + FIXED ( 0 1320000 ) N ;
    - u_pad_disc_29 sg13g2_IOPadIn + FIXED ( 0 1360000 ) N ;
    - u_pad_disc_30 sg13g2_IOPadIn + FIXED ( 0 1400000 ) N ;
    - u_pad_disc_31 sg13g2_IOPadIn + FIXED ( 0 1440000 ) N ;
    - u_pad_disc_32 sg13g2_IOPadIn + FIXED ( 0 1480000 ) N ;
    - u_pad_disc_33 sg13g2_IOPadIn + FIXED ( 0 1520000 ) N ;
    - u_pad_disc_34 sg13g2_IOPadIn + FIXED ( 0 1560000 ) N ;
    - u_pad_disc_35 sg13g2_IOPadIn + FIXED ( 0 1600000 ) N ;
    - u_core.u_formatter.ro_data_q\[0\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 900000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[1\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 912000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[2\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 924000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[3\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 936000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[4\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 948000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[5\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 960000 900000 ) N ;
    - u_core.u_formatter.ro_data_q\[6\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 900000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[7\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 912000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[8\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 924000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[9\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 936000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[10\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 948000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[11\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 960000 907560 ) N ;
    - u_core.u_formatter.ro_data_q\[12\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 900000 915120 ) N ;
    - u_core.u_formatter.ro_data_q\[13\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 912000 915120 ) N ;
    - u_core.u_formatter.ro_data_q\[14\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 924000 915120 ) N ;
    - u_core.u_formatter.ro_data_q\[15\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 936000 915120 ) N ;
    - u_core.u_formatter.ro_valid_q$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 948000 915120 ) N ;
    - u_core.u_formatter.ro_phase$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 960000 915120 ) N ;
    - clkbuf_root sg13g2_buf_1 + PLACED ( 960000 960000 ) N ;
    - clkbuf_late_0 sg13g2_buf_1 + PLACED ( 960000 960000 ) N ;
    - clkbuf_late_1 sg13g2_buf_1 + PLACED ( 960000 960000 ) N ;
END COMPONENTS
PINS 37 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 1000000 1999000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[0] + NET disc[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 210000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[1] + NET disc[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 250000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[2] + NET disc[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 290000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[3] + NET disc[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 330000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[4] + NET disc[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 370000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[5] + NET disc[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 410000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[6] + NET disc[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 450000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[7] + NET disc[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 490000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[8] + NET disc[8] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 530000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[9] + NET disc[9] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 570000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[10] + NET disc[10] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 610000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[11] + NET disc[11] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 650000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[12] + NET disc[12] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 690000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[13] + NET disc[13] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 730000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[14] + NET disc[14] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 770000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[15] + NET disc[15] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 810000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[16] + NET disc[16] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 850000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[17] + NET disc[17] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 890000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[18] + NET disc[18] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 930000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[19] + NET disc[19] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 970000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[20] + NET disc[20] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1010000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[21] + NET disc[21] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1050000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[22] + NET disc[22] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1090000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[23] + NET disc[23] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1130000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[24] + NET disc[24] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1170000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[25] + NET disc[25] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1210000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[26] + NET disc[26] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1250000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[27] + NET disc[27] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1290000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[28] + NET disc[28] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1330000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[29] + NET disc[29] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1370000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[30] + NET disc[30] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1410000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[31] + NET disc[31] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1450000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[32] + NET disc[32] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1490000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[33] + NET disc[33] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1530000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[34] + NET disc[34] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1570000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
    - disc[35] + NET disc[35] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 1610000 ) N + LAYER Metal3 ( -100 -100 ) ( 100 100 ) ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 200000 200000 ) ( 880000 880000 ) ;
END BLOCKAGES
NETS 77 ;
    - clk ( PIN clk ) ( clkbuf_root A ) ( clkbuf_late_0 A ) + USE CLOCK ;
    - clk_main ( clkbuf_root X ) ( u_core.u_formatter.ro_data_q\[0\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[1\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[2\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[3\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[4\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[5\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[6\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[7\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[8\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[9\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[10\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[11\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[12\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[13\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[14\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_data_q\[15\]$_DFFE_PN0P_ CLK ) ( u_core.u_formatter.ro_valid_q$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - clk_mid ( clkbuf_late_0 X ) ( clkbuf_late_1 A ) + USE CLOCK ;
    - clk_late ( clkbuf_late_1 X ) ( u_core.u_formatter.ro_phase$_DFF_PN0_ CLK ) + USE CLOCK ;
    - disc[0] ( PIN disc[0] ) ( u_pad_disc_0 pad ) + USE SIGNAL ;
    - disc[1] ( PIN disc[1] ) ( u_pad_disc_1 pad ) + USE SIGNAL ;
    - disc[2] ( PIN disc[2] ) ( u_pad_disc_2 pad ) + USE SIGNAL ;
    - disc[3] ( PIN disc[3] ) ( u_pad_disc_3 pad ) + USE SIGNAL ;
    - disc[4] ( PIN disc[4] ) ( u_pad_disc_4 pad ) + USE SIGNAL ;
    - disc[5] ( PIN disc[5] ) ( u_pad_disc_5 pad ) + USE SIGNAL ;
    - disc[6] ( PIN disc[6] ) ( u_pad_disc_6 pad ) + USE SIGNAL ;
    - disc[7] ( PIN disc[7] ) ( u_pad_disc_7 pad ) + USE SIGNAL ;
    - disc[8] ( PIN disc[8] ) ( u_pad_disc_8 pad ) + USE SIGNAL ;
    - disc[9] ( PIN disc[9] ) ( u_pad_disc_9 pad ) + USE SIGNAL ;
    - disc[10] ( PIN disc[10] ) ( u_pad_disc_10 pad ) + USE SIGNAL ;
    - disc[11] ( PIN disc[11] ) ( u_pad_disc_11 pad ) + USE SIGNAL ;
    - disc[12] ( PIN disc[12] ) ( u_pad_disc_12 pad ) + USE SIGNAL ;
    - disc[13] ( PIN disc[13] ) ( u_pad_disc_13 pad ) + USE SIGNAL ;
    - disc[14] ( PIN disc[14] ) ( u_pad_disc_14 pad ) + USE SIGNAL ;
    - disc[15] ( PIN disc[15] ) ( u_pad_disc_15 pad ) + USE SIGNAL ;
    - disc[16] ( PIN disc[16] ) ( u_pad_disc_16 pad ) + USE SIGNAL ;
    - disc[17] ( PIN disc[17] ) ( u_pad_disc_17 pad ) + USE SIGNAL ;
    - disc[18] ( PIN disc[18] ) ( u_pad_disc_18 pad ) + USE SIGNAL ;
    - disc[19] ( PIN disc[19] ) ( u_pad_disc_19 pad ) + USE SIGNAL ;
    - disc[20] ( PIN disc[20] ) ( u_pad_disc_20 pad ) + USE SIGNAL ;
    - disc[21] ( PIN disc[21] ) ( u_pad_disc_21 pad ) + USE SIGNAL ;
    - disc[22] ( PIN disc[22] ) ( u_pad_disc_22 pad ) + USE SIGNAL ;
    - disc[23] ( PIN disc[23] ) ( u_pad_disc_23 pad ) + USE SIGNAL ;
    - disc[24] ( PIN disc[24] ) ( u_pad_disc_24 pad ) + USE SIGNAL ;
    - disc[25] ( PIN disc[25] ) ( u_pad_disc_25 pad ) + USE SIGNAL ;
    - disc[26] ( PIN disc[26] ) ( u_pad_disc_26 pad ) + USE SIGNAL ;
    - disc[27] ( PIN disc[27] ) ( u_pad_disc_27 pad ) + USE SIGNAL ;
    - disc[28] ( PIN disc[28] ) ( u_pad_disc_28 pad ) + USE SIGNAL ;
    - disc[29] ( PIN disc[29] ) ( u_pad_disc_29 pad ) + USE SIGNAL ;
    - disc[30] ( PIN disc[30] ) ( u_pad_disc_30 pad ) + USE SIGNAL ;
    - disc[31] ( PIN disc[31] ) ( u_pad_disc_31 pad ) + USE SIGNAL ;
    - disc[32] ( PIN disc[32] ) ( u_pad_disc_32 pad ) + USE SIGNAL ;
    - disc[33] ( PIN disc[33] ) ( u_pad_disc_33 pad ) + USE SIGNAL ;
    - disc[34] ( PIN disc[34] ) ( u_pad_disc_34 pad ) + USE SIGNAL ;
    - disc[35] ( PIN disc[35] ) ( u_pad_disc_35 pad ) + USE SIGNAL ;
    - disc_net_0 ( u_pad_disc_0 p2c ) ( u_corner disc[0] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 210000 ) ( 150000 * ) ;
    - disc_net_1 ( u_pad_disc_1 p2c ) ( u_corner disc[1] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 215000 ) ( 160000 * ) ;
    - disc_net_2 ( u_pad_disc_2 p2c ) ( u_corner disc[2] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 220000 ) ( 170000 * ) ;
    - disc_net_3 ( u_pad_disc_3 p2c ) ( u_corner disc[3] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 225000 ) ( 180000 * ) ;
    - disc_net_4 ( u_pad_disc_4 p2c ) ( u_corner disc[4] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 230000 ) ( 190000 * ) ;
    - disc_net_5 ( u_pad_disc_5 p2c ) ( u_corner disc[5] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 235000 ) ( 200000 * ) ;
    - disc_net_6 ( u_pad_disc_6 p2c ) ( u_corner disc[6] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 240000 ) ( 210000 * ) ;
    - disc_net_7 ( u_pad_disc_7 p2c ) ( u_corner disc[7] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 245000 ) ( 220000 * ) ;
    - disc_net_8 ( u_pad_disc_8 p2c ) ( u_corner disc[8] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 250000 ) ( 230000 * ) ;
    - disc_net_9 ( u_pad_disc_9 p2c ) ( u_corner disc[9] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 255000 ) ( 240000 * ) ;
    - disc_net_10 ( u_pad_disc_10 p2c ) ( u_corner disc[10] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 260000 ) ( 250000 * ) ;
    - disc_net_11 ( u_pad_disc_11 p2c ) ( u_corner disc[11] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 265000 ) ( 260000 * ) ;
    - disc_net_12 ( u_pad_disc_12 p2c ) ( u_corner disc[12] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 270000 ) ( 270000 * ) ;
    - disc_net_13 ( u_pad_disc_13 p2c ) ( u_corner disc[13] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 275000 ) ( 280000 * ) ;
    - disc_net_14 ( u_pad_disc_14 p2c ) ( u_corner disc[14] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 280000 ) ( 290000 * ) ;
    - disc_net_15 ( u_pad_disc_15 p2c ) ( u_corner disc[15] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 285000 ) ( 300000 * ) ;
    - disc_net_16 ( u_pad_disc_16 p2c ) ( u_corner disc[16] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 290000 ) ( 310000 * ) ;
    - disc_net_17 ( u_pad_disc_17 p2c ) ( u_corner disc[17] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 295000 ) ( 320000 * ) ;
    - disc_net_18 ( u_pad_disc_18 p2c ) ( u_corner disc[18] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 400000 ) ( 330000 * ) ;
    - disc_net_19 ( u_pad_disc_19 p2c ) ( u_corner disc[19] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 405000 ) ( 340000 * ) ;
    - disc_net_20 ( u_pad_disc_20 p2c ) ( u_corner disc[20] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 410000 ) ( 350000 * ) ;
    - disc_net_21 ( u_pad_disc_21 p2c ) ( u_corner disc[21] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 415000 ) ( 360000 * ) ;
    - disc_net_22 ( u_pad_disc_22 p2c ) ( u_corner disc[22] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 420000 ) ( 370000 * ) ;
    - disc_net_23 ( u_pad_disc_23 p2c ) ( u_corner disc[23] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 425000 ) ( 380000 * ) ;
    - disc_net_24 ( u_pad_disc_24 p2c ) ( u_corner disc[24] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 430000 ) ( 390000 * ) ;
    - disc_net_25 ( u_pad_disc_25 p2c ) ( u_corner disc[25] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 435000 ) ( 400000 * ) ;
    - disc_net_26 ( u_pad_disc_26 p2c ) ( u_corner disc[26] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 440000 ) ( 410000 * ) ;
    - disc_net_27 ( u_pad_disc_27 p2c ) ( u_corner disc[27] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 445000 ) ( 420000 * ) ;
    - disc_net_28 ( u_pad_disc_28 p2c ) ( u_corner disc[28] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 450000 ) ( 430000 * ) ;
    - disc_net_29 ( u_pad_disc_29 p2c ) ( u_corner disc[29] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 455000 ) ( 440000 * ) ;
    - disc_net_30 ( u_pad_disc_30 p2c ) ( u_corner disc[30] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 460000 ) ( 450000 * ) ;
    - disc_net_31 ( u_pad_disc_31 p2c ) ( u_corner disc[31] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 465000 ) ( 460000 * ) ;
    - disc_net_32 ( u_pad_disc_32 p2c ) ( u_corner disc[32] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 470000 ) ( 470000 * ) ;
    - disc_net_33 ( u_pad_disc_33 p2c ) ( u_corner disc[33] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 475000 ) ( 480000 * ) ;
    - disc_net_34 ( u_pad_disc_34 p2c ) ( u_corner disc[34] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 480000 ) ( 490000 * ) ;
    - disc_net_35 ( u_pad_disc_35 p2c ) ( u_corner disc[35] ) + USE SIGNAL + NONDEFAULTRULE disc_double_spacing
      + ROUTED Metal3 ( 100000 485000 ) ( 500000 * ) ;
    - aggressor + USE SIGNAL
      + ROUTED Metal3 ( 120000 270410 ) ( 160000 * ) ;
END NETS
END DESIGN
