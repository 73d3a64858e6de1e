# ==========================================================================
# cgra_cluster_stub.lef : outline and scan pins of a stand-in cluster
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cgra_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 368 BY 1150 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 367.7 600 368 600.3 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 700 0.3 700.3 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 367.7 700 368 700.3 ;
    END
  END scan_out[0]
  PIN lane_scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 367.7 650 368 650.3 ;
    END
  END lane_scan_in[0]
  PIN lane_scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 650 0.3 650.3 ;
    END
  END lane_scan_out[0]
END cgra_cluster

END LIBRARY
