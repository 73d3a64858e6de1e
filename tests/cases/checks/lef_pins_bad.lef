# Bad input of the LEF pin check: the macro is taller, data_in has moved,
# data_out is gone, a pin is new, and spare_in has antenna figures only
VERSION 5.8 ;
MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 201 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 10.46 1 10.76 ;
    END
  END data_in
  PIN extra_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99 30.00 100 30.30 ;
    END
  END extra_out
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  50.00 199 50.30 200 ;
    END
  END spare_in
  OBS
    LAYER met1 ;
      RECT  0 0 100 201 ;
  END
END block
END LIBRARY
