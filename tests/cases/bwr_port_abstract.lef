VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bwr_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.232 BY 125.82 ;
  PIN west_valid[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 64.992 0.084 65.016 ;
    END
  END west_valid[0]
  PIN east_valid[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 200.148 64.992 200.232 65.016 ;
    END
  END east_valid[0]
  PIN grant_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 138.048 0 138.072 0.084 ;
    END
  END grant_valid
  PIN status_release_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 141.048 0 141.072 0.084 ;
    END
  END status_release_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 100.008 0 100.032 0.084 ;
    END
  END ring_in_valid
END bwr_port

END LIBRARY
