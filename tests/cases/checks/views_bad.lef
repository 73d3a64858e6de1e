# ==========================================================================
# views_bad.lef : abstract that disagrees with views_bad.def
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO inola_cgra
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1999 BY 500 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1010.85 499 1011.15 500 ;
    END
  END clk
  PIN dma_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 99.85 499 100.15 500 ;
    END
  END dma_req_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
        RECT 9.85 0 10.15 1 ;
    END
  END ring_in_data[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 4.85 499 5.15 500 ;
    END
  END scan_in[0]
  PIN stream_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1979.85 0 1980.15 1 ;
    END
  END stream_in_valid
  PIN stream_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 99.85 1 100.15 ;
    END
  END stream_out_valid
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 199.2 2000 200.8 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
      RECT 0 0 2000 500 ;
    LAYER met3 ;
      RECT 0 0 2000 500 ;
    LAYER met4 ;
      RECT 0 0 2000 500 ;
  END
END inola_cgra

END LIBRARY
