# ============================================================================
# keepout_abstract.lef : bad input, an abstract obstructing the keep-out
# ============================================================================
# check:   keepout
# expects: abstract/M1
# One obstruction over the whole outline on every occupied layer, as
# write_abstract_lef -bloat_occupied_layers writes it, with one west pin.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rbm_top
  FOREIGN rbm_top 0 0 ;
  CLASS BLOCK ;
  SIZE 460.8 BY 288 ;
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.776 0.24 100.824 ;
    END
  END req0_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 460.8 288 ;
    LAYER M1 ;
     RECT  0 0 460.8 288 ;
    LAYER M2 ;
     RECT  0 0 460.8 288 ;
    LAYER M3 ;
     RECT  0 0 460.8 288 ;
    LAYER M4 ;
     RECT  0 0 460.8 288 ;
    LAYER M5 ;
     RECT  0 0 460.8 288 ;
  END
END rbm_top
END LIBRARY
