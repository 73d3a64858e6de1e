# ==========================================================================
# cluster_bad.def : cluster layout that misses every floorplan target
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 unithd 0 0 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 5440 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 8160 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 0 10880 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 0 13600 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 0 16320 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 0 19040 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 0 21760 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 0 24480 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 0 27200 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 0 29920 FS DO 86 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 0 32640 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 0 35360 FS DO 86 BY 1 STEP 460 0 ;
PINS 11 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 20000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 21000 ) N ;
    - a0_in_valid + NET a0_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 10000 ) N ;
    - b0_out_valid + NET b0_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 12000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 150 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 5000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -150 -500 ) ( 150 500 )
        + PLACED ( 150 6000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 6000 ) N ;
    - mystery_port + NET mystery_port + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -500 ) ( 150 500 )
        + PLACED ( 39850 30000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
COMPONENTS 42 ;
    - f0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 0 ) N ;
    - f1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 2720 ) FS ;
    - g1 sky130_fd_sc_hd__and2_1 + PLACED ( 25000 5440 ) N ;
    - d0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000 8160 ) FS ;
    - u_sync.stage1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 10880 ) N ;
    - u_sync.stage2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 13600 ) FS ;
    - f2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 16320 ) N ;
    - bulk0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 19040 ) FS ;
    - bulk1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 21760 ) N ;
    - bulk2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 24480 ) FS ;
    - bulk3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 27200 ) N ;
    - bulk4 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 29920 ) FS ;
    - bulk5 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 32640 ) N ;
    - bulk6 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 0 ) N ;
    - bulk7 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 2720 ) FS ;
    - bulk8 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 5440 ) N ;
    - bulk9 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 8160 ) FS ;
    - bulk10 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 10880 ) N ;
    - bulk11 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 13600 ) FS ;
    - bulk12 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 16320 ) N ;
    - bulk13 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 19040 ) FS ;
    - bulk14 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 21760 ) N ;
    - bulk15 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 24480 ) FS ;
    - bulk16 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 27200 ) N ;
    - bulk17 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 29920 ) FS ;
    - bulk18 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 32640 ) N ;
    - bulk19 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 0 ) N ;
    - bulk20 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 2720 ) FS ;
    - bulk21 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 5440 ) N ;
    - bulk22 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 8160 ) FS ;
    - bulk23 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 10880 ) N ;
    - bulk24 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 13600 ) FS ;
    - bulk25 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 16320 ) N ;
    - bulk26 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 19040 ) FS ;
    - bulk27 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 21760 ) N ;
    - bulk28 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 24480 ) FS ;
    - bulk29 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 27200 ) N ;
    - bulk30 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 29920 ) FS ;
    - bulk31 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 32640 ) N ;
    - bulk32 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 0 ) N ;
    - bulk33 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 13000 2720 ) FS ;
    - bulk34 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 25000 5440 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 30000 ) ( 40000 30000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( f0 CLK ) ( d0 CLK ) ( u_sync.stage1 CLK ) ( u_sync.stage2 CLK ) ( f2 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( f1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - chain0_f0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( f1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g1 A ) + USE SIGNAL ;
    - scan_out[1] ( g1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - sync_first ( u_sync.stage1 Q ) ( u_sync.stage2 D ) ( f2 D ) + USE SIGNAL ;
    - a0_in_valid ( PIN a0_in_valid ) ( u_sync.stage1 D ) + USE SIGNAL ;
    - b0_out_valid ( u_sync.stage2 Q ) ( PIN b0_out_valid ) + USE SIGNAL ;
    - mystery_port ( PIN mystery_port ) ( g1 B ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( f0 RESET_B ) ( f1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
