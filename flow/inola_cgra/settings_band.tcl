# ==========================================================================
# settings_band.tcl : inola_cgra band stations, repeaters and clock trunk
# ==========================================================================

# Every figure here is measured from the outline of settings.tcl (SRAM
# columns, gaps and clusters), so it follows a new outline unchanged.

# ==========================================================================
# Station registers
# ==========================================================================

# Band-end stations stand between the gap next to the cluster and this far
# into the memory region, clear of the band's edges, where the wires of the
# SRAM pins turn into the band. The bank and DMA registers are left to the timing
# of the placer: held at their SRAM columns they made the band's global
# route overflow several times over (runs record of the band stations).
set band_end_reach      150.0
set band_end_margin     40.0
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

# ==========================================================================
# Band link
# ==========================================================================

# The side-B links of these clusters run over the SRAM rows on met5 and are
# repeated in the gaps between columns, at the height of their pins.
set band_link_clusters  {u_cluster1 u_cluster2}
set band_link_pins      {b[01]_*}
set band_link_repeater  sky130_fd_sc_hd__buf_16
set band_link_layers    met4-met5

# Scan outputs of this cluster return across the band to the other band
# link cluster's lane, repeated as the band link is.
set scan_band_return    {u_cluster2 scan_out}

# Lane inputs of these clusters that the top drives get a buffer at the pin.
set lane_guard_pins     {lane_*_in*}
set lane_guard_buffer   sky130_fd_sc_hd__buf_4

# Repeaters are packed into the west part of each gap, away from the
# control pins of the SRAM east of it, one to a row in a 20 um gap.
set band_link_gap_share 0.5

# ==========================================================================
# Clock tree
# ==========================================================================

# Setup is repaired at the slow corner and hold at the fast one, in one
# session from the clock tree on.
set timing_corners     {ss_100C_1v60 ff_n40C_1v95}
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 24
set clock_max_skew     0.2

# Leaf buffers whose registers spread over more than this span, as along
# the margins, take the strongest clock buffer, which keeps their edges
# sharp.
set clock_leaf_span    100.0

# A ring clock net's loads farther than this from its driver, over the
# clusters, get a buffer of their own.
set clock_hop_reach    600.0

# Clock buffers that a clock net longer than this drives, at the far end of
# a hop over the clusters, take the strongest clock buffer.
set clock_hop_span     400.0

# Stream port registers in the margins whose core clock comes later than
# this after the mean of the top's registers on the global route take it
# from higher up their balancing chain (half the 0.5 ns allowed).
set stream_port_inputs  {stream_in_valid stream_in_data* stream_out_ready}
set stream_port_outputs {stream_in_ready stream_out_valid stream_out_data*}
set port_branch_limit   0.25

# What sign-off adds to the hop over the clusters against the global route,
# read on the stream-out registers in the east margin: 0.97 ns after the
# core clock's mean in sign-off on the route of commit 6fd76fe, and 0.58 ns
# on the global route of the next run (commit 280c68b), whose core clock
# tree was built alike.
set port_branch_hop_allowance 0.39
set sram_clock_pin     clk0
set sram_clock_buffer  sky130_fd_sc_hd__clkbuf_8

# The ring's port registers and the nearest cluster's clock pin take a
# chain of delay cells from the ring clock's port, matched to the mean of
# the tree, with leaf buffers of this many registers each.
set ring_port_inputs   {ring_in_*}
set ring_port_outputs  {ring_out_*}
set port_branch_cell   sky130_fd_sc_hd__clkdlybuf4s18_2
set port_leaf_cell     sky130_fd_sc_hd__clkbuf_16
set port_leaf_size     10

# Ring clock and ring reset nets that span more than this run on the
# upper layers.
set long_net_reach     300.0
set long_net_layers    met4-met5
set ring_reset_port    ring_rst_n

# A cluster whose registers the tree reaches later than the top's by over
# this much on global routes takes its clock one tree level earlier. The
# limit is small, since extracted wires put every cluster pin about 0.2 ns
# later against the top's registers than the global routes do.
set cluster_clock_limit 0.05
set shift_sdc_name     shift.sdc
set shift_setup_margin 1.0
set shift_ring_hold_margin 1.2
set setup_margin       0.1
set hold_margin        0.1
set area_per_period    10

# Repair of slew and load keeps a fifth of each limit in hand for what the
# sign-off's extraction adds, and buffers the nets of scan_en and
# test_mode too, which case analysis holds in the functional mode: slew
# margin and load margin in percent, then 1 for the held nets.
set repair_design_margins {20 20 1}
set held_ports           {scan_en test_mode}

# ==========================================================================
# Routing
# ==========================================================================

# The route's global route counts each layer's whole capacity above met2,
# since the band needs nearly all of its tracks for the crossbar's buses,
# and the shares that placement keeps back put it thousands of tracks
# over on paper, all of which the detailed route cleared (runs record of
# the band stations). A few tracks over are left to the detailed route.
set route_layer_adjustments {
  met1 0.1 met2 0.1 met3 0.0 met4 0.0 met5 0.0
}
set overflow_limit       200
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_rounds       3
set routed_repair_rounds 3
set routed_setup_margin  0.1
set routed_hold_margin   0.05

# ==========================================================================
# Finish
# ==========================================================================

# Filler cells after routing; they and the taps leave the final netlist.
set fill_cells       {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells   [concat $fill_cells $tap_cell]
