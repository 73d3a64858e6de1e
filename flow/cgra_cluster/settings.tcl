# ==========================================================================
# settings.tcl : cgra_cluster settings by flow stage
# ==========================================================================

set design_top cgra_cluster

# ==========================================================================
# Floorplan
# ==========================================================================

# The core holds the cells with scan at 60% in 435 rows of 606 sites
# (outline record of four PEs).
set die_width        281.52
set die_height       1188.64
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
set link_pitch       2.72
set row_link_pairs {
  {a%_in_     b%_out_}
  {a%_out_    b%_in_}
  {a%_ev_in_  b%_ev_out_}
  {a%_ev_out_ b%_ev_in_}
}

# Middle group, centred on the band of the top
# Bank and configuration buses sit at the centre; ring, scan and clock pins
# take the ends of the group. The band's centre lies 0.68 um below the
# cluster's, and the 238 rows step by two met3 tracks over 322 um, which
# leaves about 18 um of the 358 um band at each end.
set middle_centre    593.64
set middle_pitch     {1.36}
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

# Input buffers keep these sizes through every repair. buf_4 shows the top
# 2.4 fF at an input. A lane's input buffer drives the lane across the
# cluster to its output buffer, about 500 um of wire and 85 fF.
set port_buffer         sky130_fd_sc_hd__buf_4
set lane_input_buffer   sky130_fd_sc_hd__buf_6
set place_density       0.68
set routability_target  0.9
set scan_enable_port    scan_en
set scan_chains {
  {0 clk} {1 clk} {2 clk} {3 clk} {4 clk} {5 ring_clk}
}
set scan_column_width   20.0

# ==========================================================================
# Clock tree
# ==========================================================================

# Setup is repaired at the slow corner and hold at the fast one, in one
# session from the clock tree on.
set timing_corners      {ss_100C_1v60 ff_n40C_1v95}
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size  24
set clock_max_skew      0.15
set late_clock_buffer   sky130_fd_sc_hd__clkbuf_2
set setup_margin        0.1
set hold_margin         0.1
set area_per_period     10

# ==========================================================================
# Routing
# ==========================================================================

# Capacity kept back on each layer for pin access and local wiring
set layer_adjustments {
  met1 0.25 met2 0.25 met3 0.15 met4 0.15
}
set overflow_limit       10
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_rounds       3
set routed_repair_rounds 3
set routed_setup_margin  0.02
set routed_hold_margin   0.05

# ==========================================================================
# Finish
# ==========================================================================

# Filler cells after routing; they and the taps leave the final netlist.
set fill_cells     {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells [concat $fill_cells $tap_cell]

# ==========================================================================
# Abstract
# ==========================================================================

set abstract_lef_corner ss_100C_1v60
