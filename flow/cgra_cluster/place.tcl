# ==========================================================================
# place.tcl : cgra_cluster placement, scan stitching and repair
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/cgra_cluster/settings.tcl

read_kit
load_stage 2_floorplan

# Routing capacity as the router will see it, so that the placer's own
# congestion estimate spreads the crowded middle of side B
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement
# The scan tie is held from buffering, since stitching replaces it, and so
# are the nets between synchronizer stages.
set_dont_touch [get_nets scan_tie_low]
set_dont_touch [synchronizer_nets]
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $place_density
unset_dont_touch [get_nets scan_tie_low]
unset_dont_touch [synchronizer_nets]
report_stage 3_global_place

# Scan chains
source $flow_dir/cgra_cluster/scan_stitch.tcl
global_connect
set_dont_touch [synchronizer_nets]

# Port buffers
# Every switching port gets a buffer of its own, which also keeps each
# port's load and drive independent of the wiring behind it.
buffer_all_ports $port_buffer

# Legalize, repair, legalize again
# Repairs are judged on legal places, since the global placer puts some
# buffers where no row is.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_stage 3_place
report_cells 3_place
save_stage 3_place
