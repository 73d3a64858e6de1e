# ==========================================================================
# pins.tcl : inola_cgra pins on the long edges
# ==========================================================================

# Ring, scan and test pins over the west margin
place_edge_row $north_west_pins north $north_west_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

# DMA port and core clock through the gaps beside column 3
place_edge_row $dma_west_pins north $dma_west_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height
place_edge_row $dma_east_pins north $dma_east_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

# Stream ports over the margins
place_edge_row $south_west_pins south $south_west_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height
place_edge_row $south_east_pins south $south_east_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

check_all_pins_placed
