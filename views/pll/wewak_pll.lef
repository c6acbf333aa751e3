VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wewak_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wewak_pll 0 0 ;
  SIZE 250 BY 250 ;
  SYMMETRY X Y ;
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 147.710 250.000 147.970 ;
    END
  END REF
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.64 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 142.670 250.000 142.930 ;
    END
  END LOCK
  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.64 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 137.630 250.000 137.890 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 127.550 250.000 127.810 ;
    END
  END EN
  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 122.510 250.000 122.770 ;
    END
  END DIV[5]
  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 119.990 250.000 120.250 ;
    END
  END DIV[4]
  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 117.470 250.000 117.730 ;
    END
  END DIV[3]
  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 114.950 250.000 115.210 ;
    END
  END DIV[2]
  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 112.430 250.000 112.690 ;
    END
  END DIV[1]
  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.216 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 109.910 250.000 110.170 ;
    END
  END DIV[0]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 240.000 216.000 250.000 226.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 240.000 190.000 250.000 200.000 ;
    END
  END VSSA
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 248.400 250.000 ;
      RECT 248.400 0.000 250.000 109.310 ;
      RECT 248.400 110.770 250.000 111.830 ;
      RECT 248.400 113.290 250.000 114.350 ;
      RECT 248.400 115.810 250.000 116.870 ;
      RECT 248.400 118.330 250.000 119.390 ;
      RECT 248.400 120.850 250.000 121.910 ;
      RECT 248.400 123.370 250.000 126.950 ;
      RECT 248.400 128.410 250.000 137.030 ;
      RECT 248.400 138.490 250.000 142.070 ;
      RECT 248.400 143.530 250.000 147.110 ;
      RECT 248.400 148.570 250.000 250.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 235.000 250.000 ;
      RECT 235.000 0.000 250.000 185.000 ;
      RECT 235.000 205.000 250.000 211.000 ;
      RECT 235.000 231.000 250.000 250.000 ;
  END
END wewak_pll

END LIBRARY
