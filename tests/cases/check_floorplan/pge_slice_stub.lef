# ---------------------------------------------------------------------
# pge_slice_stub.lef  Slice outline for the check's top-level cases
# ---------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pge_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pge_slice 0 0 ;
  SIZE 50 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 49.000 49.916 49.024 50.000 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 50 50 ;
    LAYER M2 ;
      RECT 0 0 50 50 ;
    LAYER M3 ;
      RECT 0 0 50 50 ;
    LAYER M4 ;
      RECT 0 0 50 50 ;
  END
END pge_slice

END LIBRARY
