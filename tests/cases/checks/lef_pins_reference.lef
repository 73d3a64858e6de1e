# Reference of the LEF pin check's bad-input test: a macro of three pins
VERSION 5.8 ;
MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 200 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 10.00 1 10.30 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99 20.00 100 20.30 ;
    END
  END data_out
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  50.00 199 50.30 200 ;
    END
  END spare_in
  OBS
    LAYER met1 ;
      RECT  0 0 100 200 ;
  END
END block
END LIBRARY
