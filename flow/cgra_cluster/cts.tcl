# ==========================================================================
# cts.tcl : cgra_cluster clock trees and timing repair at two corners
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/cgra_cluster/settings.tcl

read_kit $timing_corners
load_stage 3_place

# Trees for clk and ring_clk
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}[flow_clock_tree_options $clock_max_skew]
mend_unbuilt_trees $clock_root_buffer

# Constraints again, now counting port delays from the tree's mean arrival
set clock_tree_built 1
read_constraints

# Repair at both corners
# The core has room, so repair may spend more area on a near miss than its
# default price allows. Hold is padded with a margin, since the wires of
# the route and the extraction rules of sign-off take some of it back.
flow_repair_price $area_per_period
estimate_parasitics -placement
delay_port_captures $late_clock_buffer [lindex $timing_corners 0]
advance_port_launches $late_clock_buffer [lindex $timing_corners 0]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_corners 4_cts placement
report_clock_tree 4_cts
report_cells 4_cts
save_stage 4_cts
