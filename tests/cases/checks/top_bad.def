# ==========================================================================
# top_bad.def : array layout that misses its macro, pin and scan targets
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inola_cgra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5128000 1160000 ) ;
ROW ROW_0 unithd 5060 2720 N DO 11133 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 1153280 FS DO 11133 BY 1 STEP 460 0 ;
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 2200000 1159500 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 7000 1159500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 5000 1159500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 6000 1159500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 9000 1159500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 8000 1159500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 11000 1159500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 25000 1159500 ) N ;
    - dma_req_valid + NET dma_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1000000 1159500 ) N ;
    - stream_out_valid + NET stream_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -500 -150 ) ( 500 150 )
        + PLACED ( 5127500 500000 ) N ;
END PINS
COMPONENTS 19 ;
    - u_cluster0 cgra_cluster + FIXED ( 20000 4760 ) N ;
    - u_cluster1 cgra_cluster + FIXED ( 430000 4760 ) N ;
    - u_cluster2 cgra_cluster + FIXED ( 4352000 4760 ) N ;
    - u_cluster3 cgra_cluster + FIXED ( 4740000 4760 ) FN ;
    - u_sram_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796000 739460 ) N ;
    - u_sram_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 796000 2720 ) N ;
    - u_sram_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1499000 739460 ) N ;
    - u_sram_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1499000 2720 ) FS ;
    - u_sram_context0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2222000 739460 ) N ;
    - u_sram_context1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2222000 2720 ) FS ;
    - u_sram_bank4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2945000 739460 ) N ;
    - u_sram_bank5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2945000 2720 ) FS ;
    - u_sram_bank6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3648000 739460 ) N ;
    - u_sram_bank7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3648000 2720 ) FS ;
    - t0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 900000 500000 ) N ;
    - t1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 900000 502720 ) FS ;
    - g1 sky130_fd_sc_hd__and2_1 + PLACED ( 910000 500000 ) N ;
    - s2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 3000000 500000 ) N ;
    - l2 sky130_fd_sc_hd__dlxtn_1 + PLACED ( 100000 500000 ) N ;
END COMPONENTS
BLOCKAGES 7 ;
    - PLACEMENT + SOFT RECT ( 1479100 2720 ) ( 1499000 419260 ) ;
    - PLACEMENT + SOFT RECT ( 1479100 739460 ) ( 1499000 1156000 ) ;
    - PLACEMENT + SOFT RECT ( 2182100 2720 ) ( 2222000 419260 ) ;
    - PLACEMENT + SOFT RECT ( 2905100 2720 ) ( 2945000 419260 ) ;
    - PLACEMENT + SOFT RECT ( 2905100 739460 ) ( 2945000 1156000 ) ;
    - PLACEMENT + SOFT RECT ( 3628100 2720 ) ( 3648000 419260 ) ;
    - PLACEMENT + SOFT RECT ( 3628100 739460 ) ( 3648000 1156000 ) ;
END BLOCKAGES
NETS 12 ;
    - clk ( PIN clk ) ( u_cluster0 clk ) ( t1 CLK ) ( s2 CLK ) ( l2 GATE_N ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( t0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cluster0 scan_in[0] ) + USE SIGNAL ;
    - chain0_cluster ( u_cluster0 scan_out[0] ) ( t0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( t0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g1 A ) + USE SIGNAL ;
    - scan_out[1] ( g1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( s2 D ) + USE SIGNAL ;
    - chain2_stage ( s2 Q ) ( l2 D ) + USE SIGNAL ;
    - scan_out[2] ( l2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - dma_req_valid ( PIN dma_req_valid ) ( t1 D ) + USE SIGNAL ;
    - stream_out_valid ( t1 Q ) ( PIN stream_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
