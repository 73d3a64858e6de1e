# ==========================================================================
# finish.tcl : inola_cgra fill, final checks, netlist and GDS
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl
source $flow_dir/inola_cgra/clocks.tcl

read_kit $timing_corners
set clock_tree_built 1
load_stage 5_route

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final checks
set wiring_faults [check_wiring]
puts "6_final: $wiring_faults wiring faults"
report_corners 6_final extracted
report_clock_branches 6_final extracted
lassign [report_route_checks 6_final] antennas markers
report_cells 6_final
if {$wiring_faults > 0} {
  error "6_final: $wiring_faults wiring faults"
}
stop_on_markers 6_final $markers

# Database, netlist and stream
# The stream takes the SRAMs' layout from the kit and the cluster's from its
# own final stream.
save_stage 6_final
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]
write_gds -tech $::env(GDS_TECH) -cells $::env(GDS_FILES) [file join $build_dir 6_final_stream.gds]

# Metal holes
# The router can close a wire of one net around a via pad and leave a hole
# under the kit's least area, which its own checks do not see. Each hole
# lies inside one net's metal, so the stream fills it.
puts [exec python3 [file join $flow_dir inola_cgra metal_holes.py] [file join $build_dir 6_final_stream.gds]]
