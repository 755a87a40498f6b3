# Floorplan check case: u_slice3 in R0, M5 open over the PLL halo east of the PLL,
# the PLL VDDA pin joined to VDD, and no nets, so no scan chain. The check must
# fail on each of these.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hhd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 273780 427680 ) ;
ROW ROW_367_2 asap7sc7p5t 115290 100170 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_368_2 asap7sc7p5t 115290 100440 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1108_2 asap7sc7p5t 115290 300240 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1109_2 asap7sc7p5t 115290 300510 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_pll hhd_pll + FIXED ( 8046 8100 ) N ;
    - u_queue0 fakeregfile_128x64 + FIXED ( 115290 392850 ) FN ;
    - u_queue1 fakeregfile_128x64 + FIXED ( 150120 392850 ) N ;
    - u_slice0 hhd_slice + FIXED ( 1080 64260 ) FS ;
    - u_slice1 hhd_slice + FIXED ( 160700 64260 ) S ;
    - u_slice2 hhd_slice + FIXED ( 1080 246600 ) N ;
    - u_slice3 hhd_slice + FIXED ( 160700 246600 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDA + NET VDDA + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -580 -8000 ) ( 580 8000 )
        + LAYER M9 ( -4900 -8000 ) ( -3740 8000 )
        + LAYER M9 ( -9220 -8000 ) ( -8060 8000 )
        + LAYER M9 ( -13540 -8000 ) ( -12380 8000 )
        + FIXED ( 38880 32100 ) N ;
END PINS
BLOCKAGES 23 ;
    - LAYER M1 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M2 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M3 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M4 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M5 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M6 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M7 RECT ( 46 100 ) ( 56046 64100 ) ;
    - LAYER M1 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M2 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M3 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M4 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M6 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M7 RECT ( 56046 100 ) ( 64046 27164 ) ;
    - LAYER M1 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M2 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M3 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M4 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M5 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M6 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - LAYER M7 RECT ( 56046 37060 ) ( 64046 64100 ) ;
    - PLACEMENT RECT ( 46 100 ) ( 64046 64100 ) ;
    - PLACEMENT RECT ( 1080 244260 ) ( 113080 246600 ) ;
    - PLACEMENT RECT ( 160700 244260 ) ( 272700 246600 ) ;
END BLOCKAGES
VIAS 12 ;
    - via1_2_208602_18_1_5794_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 5794  ;
    - via1_2_43200_18_1_1200_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1200  ;
    - via1_2_22140_18_1_615_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 615  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
    - via8_9_774_1600_14_7_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 25 39 25 20  + ROWCOL 14 7  ;
    - via8_9_1160_1600_14_10_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 47 39 47 20  + ROWCOL 14 10  ;
END VIAS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) ( u_pll VDDA ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 270000 1071 ) ( 270000 426609 )
      NEW M9 1600 + SHAPE STRIPE ( 261360 1071 ) ( 261360 426609 )
      NEW M9 1600 + SHAPE STRIPE ( 252720 1071 ) ( 252720 426609 )
      NEW M8 1600 + SHAPE STRIPE ( 70480 62640 ) ( 270800 62640 )
      NEW M8 1600 + SHAPE STRIPE ( 70480 54000 ) ( 270800 54000 )
      NEW M8 1600 + SHAPE STRIPE ( 70480 45360 ) ( 270800 45360 ) ;
    - VDDA ( PIN VDDA ) ( * VDDA ) + USE POWER
      + ROUTED M9 1160 + SHAPE STRIPE ( 51840 10100 ) ( 51840 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 47520 10100 ) ( 47520 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 43200 10100 ) ( 43200 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 38880 10100 ) ( 38880 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 34560 10100 ) ( 34560 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 30240 10100 ) ( 30240 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 25920 10100 ) ( 25920 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 21600 10100 ) ( 21600 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 17280 10100 ) ( 17280 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 12960 10100 ) ( 12960 51700 )
      NEW M9 1160 + SHAPE STRIPE ( 8640 10100 ) ( 8640 51700 )
      NEW M8 0 + SHAPE STRIPE ( 51840 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 51840 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 51840 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 51840 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 51840 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 51840 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 47520 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 43200 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 38880 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 34560 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 30240 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 25920 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 21600 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 17280 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 50900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 42900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 34900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 26900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 18900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 12960 10900 ) via8_9_1160_1600_14_10_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 50900 ) via8_9_774_1600_14_7_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 42900 ) via8_9_774_1600_14_7_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 34900 ) via8_9_774_1600_14_7_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 26900 ) via8_9_774_1600_14_7_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 18900 ) via8_9_774_1600_14_7_114_114
      NEW M8 0 + SHAPE STRIPE ( 8833 10900 ) via8_9_774_1600_14_7_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 265680 1071 ) ( 265680 426609 )
      NEW M9 1600 + SHAPE STRIPE ( 257040 1071 ) ( 257040 426609 )
      NEW M9 1600 + SHAPE STRIPE ( 248400 1071 ) ( 248400 426609 )
      NEW M8 1600 + SHAPE STRIPE ( 66160 58320 ) ( 266480 58320 )
      NEW M8 1600 + SHAPE STRIPE ( 66160 49680 ) ( 266480 49680 )
      NEW M8 1600 + SHAPE STRIPE ( 66160 41040 ) ( 266480 41040 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
