# ==========================================================================
# views_cluster_stub.lef : small stand-in cluster for the view checks
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cgra_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 250 ;
  SYMMETRY X Y ;
  PIN b0_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.7 150 100 150.3 ;
    END
  END b0_out_valid
  PIN b0_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.7 160 100 160.3 ;
    END
  END b0_in_valid
END cgra_cluster

END LIBRARY
