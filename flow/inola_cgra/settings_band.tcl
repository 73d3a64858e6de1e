# ==========================================================================
# settings_band.tcl : inola_cgra band stations, repeaters and clock trunk
# ==========================================================================

# Every figure here is measured from the outline of settings.tcl (SRAM
# columns, gaps and clusters), so it follows a new outline unchanged.

# ==========================================================================
# Repeater spacing
# ==========================================================================

# Sign-off extracts at ss with the kit's maximum rules (its *.calibre
# rules) and the kit's cut resistances. Fitted to the routed length of each
# of the 9,720 nets over 50 um of the six-PE top, that extraction gives the
# wire values below; met5's capacitance is the median of the nets routed
# mostly on met5 (223 nets over 300 um), via stacks included.
#
#   Layer   R (ohm/um)   C (fF/um)   Cut below
#   met4    0.223        0.228       via3, 3.41 ohm
#   met5    0.023        0.190       via4, 0.38 ohm
#
# A stage of 700 um has under 0.02 ns of wire delay on either layer, so the
# slew at its far end is the driver's own, set by the whole load: the wire,
# the next repeater's pin and about 10 fF of via stacks. The table gives
# each cell's largest load for 0.35 ns at ss from its Liberty tables, and
# the longest stage that it drives with a route 1.2 times the straight
# distance. 0.35 ns keeps 0.05 ns within the repairs' own aim of 0.4 ns (a
# fifth off the 0.5 ns limit) for the spread of the extraction.
#
#   Cell        Input (pF)   Load (pF)   met4 (um)   met5 (um)
#   buf_8       0.0069       0.137       439         527
#   buf_12      0.0090       0.194       637         765
#   buf_16      0.0133       0.218       710         853
#   clkbuf_4    0.0021       0.072       219         263
#   clkbuf_8    0.0039       0.128       416         500
#   clkbuf_16   0.0075       0.220       739         887
set repeater_reach {
  buf_8     {load 0.137 met4 439 met5 527}
  buf_12    {load 0.194 met4 637 met5 765}
  buf_16    {load 0.218 met4 710 met5 853}
  clkbuf_4  {load 0.072 met4 219 met5 263}
  clkbuf_8  {load 0.128 met4 416 met5 500}
  clkbuf_16 {load 0.220 met4 739 met5 887}
}

# Longest unbuffered wire of the repairs: buf_8's stage on met4, so that
# a net on the lower layers, whose capacitance per um is about met4's,
# stays within the slew aim behind the repairs' smallest strong buffer, and
# the antenna repair finds no long net to hang diodes on.
set long_net_length 439

# Nets with a repeater plan are routed no longer than this factor times
# their straight distance, plus the via stacks at their ends.
set route_length_factor 1.2

# Capacitance of a routed um in pF, met4's value of the table above
set routed_capacitance_per_um 0.000228
set route_length_slack  20.0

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
# Resets
# ==========================================================================

# The core reset's synchronizer and test multiplexers stand in a square of
# this side at the middle of the band during global placement, the ring
# reset's at the west end of the band, nearest its port in the north-west
# corner. Each cluster's pin of a reset that a port bypasses gets a trunk
# of buf_16 repeaters from its multiplexer, at most the cell's met4 reach
# apart, and ring_rst_n gets one from its port's buffer to its
# multiplexer. A trunk to an end cluster runs up to about 4,100 um of band
# and 500 um over its neighbour. The ring reset's cells had been left to
# the placer, which put the multiplexer 1,700 um along the band; the
# repairs then took ring_rst_n there and on to u_cluster3 through some 40
# buffers, 0.106 ns over the bound in the flat timing of the shift mode.
set reset_prefixes {
  u_reset.u_core_sync. u_reset.core_third u_reset.u_core_bypass. u_reset.u_sram_bypass.
  u_reset.u_core_to_ring. u_reset.u_core_to_ring_sample. u_reset.u_core_to_ring_bypass.
}
set ring_reset_prefixes {
  u_reset.u_ring_sync. u_reset.ring_third u_reset.u_ring_bypass.
}
set ring_bypass_cell  u_reset.u_ring_bypass.u_cell
set reset_region_size 60.0
set reset_pins        {rst_n core_rst_ring_n ring_rst_n}
set reset_repeater    sky130_fd_sc_hd__buf_16

# ==========================================================================
# Band link
# ==========================================================================

# The side-B links of these clusters run over the SRAM rows on met5 and are
# repeated in the gaps between columns, each on a met5 track of its own
# near its pins.
set band_link_clusters  {u_cluster1 u_cluster2}
set band_link_pins      {b[01]_*}
set band_link_repeater  sky130_fd_sc_hd__buf_16
set band_link_receiver  sky130_fd_sc_hd__buf_4
set band_link_layers    met4-met5

# Scan outputs of this cluster return across the band to the other band
# link cluster's lane, repeated as the band link is.
set scan_band_return    {u_cluster2 scan_out}

# Input buffers of the north-west pins, whose nets run 400 to 700 um to
# u_cluster0 and may route 1,250 um through the channel east of it: buf_16
# drives 0.2 pF of such a route within 0.35 ns at ss.
set north_west_buffer   sky130_fd_sc_hd__buf_16

# Cluster outputs whose nets span more than this get a strong buffer at
# the pin: half the longest unbuffered wire, since a cluster output drives
# at most 40 fF.
set output_guard_span   220.0
set output_guard_buffer sky130_fd_sc_hd__buf_16

# Lane inputs of these clusters that the top drives get a buffer at the pin.
set lane_guard_pins     {lane_*_in*}
set lane_guard_buffer   sky130_fd_sc_hd__buf_4

# Each switching SRAM input gets a buffer in the row beside its pin, which
# drives the pin's 7 fF and a stub of a few um.
set macro_guard_buffer  sky130_fd_sc_hd__buf_4

# Repeaters stand in the west part of each gap, away from the control pins
# of the SRAM east of it, one to a row in a 20 um gap.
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

# Longest way between two cells of the trees: a clkbuf_16 stage on met4
# that also drives eight clkbuf_16 inputs, (0.220 - 8 x 0.0075 - 0.010) pF
# over 0.228 fF/um and the route allowance of 1.2. The tree had spanned up
# to 1,100 um with one clkbuf_16 on the hops to the margins, which routed
# to 2,000 um and 0.35 pF.
set clock_buffer_distance 540

# Share of its Liberty load limit that each cell of the trees may drive:
# clkbuf_16's table load of 0.220 pF over its limit of 1.017 pF and the
# route allowance of 1.2. The table loads of clkbuf_4 and clkbuf_8 stand
# at 0.22 of their limits too, so one share serves every size.
set clock_cap_derate 0.18

# A clock buffer whose load, wire counted with the route allowance, is over
# its cell's load of the table above gets a copy beside half of its loads,
# fed from the same net, so that no branch gains a level.
set clock_split_passes 3

# Leaf nets, those that reach register or cluster clock pins, are judged
# on loads of their own: sign-off holds clock pins to 150 ps of slew at
# tt, which the table above, at 0.35 ns at ss, leaves a clkbuf_16 short of
# (0.157 pF gave 169 ps at tt in sign-off, and 145 ps on the flow's
# extraction). The table gives each cell's load for 0.12 ns at tt from its
# Liberty tables at a 0.05 ns input edge, which keeps about a fifth of the
# load in hand for the spread between the stage's estimate and sign-off's
# extraction.
#
#   Cell        Load (pF)
#   clkbuf_4    0.036
#   clkbuf_8    0.063
#   clkbuf_16   0.102
set clock_leaf_reach {
  clkbuf_4  {load 0.036}
  clkbuf_8  {load 0.063}
  clkbuf_16 {load 0.102}
}

# A cluster clock pin's own buffer must come at least this much nearer the
# pin than the pin's driver.
set cluster_pin_buffer_gain 50.0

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

# Hold slack that the stream port registers keep at the top's own timing on
# the global route, for the difference of 0.195 ns at ff between the top's
# mean clock arrival and the mean over both levels, with the delay cell
# that pads a register short of it
set port_hold_margin   0.3
set port_hold_cell     sky130_fd_sc_hd__clkdlybuf4s25_1

# Shift hold that the loads of the scan inputs keep at the top's own timing
# on the routed wires at ff, with the delay cell that pads a load short of it
set shift_hold_margin  0.1
set shift_hold_cell    sky130_fd_sc_hd__clkdlybuf4s50_1

# What sign-off adds to the hop over the clusters against the global route,
# read on the stream-out registers in the east margin: 0.97 ns after the
# core clock's mean in sign-off on the route of commit 6fd76fe, and 0.58 ns
# on the global route of the next run (commit 280c68b), whose core clock
# tree was built alike.
set port_branch_hop_allowance 0.39
set sram_clock_pin     clk0
set sram_clock_buffer  sky130_fd_sc_hd__clkbuf_8

# The gate in front of each SRAM's clock pin, sized to drive the pin from
# the band's edge as the hang buffer did
set sram_gate_clock_pin   CLK
set sram_clock_gate_cell  sky130_fd_sc_hd__sdlclkp_4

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
# margin and load margin in percent, 1 for the held nets, then the longest
# unbuffered wire in um.
set repair_design_margins [list 20 20 1 $long_net_length]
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

# Signal nets whose pins span more than this are routed within their
# route allowance.
set bounded_net_span     200.0

# Layers of the long buses (bus plan, section on layers): every bus runs
# along the band on met3, with met4 for its turns, and a net that crosses
# a cluster reaches met5 over it. The band link's 84 wires, repeated in
# each gap, fill the band's met5 tracks between the straps. Held to met4
# and met5, the DMA, ring and scan nets of the band climbed 300 to 600 um
# of met4 to reach met5 over the SRAM rows, and 38 such nets behind inv_4
# to inv_8 reached 0.50 to 0.74 ns of slew at ss; on met3-met5 some still
# took that way, and a 306 um net of the band ran 546 um to reach 0.547
# ns. The ring and scan also run down the margins, whose vertical tracks
# are met2 and met4: held to met3-met4 there, a 626 um net from a
# north-west pin ran 2.4 mm. They take met2 as well.
#
# A net over bounded_net_span that reaches a terminal of a bus
# (INSTANCE/PIN or PORT:NAME, with * and ? wild) through repeaters and at
# most bus_gate_depth other gates, toward its drivers or its loads, takes
# that bus's range; the first bus listed that claims a net takes it. The
# DMA is named by its request registers alone, so that the bank outputs
# that it also reads stay with the band's buses. The band link, the scan
# returns across the band and the reset trunks keep the met4-met5 range of
# their repeater plans, and scan_en and test_mode are no bus.
set bus_layer_plan {
  {dma        met3-met4 {u_dma.u_request.*}}
  {band       met3-met4 {
    u_manager.* u_station_* u_crossbar.* u_bank?.*
    u_cluster?/bank_* u_cluster?/cfg_* u_cluster?/event_*
    u_cluster?/lane_req_* u_cluster?/lane_rsp_* u_cluster?/lane_credit_*
    u_cluster?/lane_cfg_* u_cluster?/lane_event_*
    u_stream_in.row* u_stream_out.row*}}
  {ring       met2-met4 {
    PORT:ring_in* PORT:ring_out* u_ring_in.* u_ring_out.* u_node_*
    u_cluster?/ring_* u_cluster?/lane_ring_*}}
  {scan       met2-met4 {
    PORT:scan_in* PORT:scan_out* u_cluster?/scan_* u_cluster?/lane_scan_*
    scan_cross*}}
}

set bus_gate_depth       2

# A long net that crosses a cluster reaches this layer, over the cluster.
set crossing_layer       met5

# A long net that no bus claims, longer than the repairs' longest
# unbuffered wire, keeps off met1.
set long_signal_layers   met2-met4
set diode_cell           sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_rounds       3

# Buffers for receivers of long wires that break an antenna rule, by gate
# area
set antenna_buffers {
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set routed_repair_rounds 3
set routed_setup_margin  0.1
set routed_hold_margin   0.05

# Rounds of repair on the final wires, after the antenna repair, each
# taken only while a pin is over the aim at ss: a tenth under the SDC's
# 0.5 ns, for sign-off's extraction, which read 2 to 18% more slew than
# the flow's on long nets of the band
set final_repair_rounds  2
set final_slew_aim       0.45

# ==========================================================================
# Finish
# ==========================================================================

# Filler cells after routing; they and the taps leave the final netlist.
set fill_cells       {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells   [concat $fill_cells $tap_cell]
