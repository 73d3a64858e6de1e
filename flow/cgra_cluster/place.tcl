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

# Lane inputs
# A lane reaches its output port through a buffer, or a pair of inverters
# that timing-driven placement made of it, and buffer_ports takes the
# first of these for the input's buffer. Repair then sized that buffer or
# took it out, and the input carried the lane's wire across the cluster
# (132 fF in the view). Each lane input gets a buffer that drives the wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster $lane_input_buffer]
set lanes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set first [[lindex [$net getITerms] 0] getInst]
  set inst $first
  set next $net
  while {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
    set next [[$inst getFirstOutput] getNet]
    if {[llength [$next getBTerms]] > 0 || [llength [$next getITerms]] != 2} {
      break
    }
    set loads [lmap iterm [$next getITerms] {$iterm getInst}]
    set inst [lindex [lsearch -all -inline -not -exact $loads $inst] 0]
  }
  if {[llength [$next getBTerms]] == 0} {
    continue
  }
  if {$inst ne $first && [regexp {__buf_} [[$first getMaster] getName]]} {
    $first swapMaster $lane_master
  } else {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $lane_input_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -buffer_name input_$name -net_name ${name}_buffered
  }
  incr lanes
}
puts "ports: $lanes lane inputs given $lane_input_buffer"

# Input buffers at their pins, held from repair
# Timing repair moves input buffers off their pins along the cluster's own
# paths and sizes them for those, so the top would see the wire behind the
# pin and a buffer of any size. Each input's buffer goes beside its pin and
# is kept as it is. Output buffers stay free: the load and slew limit of
# the constraints keep them strong enough for the top.
set input_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![regexp {__buf_} [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  lappend input_buffers $inst
}
puts "ports: [llength $input_buffers] input buffers placed at their pins and held"

# Legalize, repair, legalize again
# Repairs are judged on legal places, since the global placer puts some
# buffers where no row is.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Input buffers stay where they were legalized
foreach inst $input_buffers {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_stage 3_place
report_cells 3_place
save_stage 3_place
