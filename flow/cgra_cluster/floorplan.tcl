# ==========================================================================
# floorplan.tcl : cgra_cluster die, rows, pins, grid and scan swap
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/cgra_cluster/settings.tcl

# Netlist
read_kit
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top
read_constraints

# Die and rows
lassign $core_margin bottom top left right
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source [file join $::env(PLATFORM_DIR) make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Pins
source $flow_dir/cgra_cluster/pins.tcl

# Power grid
source $flow_dir/cgra_cluster/pdn.tcl

# Scan flops
source $flow_dir/cgra_cluster/scan_swap.tcl

report_stage 2_floorplan none
report_cells 2_floorplan
save_stage 2_floorplan
