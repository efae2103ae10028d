VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hpf_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hpf_lane 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 5.376 10.728 5.424 10.8 ;
    END
  END core_clk
  PIN hdr_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 5.376 0.072 5.424 ;
    END
  END hdr_data
  PIN fv_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.728 5.376 10.8 5.424 ;
    END
  END fv_data
END hpf_lane

MACRO hpf_filter
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hpf_filter 0 0 ;
  SIZE 10.8 BY 21.6 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 5.376 21.528 5.424 21.6 ;
    END
  END core_clk
  PIN fv_data0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 2.688 0.072 2.736 ;
    END
  END fv_data0
  PIN fv_data1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 8.064 0.072 8.112 ;
    END
  END fv_data1
  PIN fv_data2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 13.44 0.072 13.488 ;
    END
  END fv_data2
  PIN fv_data3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 18.816 0.072 18.864 ;
    END
  END fv_data3
  PIN vd_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.728 10.752 10.8 10.8 ;
    END
  END vd_data
END hpf_filter

END LIBRARY
