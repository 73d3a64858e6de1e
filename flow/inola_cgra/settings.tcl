# ==========================================================================
# settings.tcl : inola_cgra settings by flow stage
# ==========================================================================

set design_top inola_cgra

# ==========================================================================
# Floorplan
# ==========================================================================

# The core holds 438 rows, and each cluster 435 rows of its own (outline
# record of four PEs).
set die_width        4781.58
set die_height       1196.80
set core_box         {0.92 2.72 4780.66 1194.08}
set row_halo         0.5
set site             unithd
set tap_cell         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14
set tie_cell         sky130_fd_sc_hd__conb_1

# Routing layers
set signal_layers    met1-met5
set clock_layers     met3-met5

# Clusters, west to east; the east pair is mirrored
# Their lower edge sits on a multiple of the met3 pitch, so that their pins
# stay on the top's met3 tracks.
set cluster_y        4.76
set clusters {
  {u_cluster0   20.00 R0}
  {u_cluster1  321.52 R0}
  {u_cluster2 4178.54 MY}
  {u_cluster3 4480.06 MY}
}

# SRAM columns, north SRAM first
# North SRAMs are flush with the top core edge and south SRAMs, flipped,
# with the bottom edge, so that port 0 of each faces the band.
set sram_height      416.54
set sram_columns {
  { 623.04 u_sram_bank0/u_macro    u_sram_bank1/u_macro}
  {1326.14 u_sram_bank2/u_macro    u_sram_bank3/u_macro}
  {2049.24 u_sram_context0/u_macro u_sram_context1/u_macro}
  {2772.34 u_sram_bank4/u_macro    u_sram_bank5/u_macro}
  {3475.44 u_sram_bank6/u_macro    u_sram_bank7/u_macro}
}
set sram_width       683.1

# ==========================================================================
# Pins
# ==========================================================================

# Pins on the long edges alternate between met2 and met4 tracks.
set pin_layers       {met2 met4}
set pin_step         0.46
set pin_depth        1.0
set pin_thickness    0.3

# North-west corner, over the west margin
set north_west_x     1.0
set north_west_pins {
  ring_in_* ring_out_* ring_clk ring_rst_n scan_in* scan_out* scan_en test_mode
}

# Gaps beside the context SRAM column (index 2), within 400 um of the
# centre; each row starts this far into its gap or margin
set dma_column       2
set pin_inset        2.0
set dma_west_pins    {dma_req_*}
set dma_east_pins    {clk rst_n dma_rsp_*}

# South corners, over the margins
set south_west_x     1.0
set south_west_pins  {stream_in_*}
set south_east_pins  {stream_out_*}

# ==========================================================================
# Power grid
# ==========================================================================

set power_net        VPWR
set ground_net       VGND
set rail_width       0.48

# met4 straps in the band, and a close pair at one side of each margin
# and gap, which leaves room for a flop beside it.
set band_strap_width 1.6
set band_strap_pitch 40.0
set band_strap_offset 20.0
set local_strap_inset 0.4
set local_strap_spacing 0.5

# met5 straps over the whole die, fed at both short edges
set top_strap_width  1.6
set top_strap_pitch  27.2
set top_strap_offset 13.6

# ==========================================================================
# Placement and trial global route
# ==========================================================================

set port_buffer      sky130_fd_sc_hd__buf_4
set place_density    0.60
set scan_enable_port scan_en
set scan_column_width 20.0

# The top's own flops form chains 6 and 7 between ports of their own.
# Chains 0 to 5 pass the clusters by wires of the RTL, and each clk chain
# among them holds a stage flop, which drives the scan lane of
# u_cluster2, and a re-entry latch, which drives the scan input of
# u_cluster3. Neither is swapped or stitched; each is found by what it
# drives and placed where its wires meet the clusters.
set scan_chains {
  {6 clk} {7 ring_clk}
}
set scan_cluster_chains {
  {0 clk} {1 clk} {2 clk} {3 clk} {4 clk} {5 ring_clk}
}
set scan_stage_pin     {u_cluster2 lane_scan_in}
set scan_reentry_pin   {u_cluster3 scan_in}
set scan_element_inset 5.0

set unrouted_fanout  1000

# Share of each layer's tracks kept from global routing
# The band's cells fill about a quarter of its rows, so their pins need
# fewer of the band's tracks than a full block keeps back. The placer
# reads the same shares.
set layer_adjustments {
  met1 0.3 met2 0.2 met3 0.1 met4 0.1 met5 0.1
}

# Macro-to-macro nets up to this span are abutting links across a channel
set abutting_reach   30.0

# Tied macro pins share a tie cell in runs of this many, with pins at most
# this far apart
set tie_run_size     24
set tie_run_gap      30.0

# Tied pins that face a plain channel share tie cells with every fourth pin
set tie_channel_stride 4

# ==========================================================================
# Band
# ==========================================================================

source [file join [file dirname [info script]] settings_band.tcl]
