# ==========================================================================
# pins.tcl : inola_cgra pins on the long edges
# ==========================================================================

# Ring, scan and test pins over the west margin
place_edge_row $north_west_pins north $north_west_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

# DMA port and core clock through the gaps beside the context SRAM column
lassign [column_gaps $dma_column] dma_west_gap dma_east_gap
place_edge_row $dma_west_pins north [expr {[lindex $dma_west_gap 0] + $pin_inset}] $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height
place_edge_row $dma_east_pins north [expr {[lindex $dma_east_gap 0] + $pin_inset}] $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

# Stream ports over the margins
set east_margin [lindex [spaces_of_kind margin] end]
place_edge_row $south_west_pins south $south_west_x $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height
place_edge_row $south_east_pins south [expr {[lindex $east_margin 0] + $pin_inset}] $pin_step $pin_layers \
  $pin_depth $pin_thickness $die_height

check_all_pins_placed
