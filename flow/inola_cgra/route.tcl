# ==========================================================================
# route.tcl : inola_cgra global route, antennas and detailed route
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl
source $flow_dir/inola_cgra/clocks.tcl

# Long signal nets routed within their allowance
# Without a bound, the detailed route had taken nets of the west margin,
# whose tracks are full, round through the channel east of u_cluster0, up
# to six times their span, and the repairs had sized their drivers for a
# fraction of that wire. A bound also puts such nets ahead of shorter ones,
# which give way. Nets under dont_touch, clock nets and the ring reset's
# nets keep the plan and layers that they were given.
proc bound_long_nets {span} {
  lassign [buffered_tree [shift_long_nets]] reset_nets
  set bounded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || $net in $reset_nets} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [net_span $net] <= $span * 1000} {
      continue
    }
    flow_bound_net_length [get_nets [string map {[ \[ ] \]} [$net getName]]] [net_route_allowance $net]
    incr bounded
  }
  puts "routing: $bounded signal nets over $span um bounded to their route allowance"
}

read_kit $timing_corners
set clock_tree_built 1
load_stage 4_cts

flow_repair_price $area_per_period

# Routing capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
bound_long_nets $bounded_net_span
set_placement_padding -masters $tie_cell -left 1 -right 1
route_globally 5_route $overflow_limit

# Cluster clocks and repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
foreach clock {clk ring_clk} {
  hasten_late_clusters $clock [lindex $timing_corners 0] $cluster_clock_limit
}
match_port_branch ring_clk [lindex $timing_corners 0] global_routing
size_hop_receivers $clock_hop_span $clock_root_buffer
estimate_parasitics -global_routing
hasten_late_port_branches clk $stream_port_inputs $stream_port_outputs [lindex $timing_corners 0] $port_branch_limit \
  $port_branch_hop_allowance
estimate_parasitics -global_routing
flow_repair_design {*}$repair_design_margins
repair_held_nets $held_ports global_routing
repair_shift_mode global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in on the global route with a margin below the allowed ratios,
# and the detailed route cures what it leaves. The tie nets of the
# clusters and the band link, scan return and reset trunk nets, held whole
# since placement or the tree, are freed for it, since neither repair
# leaves a net under dont_touch.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [regexp {(_tie_(LO|HI)(_[0-9]+)?_net$|^band_link|^scan_return|^reset_trunk)} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Detailed route
detailed_route -output_drc [file join $report_dir 5_route_drc_route.rpt] -verbose 1

# Repair on extracted wires
flow_routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
  [extraction_rules [lindex $timing_corners 0]] $repair_design_margins
repair_routed_antennas $diode_cell $antenna_rounds $antenna_margin 1

report_corners 5_route extracted
report_clock_branches 5_route extracted
lassign [report_route_checks 5_route] antennas markers
report_cells 5_route
stop_on_markers 5_route $markers
save_stage 5_route
