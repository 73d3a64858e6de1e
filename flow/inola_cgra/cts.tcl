# ==========================================================================
# cts.tcl : inola_cgra clock trees and timing repair at two corners
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl
source $flow_dir/inola_cgra/clocks.tcl

read_kit $timing_corners
load_stage 3_place


# Trees for clk and ring_clk
# The clusters' clock pins are sinks with the insertion delay of their
# timing views, so that the tree reaches them that much earlier than the
# top's registers. The tree's nets keep the plain width and spacing: met5
# over the band has four free tracks in 27.2 um, and the doubled rule took
# two and a half of them, so that the hops along the band routed at twice
# their span.
set sram_clocks [detach_sram_clocks]
set port_sinks [detach_port_sinks ring_clk]
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
  -sink_buffer_max_cap_derate $clock_cap_derate -apply_ndr none \
  {*}[flow_clock_tree_options $clock_max_skew]
mend_unbuilt_trees $clock_root_buffer
root_at_port clk
size_long_leaves $clock_leaf_span $clock_root_buffer
isolate_far_clock_loads ring_clk $clock_hop_reach $clock_root_buffer
size_hop_receivers $clock_hop_span $clock_root_buffer
hang_on_tree $sram_clocks clk $sram_clock_buffer $sram_clock_gate_cell
build_port_branch ring_clk $port_sinks

# Constraints again, now counting port delays from the tree's mean arrival
set clock_tree_built 1
read_constraints
match_port_branch ring_clk [lindex $timing_corners 0] placement
split_heavy_clock_nets placement $clock_split_passes
lift_long_clock_nets ring_clk $long_net_reach $long_net_layers
lift_long_clock_nets clk $long_net_reach $long_net_layers
estimate_parasitics -placement
report_clock_branches 4_cts_built

# Repair at both corners
# The ring reset is buffered afresh on the upper layers, and the scan
# returns across the band are repeated, ahead of the repairs.
flow_repair_price $area_per_period
rebuffer_long_nets $long_net_layers
repeat_scan_returns $band_link_repeater $band_link_layers
estimate_parasitics -placement
flow_repair_design {*}$repair_design_margins
settle_long_nets $long_net_reach
repair_held_nets $held_ports placement
repair_shift_mode placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_corners 4_cts placement
report_clock_tree 4_cts
report_clock_branches 4_cts
report_cells 4_cts
save_stage 4_cts
