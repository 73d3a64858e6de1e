# ==========================================================================
# settings.tcl : cgra_cluster settings by flow stage
# ==========================================================================

set design_top cgra_cluster

# ==========================================================================
# Floorplan
# ==========================================================================

# The core holds the cells with scan at 60% in 397 rows of 977 sites.
set die_width        452.18
set die_height       1085.28
set core_margin      {2.72 2.72 1.38 1.38}
set site             unithd
set tap_cell         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14
set tie_cell         sky130_fd_sc_hd__conb_1

# Routing layers
set signal_layers    met1-met4
set clock_layers     met3-met4

# ==========================================================================
# Pins
# ==========================================================================

# Side A is the west edge and side B the east edge. Every row of a paired
# group puts its A port and its B port at one y, so that abutting copies
# connect straight across the channel.
set pin_layer        met3
set pin_depth        1.0
set pin_thickness    0.3

# Row links, each group centred on its PE row, a quarter of the height
# from the north or south edge
set row0_link_top    869.72
set row1_link_top    327.08
set link_pitch       2.72
set row_link_pairs {
  {a%_in_     b%_out_}
  {a%_out_    b%_in_}
  {a%_ev_in_  b%_ev_out_}
  {a%_ev_out_ b%_ev_in_}
}

# Middle group, level with the band of the top
# Bank and configuration buses sit at the centre; ring, scan and clock pins
# take the ends of the group. Its 248 rows take every met3 track, since
# the band between the SRAM rows of the top is only 254.9 um high; the
# group spans 168 um around the band's centre line.
set middle_top       625.94
set middle_pitch     0.68
set middle_groups {
  {pair {ring_node_in_    ring_node_out_}}
  {pair {lane_ring_out_   lane_ring_in_}}
  {pair {scan_in          scan_out}}
  {pair {lane_scan_out    lane_scan_in}}
  {b    {ring_clk ring_rst_n core_rst_ring_n}}
  {pair {lane_event_in_   event_}}
  {b    {lane_event_out_*}}
  {pair {lane_req_in_     bank_req_}}
  {pair {lane_credit_out  bank_req_credit}}
  {b    {lane_req_out_* lane_credit_in}}
  {pair {lane_rsp_out_    bank_rsp_}}
  {b    {lane_rsp_in_*}}
  {b    {clk rst_n ring_rst_core_n}}
  {pair {lane_cfg_out_    cfg_}}
  {b    {lane_cfg_in_*}}
  {b    {scan_en test_mode cluster_id*}}
}

# ==========================================================================
# Power grid
# ==========================================================================

set power_net        VPWR
set ground_net       VGND
set rail_width       0.48
set strap_layer      met4
set strap_width      1.6
set strap_pitch      40.0
set strap_offset     20.0

# ==========================================================================
# Placement
# ==========================================================================

set port_buffer      sky130_fd_sc_hd__buf_4
set place_density    0.68
set scan_enable_port scan_en
set scan_chains {
  {0 clk} {1 clk} {2 clk} {3 clk} {4 clk} {5 clk} {6 clk} {7 ring_clk}
}
set scan_column_width 20.0

# ==========================================================================
# Abstract
# ==========================================================================

set abstract_lef_corner ss_100C_1v60
