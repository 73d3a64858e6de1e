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
set wiring_faults [flow_wiring_faults]
puts "6_final: $wiring_faults wiring faults"
report_corners 6_final extracted
report_clock_branches 6_final extracted
lassign [report_route_checks 6_final] antennas markers
report_cells 6_final
if {$wiring_faults > 0} {
  error "6_final: $wiring_faults wiring faults"
}
stop_on_markers 6_final $markers

# Database and netlist
# The stream is merged from the final DEF after this stage, with the SRAMs'
# layout from the kit and the cluster's from its own final stream.
save_stage 6_final
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]
