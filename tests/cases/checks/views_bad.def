# ==========================================================================
# views_bad.def : small top whose pins miss their sides
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inola_cgra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 500000 ) ;
COMPONENTS 6 ;
    - u_cluster0 cgra_cluster + FIXED ( 20000 20000 ) N ;
    - u_cluster1 cgra_cluster + FIXED ( 140000 20000 ) N ;
    - u_cluster2 cgra_cluster + FIXED ( 1740000 20000 ) FN ;
    - u_cluster3 cgra_cluster + FIXED ( 1860000 20000 ) FN ;
    - u_sram_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 600000 40000 ) N ;
    - band_link_repeater1 sky130_fd_sc_hd__buf_4 + PLACED ( 1000000 200000 ) N ;
END COMPONENTS
PINS 9 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( 0 -800 ) ( 2000000 800 )
        + FIXED ( 0 100000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( 0 -800 ) ( 2000000 800 )
        + FIXED ( 0 200000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1000000 499500 ) N ;
    - dma_req_valid + NET dma_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 100000 499500 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 10000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5000 499500 ) N ;
    - stream_in_valid + NET stream_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1980000 500 ) N ;
    - stream_out_valid + NET stream_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 100000 ) N ;
    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1500000 499500 ) N ;
END PINS
NETS 2 ;
    - band_link1 ( u_cluster1 b0_out_valid ) ( band_link_repeater1 A ) + USE SIGNAL
      + ROUTED met3 ( 240000 170000 ) ( 300000 * )
      NEW met4 ( 300000 170000 ) ( * 200000 )
      NEW met5 ( 300000 200000 ) ( 1000000 * ) ;
    - band_link2 ( band_link_repeater1 X ) ( u_cluster2 b0_in_valid ) + USE SIGNAL
      + ROUTED met5 ( 1000000 200000 ) ( 1740000 * ) ;
END NETS
END DESIGN
