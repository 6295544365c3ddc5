# Hand-written bad abstract for the hand-off check: a rectangular outline,
# an obstruction in the notch, a sample pin short of the notch edge and a
# trigger pin under an obstruction.
VERSION 5.8 ;
MACRO trigger_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 196.83 BY 131.22 ;
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 124.800 71.848 124.824 71.932 ;
    END
  END smp_valid
  PIN trg_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 60.000 0.084 60.024 ;
    END
  END trg_out
  OBS
    LAYER M4 ;
      RECT 0.000 0.000 196.830 131.220 ;
    LAYER M5 ;
      RECT 0.000 0.000 196.830 72.090 ;
      RECT 130.000 100.000 140.000 110.000 ;
    LAYER OVERLAP ;
      POLYGON 0.000 0.000 196.830 0.000 196.830 131.220 0.000 131.220 ;
  END
END trigger_engine
END LIBRARY
