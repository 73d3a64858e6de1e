# ==========================================================================
# route.tcl : cgra_cluster global route, antennas and detailed route
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/cgra_cluster/settings.tcl

read_kit $timing_corners
set clock_tree_built 1
load_stage 4_cts
flow_repair_price $area_per_period

# Routing capacity
# Each layer keeps a share of its tracks for pin access and the local
# wiring that global routing does not see.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
set_placement_padding -masters $tie_cell -left 1 -right 1
route_globally 5_route $overflow_limit

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in on the global route with a margin below the allowed ratios,
# and the detailed route cures what it leaves.
repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Detailed route
detailed_route -output_drc [file join $report_dir 5_route_drc_route.rpt] -verbose 1

# Repair on extracted wires
# Each round extracts with the slow corner's rules, repairs setup and hold,
# and routes the changed nets again.
flow_routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
  [extraction_rules [lindex $timing_corners 0]]
repair_routed_antennas $diode_cell $antenna_rounds $antenna_margin

report_corners 5_route extracted
lassign [report_route_checks 5_route] antennas markers
report_cells 5_route
stop_on_markers 5_route $markers
save_stage 5_route
