# ==========================================================================
# settings_band.tcl : inola_cgra band stations, repeaters and clock trunk
# ==========================================================================

# Every figure here is measured from the outline of settings.tcl (SRAM
# columns, gaps and clusters), so it follows a new outline unchanged.

# ==========================================================================
# Station registers
# ==========================================================================

# Band-end stations stand between the gap next to the cluster and this far
# into the memory region.
set band_end_reach      150.0
set west_end_stations {
  u_crossbar.gen_port[0].u_queue.
  u_crossbar.gen_port[1].u_queue.
  u_crossbar.gen_port[0].u_station.
  u_crossbar.gen_port[1].u_station.
  u_station_west.
}
set east_end_stations {
  u_crossbar.gen_port[2].u_queue.
  u_crossbar.gen_port[3].u_queue.
  u_crossbar.gen_port[2].u_station.
  u_crossbar.gen_port[3].u_station.
  u_station_east.
}

# Registers of each SRAM, at the band edge that its port 0 faces, from the
# gap that its control pins face to the end of its data pins
set sram_registers {
  u_sram_bank0    u_bank0.
  u_sram_bank1    u_bank1.
  u_sram_bank2    u_bank2.
  u_sram_bank3    u_bank3.
  u_sram_bank4    u_bank4.
  u_sram_bank5    u_bank5.
  u_sram_bank6    u_bank6.
  u_sram_bank7    u_bank7.
  u_sram_context0 u_manager.u_context0.
  u_sram_context1 u_manager.u_context1.
}
set sram_register_west  20.0
set sram_register_east  540.0
set sram_register_depth 40.0

# DMA registers between the two gaps of the context SRAM column, whose pins
# enter there
set dma_stations        {u_dma.}
set dma_column          2

# ==========================================================================
# Band link
# ==========================================================================

# The side-B links of these clusters run over the SRAM rows on met5 and are
# repeated in the gaps between columns, at the height of their pins.
set band_link_clusters  {u_cluster1 u_cluster2}
set band_link_pins      {b[01]_*}
set band_link_repeater  sky130_fd_sc_hd__buf_16
set band_link_layers    met4-met5

# Repeaters stand in the west part of each gap, away from the control pins
# of the SRAM east of it.
set band_link_gap_share 0.5
