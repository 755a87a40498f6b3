VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hhd_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hhd_pll 0 0 ;
  SIZE 48.000 BY 48.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 47.760 19.488 48.000 19.512 ;
    END
  END ref_clk
  PIN pll_reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 20.064 48.000 20.088 ;
    END
  END pll_reset
  PIN div_int[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 20.256 48.000 20.280 ;
    END
  END div_int[0]
  PIN div_int[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 20.448 48.000 20.472 ;
    END
  END div_int[1]
  PIN div_int[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 20.640 48.000 20.664 ;
    END
  END div_int[2]
  PIN div_int[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 20.832 48.000 20.856 ;
    END
  END div_int[3]
  PIN div_int[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.024 48.000 21.048 ;
    END
  END div_int[4]
  PIN div_int[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.216 48.000 21.240 ;
    END
  END div_int[5]
  PIN div_int[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.408 48.000 21.432 ;
    END
  END div_int[6]
  PIN div_int[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.600 48.000 21.624 ;
    END
  END div_int[7]
  PIN div_num[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.792 48.000 21.816 ;
    END
  END div_num[0]
  PIN div_num[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 21.984 48.000 22.008 ;
    END
  END div_num[1]
  PIN div_num[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 22.176 48.000 22.200 ;
    END
  END div_num[2]
  PIN div_num[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 22.368 48.000 22.392 ;
    END
  END div_num[3]
  PIN div_num[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 22.560 48.000 22.584 ;
    END
  END div_num[4]
  PIN div_num[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 22.752 48.000 22.776 ;
    END
  END div_num[5]
  PIN div_num[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 22.944 48.000 22.968 ;
    END
  END div_num[6]
  PIN div_num[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 23.136 48.000 23.160 ;
    END
  END div_num[7]
  PIN div_num[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 23.328 48.000 23.352 ;
    END
  END div_num[8]
  PIN div_num[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 23.520 48.000 23.544 ;
    END
  END div_num[9]
  PIN div_num[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 23.712 48.000 23.736 ;
    END
  END div_num[10]
  PIN div_num[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 23.904 48.000 23.928 ;
    END
  END div_num[11]
  PIN div_num[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 24.096 48.000 24.120 ;
    END
  END div_num[12]
  PIN div_num[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 24.288 48.000 24.312 ;
    END
  END div_num[13]
  PIN div_num[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 24.480 48.000 24.504 ;
    END
  END div_num[14]
  PIN div_num[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 24.672 48.000 24.696 ;
    END
  END div_num[15]
  PIN div_den[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 24.864 48.000 24.888 ;
    END
  END div_den[0]
  PIN div_den[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 25.056 48.000 25.080 ;
    END
  END div_den[1]
  PIN div_den[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 25.248 48.000 25.272 ;
    END
  END div_den[2]
  PIN div_den[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 25.440 48.000 25.464 ;
    END
  END div_den[3]
  PIN div_den[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 25.632 48.000 25.656 ;
    END
  END div_den[4]
  PIN div_den[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 25.824 48.000 25.848 ;
    END
  END div_den[5]
  PIN div_den[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.016 48.000 26.040 ;
    END
  END div_den[6]
  PIN div_den[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.208 48.000 26.232 ;
    END
  END div_den[7]
  PIN div_den[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.400 48.000 26.424 ;
    END
  END div_den[8]
  PIN div_den[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.592 48.000 26.616 ;
    END
  END div_den[9]
  PIN div_den[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.784 48.000 26.808 ;
    END
  END div_den[10]
  PIN div_den[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 26.976 48.000 27.000 ;
    END
  END div_den[11]
  PIN div_den[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 27.168 48.000 27.192 ;
    END
  END div_den[12]
  PIN div_den[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 27.360 48.000 27.384 ;
    END
  END div_den[13]
  PIN div_den[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 27.552 48.000 27.576 ;
    END
  END div_den[14]
  PIN div_den[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 27.744 48.000 27.768 ;
    END
  END div_den[15]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 47.760 27.936 48.000 27.960 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 47.760 28.512 48.000 28.536 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 2.000 47.600 3.600 ;
        RECT 0.400 10.000 47.600 11.600 ;
        RECT 0.400 18.000 47.600 19.600 ;
        RECT 0.400 26.000 47.600 27.600 ;
        RECT 0.400 34.000 47.600 35.600 ;
        RECT 0.400 42.000 47.600 43.600 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.400 6.000 47.600 7.600 ;
        RECT 0.400 14.000 47.600 15.600 ;
        RECT 0.400 22.000 47.600 23.600 ;
        RECT 0.400 30.000 47.600 31.600 ;
        RECT 0.400 38.000 47.600 39.600 ;
        RECT 0.400 46.000 47.600 47.600 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 48.000 48.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 48.000 48.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 48.000 48.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 47.600 48.000 ;
      RECT 47.600 0.000 48.000 19.200 ;
      RECT 47.600 28.824 48.000 48.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 47.600 48.000 ;
      RECT 47.600 0.000 48.000 19.200 ;
      RECT 47.600 28.824 48.000 48.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 48.000 48.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 48.000 48.000 ;
  END
END hhd_pll

END LIBRARY
